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
    if {$stage in {cts global_route detail_route fill}} {
        set_propagated_clock [all_clocks]
    }
    estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$view -cell_name $level $out/views/${level}_$view.lib
puts "Wrote $out/views/${level}_$view.lib from $stage"
