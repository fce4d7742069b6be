# Floorplan

source [file dirname [info script]]/open.tcl

# Read the kit, the partitions and the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [partition_lefs]] {
    read_lef $lef
}
read_corners {ss ff}
read_verilog $::env(SYNTH)
link_design $level
read_constraints

# Size the die and the rows
lassign $die die_lx die_ly die_ux die_uy
if {[info exists die_polygon]} {
    initialize_floorplan -site asap7sc7p5t -die_area $die_polygon -core_area $core_polygon
} else {
    initialize_floorplan -site asap7sc7p5t -die_area $die \
        -core_area [list [expr {$die_lx + $core_inset}] [expr {$die_ly + $core_inset}] \
                        [expr {$die_ux - $core_inset}] [expr {$die_uy - $core_inset}]]
}
source $kit/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Place the macros and partitions of this level
source $flow_dir/floorplan_$level.tcl

# Place the ports by edge, each group in bus order over its span
proc port_index_key {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        return [format "%s %06d" $base $index]
    }
    return "$name 000000"
}

# Return the ports that match a group's patterns; name[lo:hi] selects bits lo to hi of a bus
proc group_ports {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        regexp {^(.*)\[(\d+)\]$} $name -> base index
        foreach pattern $patterns {
            if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> bus low high]} {
                if {[info exists base] && $base eq $bus && $index >= $low && $index <= $high} {
                    lappend found $name
                    break
                }
            } elseif {[string match $pattern $name]} {
                lappend found $name
                break
            }
        }
        unset -nocomplain base index
    }
    return [lsort -command {apply {{a b} {string compare [port_index_key $a] [port_index_key $b]}}} $found]
}

# Return the track positions of a layer across the edge's direction, in database units
proc layer_tracks {layer_name axis} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    return [expr {$axis eq "x" ? [$grid getGridY] : [$grid getGridX]}]
}

set pin_length [expr {int(0.3 * $dbu)}]
set placed_ports {}
set used_tracks {}
foreach group $pin_groups {
    lassign $group side patterns from to layers
    set names [group_ports $patterns]
    if {![llength $names]} {
        error "no port matches $patterns on the $side edge"
    }
    lassign [dict get $edges $side] axis coordinate inward
    set edge [expr {int(round($coordinate * $dbu))}]
    set step [expr {($to - $from) * $dbu / [llength $names]}]
    foreach name $names index [lsearch -all $names *] {
        set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set width [$layer getWidth]
        set tracks [layer_tracks $layer_name $axis]

        # Take the free track nearest the pin's even share of the span
        set target [expr {$from * $dbu + ($index + 0.5) * $step}]
        set best ""
        foreach track $tracks {
            if {[dict exists $used_tracks "$side $layer_name $track"]} continue
            if {$best eq "" || abs($track - $target) < abs($best - $target)} {
                set best $track
            }
        }
        dict set used_tracks "$side $layer_name $best" 1

        set bterm [$block findBTerm $name]
        set bpin [odb::dbBPin_create $bterm]
        set half [expr {$width / 2}]
        set depth [expr {$edge + $inward * $pin_length}]
        if {$axis eq "x"} {
            odb::dbBox_create $bpin $layer [expr {min($edge, $depth)}] [expr {$best - $half}] \
                [expr {max($edge, $depth)}] [expr {$best + $half}]
        } else {
            odb::dbBox_create $bpin $layer [expr {$best - $half}] [expr {min($edge, $depth)}] \
                [expr {$best + $half}] [expr {max($edge, $depth)}]
        }
        $bpin setPlacementStatus PLACED
        lappend placed_ports $name
    }
    puts "Pins: [llength $names] on the $side edge from $from to $to um on $layers"
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed_ports} {
        error "port [$bterm getName] belongs to no pin group"
    }
}

# Cut the rows under and around every block
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Report the floorplan
set core_area [core_area_um2]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set report [open $out/reports/floorplan.txt w]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report
puts [exec cat $out/reports/floorplan.txt]

save_stage floorplan
