# ECO on the routed database

source [file dirname [info script]]/open.tcl
source $flow_dir/reports.tcl

# Margins in ps, where the level sets none: repair to a margin, and start only below the floor
foreach {name value} {
    eco_setup_margin 5
    eco_setup_floor 0
    eco_hold_margin 5
    eco_hold_floor 0
    eco_slew_margin 10
} {
    if {![info exists $name]} {
        set $name $value
    }
}

# The routed database with the functional constraints at the slow and the fast corner, timed on the
# parasitics that the extraction stage wrote from it. The shift mode's round opens the functional
# round's database and repairs hold alone.
if {![info exists eco_mode]} {
    set eco_mode func
}
if {$eco_mode eq "shift"} {
    set eco_from eco
    set eco_setup_floor 0
    set ::clock_tree_built 1
    set report_name eco_shift
} else {
    set eco_from detail_route
    set report_name eco
    file delete -force $out/reports/eco_drc.rpt
}
open_stage $eco_from
foreach corner [sta::get_scenes] {
    read_spef -corner $corner $out/$eco_from.spef
}
add_corner_port_references

# Keep the shift round off the scan flops' data pins within one clock, where the level asks for it, as
# the shift-hold stage does. Those paths are functional and repaired under the functional constraints.
if {$eco_mode eq "shift" && [info exists shift_hold_scan_only] && $shift_hold_scan_only} {
    set count 0
    foreach clock [all_clocks] {
        set scan_pins {}
        foreach cell [all_registers -clock $clock -edge_triggered] {
            if {![string match SDF* [get_property $cell ref_name]]} continue
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {[get_property $pin lib_pin_name] eq "D"} {
                    lappend scan_pins $pin
                }
            }
        }
        if {[llength $scan_pins]} {
            set_false_path -hold -from $clock -to $scan_pins
            incr count [llength $scan_pins]
        }
    }
    if {!$count} {
        error "no scan-flop data pins found"
    }
    puts "ECO: $count scan-flop data pins left to the functional round for paths within their clock"
}

# The global router's layers and adjustments as the global-route stage set them, so that the nets
# that the ECO leaves alone keep their guides and wires
set_global_route_layers

# Return the worst setup and hold slack in ps over the loaded corners
proc worst_slacks {} {
    set setup ""
    set hold ""
    foreach corner [sta::get_scenes] {
        set value [lindex [corner_slack $corner max] 0]
        if {$setup eq "" || $value < $setup} {
            set setup $value
        }
        set value [lindex [corner_slack $corner min] 0]
        if {$hold eq "" || $value < $hold} {
            set hold $value
        }
    }
    return [list $setup $hold]
}

lassign [worst_slacks] setup_before hold_before
puts [format "ECO: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
set log [open $out/reports/$report_name.txt w]
puts $log [format "before setup_ps %.1f hold_ps %.1f" $setup_before $hold_before]

# Pins over their slew limit on the extracted routes. The global-route stage repairs slew to the limit
# less the level's margin on its estimate, but a long net that the router draws on the lower layers
# can end over it (pass-9, first revision: 4 inputs of slice 0 at up to 339.4 ps against 320 ps).
set slew_before [sta::max_slew_violation_count]
puts "ECO: before, $slew_before pins over their slew limit"
puts $log "before slew_violations $slew_before"

# Read the nets that the detailed router left with violations
set block [ord::get_db_block]
set drc_nets {}
set drc_report $out/reports/route_drc.rpt
if {$eco_from eq "eco" && [file exists $out/reports/eco_drc.rpt]} {
    set drc_report $out/reports/eco_drc.rpt
}
set source [open $drc_report]
while {[gets $source line] >= 0} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "no net $name from the router's report"
        }
        dict set drc_nets $name $net
    }
}
close $source
puts "ECO: [dict size $drc_nets] nets with router violations"
puts $log "router_violation_nets [dict size $drc_nets] [dict keys $drc_nets]"

if {$eco_mode eq "shift"} {
    set setup_before 0
    set slew_before 0
}
if {$setup_before >= $eco_setup_floor && $hold_before >= $eco_hold_floor && $slew_before == 0 && ![dict size $drc_nets]} {
    puts $log "no repair: nothing misses"
    close $log
    save_stage eco
    exit
}

