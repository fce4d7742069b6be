# Global routing once more, from scratch, on the repaired netlist, and repair again with the clock
# held in place (the top's levels)
#
# The global-route stage routes the netlist that it opens, repairs on those routes, and then routes
# only the nets that repair changed. A net that repair left alone keeps the route of the first pass,
# taken before repair's buffers existed. In the second revision (probe pass-7) that kept a clock net
# from a buffer in the band channel to eight leaf buffers above slice 0 on 375 um of M5 and M6, round
# the slice's west side (slew 474 ps at SS, hold -79.5 ps at FF); a fresh route of the repaired
# netlist took it straight over the slice on 116 um of M7. The same had happened in pass-6 (363 ps).
# The fresh route moves signal nets too (the same probe: setup -114.4 ps at SS on north port paths
# with no repair after it), so repair runs again on it. The clock's buffers and gates are held in
# place while repair legalizes, so that the incremental route leaves the clock's trunk nets alone.

source [file dirname [info script]]/open.tcl
source $flow_dir/reports.tcl
source $flow_dir/guides.tcl

open_stage global_route
set_global_route_layers
global_route -congestion_iterations 50 -congestion_report_file $out/reports/congestion_final.rpt

check_guide_layers

# The clock nets whose guides on the clock layers run longest beyond their pins' half-perimeter, for
# the log (probe pass-7: at most 64.6 um in the first revision, 227.4 um in the second before this)
proc report_clock_detours {count} {
    global clock_min_layer max_layer
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set tech [$block getTech]
    set lowest [[$tech findLayer $clock_min_layer] getRoutingLevel]
    set highest [[$tech findLayer $max_layer] getRoutingLevel]
    set excess {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set length 0
        foreach guide [$net getGuides] {
            set level [[$guide getLayer] getRoutingLevel]
            if {$level < $lowest || $level > $highest} continue
            set box [$guide getBox]
            incr length [expr {max([$box dx], [$box dy])}]
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
        if {[llength $xs] < 2} continue
        set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        lappend excess [list [$net getName] [expr {double($length - $hpwl) / $dbu}] \
                            [expr {double($length) / $dbu}] [expr {double($hpwl) / $dbu}]]
    }
    foreach item [lrange [lsort -real -decreasing -index 1 $excess] 0 [expr {$count - 1}]] {
        lassign $item name extra length hpwl
        puts [format "Clock route: %s %.1f um on %s-%s for a half-perimeter of %.1f um (%.1f um more)" \
                  $name $length $clock_min_layer $max_layer $hpwl $extra]
    }
}
report_clock_detours 5

# Balance the clock again on the fresh routes. The tree stage balanced it on the detours that it
# measured on its own global routes, and the fresh route takes some of them away: in run pass-7 the
# north margin's clock nets had run round slice 0 there (detours of up to 183.8 ps), so their
# registers got less delay, and with the straight routes of this stage they came early at sign-off
# (port-register skew 146.8 ps at SS, u_north.g_port[2].u_rx.skid_data[7] at 437.7 ps against a
# mean of 584.4 ps). Chains are only added, to the loads that come early against the latest
# partition's port registers.
set clock_balance_procedures_only 1
source $flow_dir/clock_balance.tcl
balance_on_global_routes 4 $out/reports/clock_balance_routes.txt

# Repair on the fresh routes, as the global-route stage does, with the clock's cells held
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin 10
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_hold $route_hold_margin 40 {*}[hold_setup_guard]
set held [hold_clock_cells]
puts "Clock cells held for legalization: [llength $held]"
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/reports/congestion_final_repair.rpt
check_guide_layers

report_clock_detours 5
estimate_parasitics -global_routing
report_stage global_route

save_stage global_route
