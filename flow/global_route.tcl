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

# Keep the top's wires on the listed layers a strip's width off the partitions' west and east edges,
# where the abstract obstructs those layers to the edge and the edge pins are on a layer below. Without
# it the detailed router reached an edge pin from an M7 track hugging the edge and left an M6 end
# 0.016 um from the obstruction (run pass-6, first revision: spacing and end-of-line markers at slice
# 3's west edge, which the ECO's reroute turned into a short; run pass-3: four such shorts in each
# revision). The strips are routing obstructions in the database only and draw nothing.
if {[info exists partition_edge_keepout]} {
    lassign $partition_edge_keepout width layers
    set block [ord::get_db_block]
    set strip [expr {int(round($width * [$block getDefUnits]))}]
    foreach name [dict keys $partition_places] {
        set bbox [[$block findInst $name] getBBox]
        foreach layer_name $layers {
            set layer [[$block getTech] findLayer $layer_name]
            odb::dbObstruction_create $block $layer [expr {[$bbox xMin] - $strip}] [$bbox yMin] \
                [$bbox xMin] [$bbox yMax]
            odb::dbObstruction_create $block $layer [$bbox xMax] [$bbox yMin] \
                [expr {[$bbox xMax] + $strip}] [$bbox yMax]
        }
    }
    puts "Keep-out: [expr {2 * [dict size $partition_places]}] strips of $width um on $layers at the partitions' side edges"
}

# Further edits that the level makes before routing, if any
if {[llength [info procs level_before_global_route]]} {
    level_before_global_route
}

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