# Keep every placed cell where it is, so that only the new and resized cells move
set masters {}
set locked {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental
if {$slew_before > 0} {
    repair_design -slew_margin $eco_slew_margin -cap_margin 10
    puts "ECO: after slew repair, [sta::max_slew_violation_count] pins over their slew limit"
}
if {$setup_before < $eco_setup_floor} {
    # Buffer removal is left out: on the second revision's routed database of run pass-13 (setup
    # -61.0 ps at SS, 236 endpoints) OpenROAD stopped with signal 11 in UnbufferMove's slew estimate
    # (Resizer::stitchTrees), in the first iteration of the setup repair
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal
}
repair_hold $eco_hold_margin 10 {*}[hold_setup_guard]

# Keep a site free on each side of the new and resized cells. A hold buffer placed against a
# register left its D pin without an access point, and the router stopped on it (pass-3: DRT-1231
# twice at a lane-7 skid register).
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    set_placement_padding -instances [get_cells $moved] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Take the wires off every net whose pins are new or resized, so that the router draws them again
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $name
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}
puts "ECO: [llength $changed] cells new or resized"

puts $log "cells_new_or_resized [llength $changed]"
global_route -end_incremental -congestion_report_file $out/reports/congestion_eco.rpt
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# Take the wires off every other signal net too, and route the die again from the guides. Started
# on a routed database, the router leaves spacing markers on M1 and M2 that it does not clear, also
# where nothing changed (pass-10, second revision: 583, 501 and 501 markers after its first three
# passes; the unchanged routed database alone in a session read 250 markers at half of the first
# pass), while from the guides it ends clean, as in the detailed-route stage.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
puts "ECO: wires taken off $rerouted more signal nets, to be routed again from their guides"
puts $log "rerouted_nets $rerouted"

# Where the ECO's routing can't finish clean, the stage passes the routed database on unchanged and
# says so in its report, so that the build goes on to sign-off, which judges the misses that stay
# (pass-4: the first revision's ECO stopped once on DRT-1231 and, routed again, ended with 344 router
# markers against 12)
proc keep_routed {reason} {
    global out log
    puts "ECO: not applied, $reason; the routed database goes on unchanged"
    puts $log "eco_applied no: $reason"
    close $log
    global eco_from
    if {$eco_from ne "eco"} {
        file copy -force $out/$eco_from.odb $out/eco.odb
        puts "Wrote $out/eco.odb as a copy of $out/$eco_from.odb"
    }
    exit
}

# Route again. The router can stop on a pin that has lost its access points next to a new cell
# (pass-3: DRT-1231 on a lane-7 skid register's D pin); that pin's net then loses its wires too,
# and the routing starts again.
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $out/reports/${report_name}_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
        break
    }
    set stage_log [open $out/logs/$report_name.log]
    set text [read $stage_log]
    close $stage_log
    set found [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {$attempt >= 3 || ![llength $found]} {
        keep_routed "detailed_route stopped: [string map {\n { }} $message]"
    }
    set pin_name [lindex $found end]
    set iterm [$block findITerm [string map {\\ {}} $pin_name]]
    if {$iterm eq "NULL"} {
        set iterm [$block findITerm $pin_name]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        keep_routed "detailed_route stopped at $pin_name, which has no net"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "ECO: attempt $attempt stopped at $pin_name; routing [$net getName] again"
    puts $log "route_attempt $attempt stopped at $pin_name"
}

# Pass on the routed database rather than one that routes worse than it
proc router_markers {file} {
    set source [open $file]
    set count [regexp -all {violation type:} [read $source]]
    close $source
    return $count
}
set markers_before [router_markers $drc_report]
set markers_after [router_markers $out/reports/${report_name}_drc.rpt]
puts $log "router_markers $markers_before before, $markers_after after"
if {$markers_after > $markers_before} {
    keep_routed "its routing left $markers_after router markers, against $markers_before before it"
}

# Every signal net with a driver and a load must have its wires again
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
puts $log "unrouted_nets [llength $unrouted]"
if {[llength $unrouted]} {
    keep_routed "[llength $unrouted] nets without wires after its routing, first [lindex $unrouted 0]"
}
puts $log "eco_applied yes"
close $log

save_stage eco
