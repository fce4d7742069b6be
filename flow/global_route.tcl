# Global routing

source [file dirname [info script]]/open.tcl
source $flow_dir/reports.tcl
source $flow_dir/guides.tcl

open_stage shift_hold

# Buffer the outputs that the level lists, which a gate drives straight to the pin
if {[info exists output_buffers]} {
    foreach name $output_buffers {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $name -buffer_name output_$name
    }
    detailed_placement
}

# Layers, with the ceiling layers that the level gives the router
set_global_route_layers

# Further edits that the level makes before routing, if any
if {[llength [info procs level_before_global_route]]} {
    level_before_global_route
}

global_route -congestion_iterations 50 -congestion_report_file $out/reports/congestion.rpt
check_guide_layers

# Repair on global-route parasitics, then route what repair changed
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin 10
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_hold $route_hold_margin 40 {*}[hold_setup_guard]
detailed_placement
set incremental_args {}
if {[info exists global_route_fresh] && $global_route_fresh} {
    lappend incremental_args -allow_congestion
}
global_route -start_incremental
global_route -end_incremental {*}$incremental_args -congestion_report_file $out/reports/congestion_repair.rpt
check_guide_layers

estimate_parasitics -global_routing
report_stage global_route

save_stage global_route
