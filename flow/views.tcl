# Hand-off views of a hardened level

source [file dirname [info script]]/open.tcl

set view $::env(VIEW)
set stage $::env(VIEW_STAGE)
file mkdir $out/views

# Supply pins of the abstract: beside each M6 strap, a shape over each of its cuts down to the
# level's M5 straps of the same net, which is where the level's current leaves the strap. A static-drop
# analysis of the top that spreads a block's current over the shapes of its supply pins then loads each
# strap along its length, as the cells below it do, and not at its middle alone (run pass-5: 4.3 mA at
# the middle of each of slice 3's straps, 5.4 um from the nearest M7 strap of the top, read 2.29%).
# The shapes lie on metal that the strap already has; the database keeps one shape a strap.
proc add_supply_pin_cuts {} {
    set block [ord::get_db_block]
    set total 0
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set verticals {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5"} continue
                lappend verticals [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
        set pieces {}
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set layer [$box getTechLayer]
                    if {[$layer getName] ne "M6"} continue
                    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
                    foreach strap $verticals {
                        lassign $strap sx0 sy0 sx1 sy1
                        if {$sx0 >= $x0 && $sx1 <= $x1 && $sy0 <= $y0 && $sy1 >= $y1} {
                            dict set pieces [list $bpin $sx0 $y0 $sx1 $y1] $layer
                        }
                    }
                }
            }
        }
        dict for {key layer} $pieces {
            lassign $key bpin px0 py0 px1 py1
            odb::dbBox_create $bpin $layer $px0 $py0 $px1 $py1
        }
        puts "Supply pin $name: [dict size $pieces] shapes over its cuts to M5"
        if {![dict size $pieces]} {
            error "supply pin $name: no M5 strap of the net crosses its M6 shapes"
        }
        incr total [dict size $pieces]
    }
    return $total
}

if {$view eq "abstract"} {
    # Abstract and netlist
    read_db $out/$stage.odb
    add_supply_pin_cuts
    write_abstract_lef -bloat_occupied_layers $out/views/$level.lef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/views/$level.v
    puts "Wrote $out/views/$level.lef and $level.v from $stage"
    exit
}

# Timing view of one corner, alone in this session. With several corners loaded, every
# view would get the slow clock-to-output and hide hold at the top.
read_corners [list $view]
read_db $out/$stage.odb

# Read the constraints without the port drivers, which write_timing_model would add to every arc
set source [open $::env(SDC)]
set text [read $source]
close $source
set filtered [open $out/views/${level}_$view.sdc w]
foreach line [split $text "\n"] {
    if {![string match "*set_driving_cell*" $line]} {
        puts $filtered $line
    }
}
close $filtered
read_sdc $out/views/${level}_$view.sdc
set_parasitics

if {[file exists $out/final.spef] && $stage eq "final"} {
    set_propagated_clock [all_clocks]
    read_spef $out/final.spef
} else {
    if {$stage in {cts shift_hold global_route detail_route fill}} {
        set_propagated_clock [all_clocks]
    }
    estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$view -cell_name $level $out/views/${level}_$view.lib
source [file dirname [info script]]/view_limits.tcl
limit_view_inputs $out/views/${level}_$view.lib $view_input_max_transition_ps
puts "Wrote $out/views/${level}_$view.lib from $stage"

# Write the mean clock arrival at the port registers, which the top balances its own registers to
set pins {}
foreach {side from_to} [list endpoint [list -from [all_inputs -no_clocks]] startpoint [list -to [all_outputs]]] {
    foreach path [find_timing_paths {*}$from_to -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path $side]
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $clock_pin] && [get_property $cell ref_name] ni $macro_names} {
            dict set pins [get_full_name $clock_pin] 1
        }
    }
}
set total 0.0
foreach name [dict keys $pins] {
    set total [expr {$total + [get_property [get_pins $name] arrival_max_rise]}]
}
set mean [expr {$total / max(1, [dict size $pins])}]
set latency [open $out/views/${level}_$view.latency w]
puts $latency [format "port_registers %d\nmean_arrival_ps %.2f" [dict size $pins] $mean]
close $latency
puts [format "Port registers: %d, mean clock arrival %.1f ps" [dict size $pins] $mean]
