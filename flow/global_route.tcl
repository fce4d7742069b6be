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

# Layers, with the ceiling layers that the level gives the router
set_global_route_layers

# Stop if a guide lies on a layer above the top routing layer
proc check_guide_layers {} {
    global out global_route_ceiling_layers
    if {![info exists global_route_ceiling_layers]} {
        return
    }
    set file $out/reports/guides.txt
    write_guides $file
    set source [open $file]
    set count 0
    set lines 0
    while {[gets $source line] >= 0} {
        incr lines
        if {[lindex [split [string trim $line]] end] in $global_route_ceiling_layers} {
            incr count
        }
    }
    close $source
    file delete $file
    if {!$lines} {
        error "no guides written"
    }
    if {$count} {
        error "$count guides on $global_route_ceiling_layers, above the top routing layer"
    }
    puts "Guides: $lines lines, none on $global_route_ceiling_layers"
}

global_route -congestion_iterations 50 -congestion_report_file $out/reports/congestion.rpt
check_guide_layers

# Repair on global-route parasitics, then route what repair changed
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin 10
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_hold $route_hold_margin 40 {*}[hold_setup_guard]
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair.rpt
check_guide_layers

estimate_parasitics -global_routing
report_stage global_route

save_stage global_route
