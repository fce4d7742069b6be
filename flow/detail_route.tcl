# Detailed routing

source [file dirname [info script]]/open.tcl

open_stage global_route
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# Further router options that the level gives, if any
if {![info exists detail_route_args]} {
    set detail_route_args {}
}
detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter 64 -verbose 1 {*}$detail_route_args

save_stage detail_route
