# Floorplan and scan check

source [file dirname [info script]]/open.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set misses 0

proc miss {text} {
    global misses
    puts "MISS: $text"
    incr misses
}

# A miss that signoff/pending lists under its key stays open and is printed, but does not fail
set opened 0
proc miss_or_listed {key text} {
    global opened
    set pending [file join [pwd] signoff pending]
    if {[file exists $pending]} {
        set handle [open $pending]
        set rows [split [read $handle] "\n"]
        close $handle
        foreach row $rows {
            if {[lindex $row 0] eq $key} {
                puts "OPEN: $text (listed as $key)"
                incr opened
                return
            }
        }
    }
    miss $text
}

proc pass {text} {
    puts "PASS: $text"
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

set die_box [$block getDieArea]
set die_width [um [$die_box dx]]
set core_box [$block getCoreArea]

# Utilization of cells, taps and macros over the core
set core_area [core_area_um2]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set utilization [expr {$used / $core_area}]
if {$utilization > $utilization_placed_max} {
    miss [format "utilization %.1f%% is over %.1f%%" [expr {100 * $utilization}] [expr {100 * $utilization_placed_max}]]
} else {
    pass [format "utilization %.1f%% within %.1f%%" [expr {100 * $utilization}] [expr {100 * $utilization_placed_max}]]
}
set floorplan_report $out/reports/floorplan.txt
if {![info exists utilization_start]} {
    puts "NOTE: no start utilization is set for $level"
} elseif {[file exists $floorplan_report]} {
    set start [lindex [regexp -inline {utilization_pct ([\d.]+)} [exec cat $floorplan_report]] 1]
    if {abs($start - 100 * $utilization_start) > 2.0} {
        miss_or_listed ${level}_start_utilization [format "floorplan utilization %.1f%% is not %.0f%%" $start [expr {100 * $utilization_start}]]
    } else {
        pass [format "floorplan utilization %.1f%% at the start target" $start]
    }
} else {
    miss "no floorplan report at $floorplan_report"
}

# Keep-outs: no row and no cell within the halo of a macro or partition
set halo [expr {int($macro_halo * $dbu)}]
foreach macro $macros {
    set box [$macro getBBox]
    set lx [expr {[$box xMin] - $halo + 1}]
    set ly [expr {[$box yMin] - $halo + 1}]
    set ux [expr {[$box xMax] + $halo - 1}]
    set uy [expr {[$box yMax] + $halo - 1}]
    set intruders {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq [$macro getMaster] || [[$inst getMaster] isBlock]} continue
        set other [$inst getBBox]
        if {[$other xMin] < $ux && [$other xMax] > $lx && [$other yMin] < $uy && [$other yMax] > $ly} {
            lappend intruders [$inst getName]
        }
    }
    foreach row [$block getRows] {
        set other [$row getBBox]
        if {[$other xMin] < $ux && [$other xMax] > $lx && [$other yMin] < $uy && [$other yMax] > $ly} {
            lappend intruders "row [$row getName]"
        }
    }
    if {[llength $intruders]} {
        miss "[llength $intruders] objects inside the $macro_halo um keep-out of [$macro getName], first [lindex $intruders 0]"
    } else {
        pass "keep-out of [$macro getName] is clear"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set box2 [$other getBBox]
        if {[$box2 xMin] < [$box xMax] && [$box2 xMax] > [$box xMin] && [$box2 yMin] < [$box yMax] && [$box2 yMax] > [$box yMin]} {
            miss "[$macro getName] overlaps [$other getName]"
        }
    }
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        miss "[$macro getName] lies outside the core"
    }
}

# Pin sides and spans
proc pin_side {bterm} {
    global edges dbu
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict for {side edge} $edges {
                lassign $edge axis coordinate inward
                set place [expr {int(round($coordinate * $dbu))}]
                if {$axis eq "x" && ([$box xMin] == $place || [$box xMax] == $place)} {
                    return [list $side [$box yMin]]
                }
                if {$axis eq "y" && ([$box yMin] == $place || [$box yMax] == $place)} {
                    return [list $side [$box xMin]]
                }
            }
            return [list inside [$box xMin]]
        }
    }
    return {unplaced 0}
}

# Return the ports that match a group's patterns; name[lo:hi] selects bits lo to hi of a bus
proc group_match {patterns name} {
    regexp {^(.*)\[(\d+)\]$} $name -> base index
    foreach pattern $patterns {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> bus low high]} {
            if {[info exists base] && $base eq $bus && $index >= $low && $index <= $high} {
                return 1
            }
        } elseif {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

foreach group $pin_groups {
    lassign $group side patterns from to layers
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![group_match $patterns $name]} continue
        incr count
        lassign [pin_side $bterm] found position
        set position [um $position]
        if {$found ne $side || $position < $from - 0.5 || $position > $to + 0.5} {
            lappend wrong "$name ($found at $position um)"
        }
    }
    if {$count == 0} {
        miss "no port matches $patterns"
    } elseif {[llength $wrong]} {
        miss "[llength $wrong] of $count pins off the $side edge span $from to $to um, first [lindex $wrong 0]"
    } else {
        pass "$count pins on the $side edge within $from to $to um"
    }
}

