# Hand-off views of a hardened level

source [file dirname [info script]]/open.tcl

set view $::env(VIEW)
set stage $::env(VIEW_STAGE)
file mkdir $out/views

if {$view eq "abstract"} {
    # Abstract and netlist
    read_db $out/$stage.odb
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
