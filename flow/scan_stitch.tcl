# Scan chain stitching by placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Return the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set term [$inst findITerm $pin]
            if {$term ne "NULL"} {
                set next $term
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# Group the scan flops by clock
set flops_by_clock {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    dict lappend flops_by_clock $clock $inst
}
dict for {clock insts} $flops_by_clock {
    puts "Scan: [llength $insts] flops on $clock"
}

# Order flops in a serpentine over rows of bands, starting at the band of the scan input
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $item 2]
    }
    return $order
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# Drive a scan output port from a net through the port's buffer, and drop the tie cell that held it.
# The buffer goes at the lower-left corner of the instance that drives the net or, where a pin is
# given, at the pin: a partition's corner can lie far from its scan output (run pass-6: the buffer of
# slice 1's chain went to the slice's south-west corner, 103 um west of its scan output, and the second
# revision's path from that pin to its port at the east edge read -33.0 ps of setup at global route).
proc drive_port {port net near {pin ""}} {
    global block buffer_master
    set out_net [[$block findBTerm $port] getNet]
    set driver ""
    foreach term [$out_net getITerms] {
        if {[$term isOutputSignal]} {
            set driver $term
        }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
        set tie_net [[$buffer findITerm A] getNet]
        [$buffer findITerm A] connect $net
    } else {
        set tie_net $out_net
        set buffer [odb::dbInst_create $block $buffer_master "[string map {[ _ ] _} $port]_buffer"]
        [$buffer findITerm A] connect $net
    }
    set ties [$tie_net getITerms]
    if {[llength $ties] == 1 && [string match TIE* [[[[lindex $ties 0] getInst] getMaster] getName]]} {
        odb::dbInst_destroy [[lindex $ties 0] getInst]
    }
    if {[[$buffer findITerm Y] getNet] eq "NULL"} {
        [$buffer findITerm Y] connect $out_net
    }
    if {$pin ne ""} {
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        # Step out of the instance across its nearest edge, 1 um clear of it
        set bbox [$near getBBox]
        set clear [expr {int(1.0 * [$block getDefUnits])}]
        set steps [list \
            [expr {$x - [$bbox xMin]}] [list [expr {[$bbox xMin] - $clear}] $y] \
            [expr {[$bbox xMax] - $x}] [list [expr {[$bbox xMax] + $clear}] $y] \
            [expr {$y - [$bbox yMin]}] [list $x [expr {[$bbox yMin] - $clear}]] \
            [expr {[$bbox yMax] - $y}] [list $x [expr {[$bbox yMax] + $clear}]]]
        set best ""
        foreach {distance point} $steps {
            if {$best eq "" || $distance < $best} {
                set best $distance
                lassign $point x y
            }
        }
    } else {
        lassign [$near getLocation] x y
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Read the chains of a level that this one must match flop for flop
proc read_chain_order {file} {
    global block
    set order {}
    set source [open $file]
    while {[gets $source line] >= 0} {
        if {[regexp {^chain (\S+) } $line -> scan_in]} {
            dict set order $scan_in {}
        } elseif {[regexp {^  (\S+)$} $line -> name]} {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "no flop $name from the chain order in $file"
            }
            dict lappend order $scan_in $inst
        }
    }
    close $source
    return $order
}

set chain_order {}
if {[info exists scan_order_level]} {
    set chain_order [read_chain_order $::env(BUILD)/$scan_order_level/reports/scan_chains.txt]
    puts "Scan: chain order from $scan_order_level"
}

set chain_report [open $out/reports/scan_chains.txt w]
set band [expr {int($scan_band * $dbu)}]

# Split each clock's flops over its chains and stitch them
foreach clock [lsort -unique [lmap chain $scan_chains {lindex $chain 2}]] {
    set chains [lsearch -all -inline -index 2 $scan_chains $clock]
    if {![dict exists $flops_by_clock $clock]} {
        error "no scan flop is clocked by $clock"
    }
    set order [serpentine [dict get $flops_by_clock $clock] $band]
    if {[dict size $chain_order]} {
        set given 0
        foreach chain $chains {
            incr given [llength [dict get $chain_order [lindex $chain 0]]]
        }
        if {$given != [llength $order]} {
            error "the chain order gives $given flops on $clock, the netlist has [llength $order]"
        }
    }
    set size [expr {int(ceil(double([llength $order]) / [llength $chains]))}]
    foreach chain $chains index [lsearch -all $chains *] {
        lassign $chain scan_in scan_out
        set flops [lrange $order [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
        if {[dict size $chain_order]} {
            set flops [dict get $chain_order $scan_in]
        }

        # Feed the first flop from the scan input
        set previous [[$block findBTerm $scan_in] getNet]
        foreach inst $flops {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        drive_port $scan_out $previous [lindex $flops end]

        puts $chain_report "chain $scan_in $scan_out $clock [llength $flops]"
        foreach inst $flops {
            puts $chain_report "  [$inst getName]"
        }
        puts "Scan: chain $scan_in to $scan_out on $clock, [llength $flops] flops"
    }
}

# Bring each partition's chain out to its port
if {[info exists partition_chains]} {
    foreach chain $partition_chains {
        lassign $chain port name pin
        set inst [$block findInst $name]
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "${name}_$pin"]
            $iterm connect $net
        }
        drive_port $port $net $inst $iterm
        puts $chain_report "partition $port $name"
        puts "Scan: $port from $name"
    }
}
close $chain_report
global_connect
