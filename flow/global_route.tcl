# Global routing

source [file dirname [info script]]/open.tcl
source $flow_dir/reports.tcl

open_stage cts

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
global_route -congestion_iterations 50 -congestion_report_file $out/reports/congestion.rpt

# Repair on global-route parasitics, then route what repair changed
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_stage global_route

save_stage global_route