# North pins and their registers west of the second revision's strip
if {[info exists north_limit]} {
    set limit [expr {$north_limit * $die_width}]
    set late {}
    foreach bterm [$block getBTerms] {
        lassign [pin_side $bterm] found position
        if {$found ne "north"} continue
        if {[um $position] >= $limit} {
            lappend late "pin [$bterm getName]"
        }
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            lassign [$inst getLocation] x y
            if {[um $x] + [um [[$inst getMaster] getWidth]] >= $limit} {
                lappend late "cell [$inst getName]"
            }
        }
    }
    if {[llength $late]} {
        miss "[llength $late] north pins or their cells reach [format %.1f $limit] um (0.57 W), first [lindex $late 0]"
    } else {
        pass "north pins and their cells lie west of [format %.1f $limit] um"
    }
    set tree_manager [$block findInst $tree_manager_instance]
    set east [um [[$tree_manager getBBox] xMax]]
    if {$east > $limit - $tree_manager_clearance} {
        miss "the tree manager's east edge at $east um is less than $tree_manager_clearance um west of 0.57 W"
    } else {
        pass "the tree manager's east edge at $east um clears 0.57 W by [format %.1f [expr {$limit - $east}]] um"
    }
}

# Macro orientation: the pin edge faces placed logic
foreach macro $macros {
    set master [[$macro getMaster] getName]
    if {![info exists sram_master] || $master ne $sram_master} continue
    set orient [$macro getOrient]
    if {$orient ni {R0 MX}} {
        miss "[$macro getName] is $orient, so its pin edge faces east, not the logic"
        continue
    }
    set box [$macro getBBox]
    set strip_ux [expr {[$box xMin] - $halo}]
    set strip_lx [expr {$strip_ux - int(5.0 * $dbu)}]
    set cells 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set other [$inst getBBox]
        if {[$other xMax] > $strip_lx && [$other xMin] < $strip_ux && [$other yMax] > [$box yMin] && [$other yMin] < [$box yMax]} {
            incr cells
        }
    }
    if {$cells < 10} {
        miss "the pin edge of [$macro getName] faces no logic ($cells cells within 5 um)"
    } else {
        pass "the pin edge of [$macro getName] ($orient) faces $cells cells"
    }
}

# Routing layers of pins and supply shapes
set tech [ord::get_db_tech]
set top_number [[$tech findLayer $max_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_number} {
                lappend high [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_number} {
                lappend high "[$net getName] on [$layer getName]"
            }
        }
    }
}
if {[llength $high]} {
    miss "[llength $high] pins or supply shapes above $max_layer, first [lindex $high 0]"
} else {
    pass "pins and supply shapes stay on $max_layer and below"
}
foreach net {VDD VSS} {
    set pin_layers {}
    set bterm [$block findBTerm $net]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
    }
    set pin_layers [lsort -unique $pin_layers]
    if {$pin_layers ne [list $supply_pin_layer]} {
        miss "$net pins are on {$pin_layers}, not $supply_pin_layer"
    } else {
        pass "$net pins on $supply_pin_layer"
    }
}

# Scan chains: each a single path from its input to its output through flops of one clock
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
# Return the scan inputs and ports that a net reaches through buffers and inverters
proc chain_reach {net} {
    set inputs {}
    set ports {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend inputs $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            }
        }
    }
    return [list $inputs $ports]
}

set visited {}
foreach chain $scan_chains {
    lassign $chain scan_in scan_out clock
    set net [[$block findBTerm $scan_in] getNet]
    set length 0
    set broken ""
    while {1} {
        lassign [chain_reach $net] inputs ports
        if {[llength $inputs] > 1} {
            set broken "net [$net getName] feeds [llength $inputs] scan inputs"
            break
        }
        if {![llength $inputs]} break
        set next [lindex $inputs 0]
        if {[dict exists $visited [$next getName]]} {
            set broken "[$next getName] is in two chains or a loop"
            break
        }
        dict set visited [$next getName] 1
        incr length
        set net [[$next findITerm QN] getNet]
    }
    set reaches [expr {$scan_out in $ports}]
    if {$broken ne ""} {
        miss "chain $scan_in: $broken"
    } elseif {$length == 0} {
        miss "chain $scan_in is not stitched"
    } elseif {!$reaches} {
        miss "chain $scan_in ends after $length flops without reaching $scan_out"
    } else {
        pass "chain $scan_in to $scan_out holds $length flops"
    }
}
if {[info exists partition_chains]} {
    foreach chain $partition_chains {
        lassign $chain port name pin
        set net [[[$block findInst $name] findITerm $pin] getNet]
        set reaches [expr {$net ne "NULL" && $port in [lindex [chain_reach $net] 1]}]
        if {$reaches} {
            pass "chain of $name reaches $port"
        } else {
            miss "chain of $name does not reach $port"
        }
    }
}
set loose [expr {[llength $scan_flops] - [dict size $visited]}]
if {$loose > 0} {
    miss "$loose scan flops are on no chain"
} else {
    pass "every one of [llength $scan_flops] scan flops is on a chain"
}

if {$misses} {
    puts "FLOORPLAN CHECK FAILED: $misses misses"
    exit 1
}
if {$opened} {
    puts "FLOORPLAN CHECK OPEN: $opened listed misses"
} else {
    puts "FLOORPLAN CHECK PASSED"
}
