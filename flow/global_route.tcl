# Global routing

source [file dirname [info script]]/open.tcl
source $flow_dir/reports.tcl

open_stage shift_hold

# Buffer the outputs that the level lists, which a gate drives straight to the pin
if {[info exists output_buffers]} {
    foreach name $output_buffers {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $name -buffer_name output_$name
    }
    detailed_placement
}

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
global_route -congestion_iterations 50 -congestion_report_file $out/reports/congestion.rpt

# Repair on global-route parasitics, then route what repair changed
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin 10
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 40 -max_utilization 85 \
    {*}[hold_setup_guard]
set_dont_use [get_lib_cells HB*]
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_stage global_route

save_stage global_route
