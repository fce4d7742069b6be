# Clock balance to the partitions

# The tree is built to the pins alone. Each partition's port registers sit a tree's insertion delay
# behind its clock pin, so the top's own registers, the clock gates' branches, the clk_fab registers
# and the earlier partitions get delay buffers until they meet the latest partition's port registers
# at the slow corner. A chain goes as high in the tree as the whole branch below allows, so that one
# chain serves many registers.
set balance_cell BUFx4_ASAP7_75t_L
set balance_tolerance 15.0
set balance_passes 15
# Rounds of detour measurement, where the level sets none
if {![info exists balance_rounds]} {
    set balance_rounds 3
}
set balance_count 0
set balance_step 2.0

# Read the partitions' mean port-register arrival from their views
set partition_latency {}
foreach name $partitions {
    set file [open $::env(BUILD)/$name/views/${name}_ss.latency]
    set text [read $file]
    close $file
    if {![regexp {mean_arrival_ps ([0-9.]+)} $text -> value]} {
        error "no mean arrival in the latency file of $name"
    }
    dict set partition_latency $name $value
}

# Return the slow corner's clock arrival at a pin in ps, with the pin's detour where one was measured
set detours {}
proc late_arrival {pin} {
    global detours
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    set name [get_full_name $pin]
    if {[dict exists $detours $name]} {
        set value [expr {$value + [dict get $detours $name]}]
    }
    return $value
}

# Return how many ps ahead of the target the level wants a register's clock pin (balance_early, a
# dict by pin name), or 0. Such a register counts as that much later, so its branch gets that much
# less delay, and the listing shows it so.
proc early_offset {pin} {
    global balance_early
    if {![info exists balance_early]} {
        return 0.0
    }
    set name [get_full_name $pin]
    if {[dict exists $balance_early $name]} {
        return [dict get $balance_early $name]
    }
    return 0.0
}

# Return the output pin of a cell that passes the clock on, or nothing for a sink
proc clock_output {cell} {
    if {[regexp {^(BUF|HB|INV|ICG|CKINV)} [get_property $cell ref_name]]} {
        return [get_pins -of_objects $cell -filter "direction == output"]
    }
    return ""
}

# Walk the clock network below a net once. Every load pin gets its arrival offset: for a sink, the
# arrival of the registers behind it, and for a buffer or gate, the latest offset below it. The
# need of a load is the target less that offset.
proc walk {net} {
    global partition_latency loads latest sinks
    set result {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set output [clock_output $cell]
        if {$output ne ""} {
            set below [walk [get_nets -of_objects $output]]
            if {$below eq ""} continue
            set time $below
            dict set loads $pin [get_nets -of_objects $output]
        } elseif {[dict exists $partition_latency $master]} {
            set time [expr {[late_arrival $pin] + [dict get $partition_latency $master]}]
            lappend sinks [list partition [get_full_name $cell] $time]
        } elseif {[get_property $pin is_clock]} {
            set time [expr {[late_arrival $pin] + [early_offset $pin]}]
            lappend sinks [list register [get_full_name $pin] $time]
        } else {
            continue
        }
        dict set latest $pin $time
        if {$result eq "" || $time > $result} {
            set result $time
        }
    }
    return $result
}

# Return the mean placed location of pins in um
proc centroid {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
}

# Put a chain of buffers in front of some loads of a net, or after its driver for all of them.
# The buffers step from the loads toward the driver, at least a few um apart: chains stacked on one
# spot made a hot spot of current in the south margin (pass-3: 15 of 77 buffers within 10 x 6 um).
proc insert_chain {net pins count} {
    global balance_cell balance_count balance_step
    lassign [centroid $pins] x y
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver]} {
        lassign [centroid $driver] driver_x driver_y
    } else {
        lassign [list $x $y] driver_x driver_y
    }
    set dx [expr {($driver_x - $x) / ($count + 1)}]
    set dy [expr {($driver_y - $y) / ($count + 1)}]
    if {hypot($dx, $dy) < $balance_step} {
        set dx [expr {$driver_x >= $x ? $balance_step : -$balance_step}]
        set dy 0.0
    }
    for {set index 0} {$index < $count} {incr index} {
        incr balance_count
        set name [format clkbal_%d $balance_count]
        set location [list [expr {$x + $index * $dx}] [expr {$y + $index * $dy}]]
        insert_buffer -buffer_cell $balance_cell -net [get_full_name $net] -load_pins $pins \
            -location $location -buffer_name $name -net_name ${name}_net
        # The tool appends a number to the name, so find the new buffer from the net it drives
        set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
        set pins [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    }
}

# Split pins into groups that lie within a radius in um of each group's first pin, in the order given
proc spatial_groups {pins radius} {
    set seeds {}
    set groups {}
    foreach pin $pins {
        lassign [centroid [list $pin]] x y
        set index 0
        foreach seed $seeds {
            lassign $seed seed_x seed_y
            if {hypot($x - $seed_x, $y - $seed_y) <= $radius} {
                break
            }
            incr index
        }
        if {$index == [llength $seeds]} {
            lappend seeds [list $x $y]
            lappend groups [list $pin]
        } else {
            lset groups $index [concat [lindex $groups $index] [list $pin]]
        }
    }
    return $groups
}

# Delay the loads of a net that arrive at least half a buffer early, and go down into the others.
# Early loads that lie together share one chain, as long as the least of them needs; a chain never
# passes the target, because its length comes from the latest register below it. Loads that lie
# apart get chains of their own, since a chain sits at its loads' centre and the wire from it to
# each load starts there: one chain in front of loads 134 um apart on a line sent the leaf buffer
# beside the net's driver 130 um south to the chain and back (run pass-8, first revision: the
# u_east.depth registers 104 ps after the port registers' mean at SS, port-register skew FAIL).
set balance_group_radius 40.0
proc balance_net {net target unit} {
    global latest loads balance_group_radius
    set early {}
    set needs {}
    set inserted 0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {![dict exists $latest $pin]} continue
        set need [expr {$target - [dict get $latest $pin]}]
        if {$need >= $unit / 2.0} {
            lappend early $pin
            dict set needs $pin $need
        } elseif {[dict exists $loads $pin]} {
            incr inserted [balance_net [dict get $loads $pin] $target $unit]
        }
    }
    foreach group [spatial_groups $early $balance_group_radius] {
        set need_least ""
        foreach pin $group {
            set need [dict get $needs $pin]
            if {$need_least eq "" || $need < $need_least} {
                set need_least $need
            }
        }
        set count [expr {max(1, int(round($need_least / $unit)))}]
        insert_chain $net $group $count
        incr inserted $count
    }
    return $inserted
}

# Time the clock on placement's estimate plus each sink's detour, its arrival on global routes less
# its arrival on the estimate. The partitions block M2 to M6, and M7 runs north and south only, so a
# branch that must cross a partition east to west goes round it, which the estimate misses (pass-3: a
# branch from the channel at x = 114 um to the west margin ran 223 um on M5 and M6 round slice 1, 64 ps
# over the estimate, and lane 3's port registers came 69 ps late at sign-off). Routing again after
# every pass took six minutes a pass on the second revision, so the detours are measured once a round.

# Return the clock sinks below a net, as walk finds them
proc clock_sinks {net} {
    global partition_latency
    set pins {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set output [clock_output $cell]
        if {$output ne ""} {
            lappend pins {*}[clock_sinks [get_nets -of_objects $output]]
        } elseif {[dict exists $partition_latency [get_property $cell ref_name]] || [get_property $pin is_clock]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Return the slow corner's arrival at every clock sink
proc sink_arrivals {} {
    set arrivals {}
    foreach clock [all_clocks] {
        foreach pin [clock_sinks [get_nets [get_full_name [lindex [get_property $clock sources] 0]]]] {
            dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
        }
    }
    return $arrivals
}

# Measure every sink's detour on global routes
proc measure_detours {} {
    global detours
    set detours {}
    detailed_placement
    estimate_parasitics -placement
    set placed [sink_arrivals]
    global_route -allow_congestion
    estimate_parasitics -global_routing
    dict for {name value} [sink_arrivals] {
        if {[dict exists $placed $name]} {
            dict set detours $name [expr {$value - [dict get $placed $name]}]
        }
    }
    estimate_parasitics -placement
    set values [lsort -real [dict values $detours]]
    puts [format "Clock balance: detours of %d sinks, %.1f to %.1f ps" [llength $values] \
              [lindex $values 0] [lindex $values end]]
}

set unit 24.0

# Walk every clock from its source. Return the target: the latest partition port registers' arrival,
# from this walk where none is given.
proc walk_clocks {target} {
    global loads latest sinks roots
    set loads {}
    set latest {}
    set sinks {}
    set roots {}
    foreach clock [all_clocks] {
        set net [get_nets [get_full_name [lindex [get_property $clock sources] 0]]]
        walk $net
        lappend roots $net
    }
    if {$target eq ""} {
        set target 0.0
        foreach sink $sinks {
            lassign $sink kind name time
            if {$kind eq "partition"} {
                set target [expr {max($target, $time)}]
            }
        }
    }
    return $target
}

# Return the count of sinks early by more than the tolerance, and how late the latest sink is
proc early_sinks {target} {
    global sinks balance_tolerance
    set early 0
    set least ""
    foreach sink $sinks {
        set need [expr {$target - [lindex $sink 2]}]
        if {$need > $balance_tolerance} {
            incr early
        }
        if {$least eq "" || $need < $least} {
            set least $need
        }
    }
    return [list $early [expr {-$least}]]
}

# List every sink's arrival against the target
proc write_balance_listing {file target} {
    global sinks
    set listing [open $file w]
    puts $listing [format "target_ps %.1f" $target]
    foreach sink [lsort -index 2 -real $sinks] {
        lassign $sink kind name time
        puts $listing [format "%-9s %-70s %8.1f %8.1f" $kind $name $time [expr {$time - $target}]]
    }
    close $listing
}

# Set the cells that drive clock nets FIRM, so that legalization leaves them where they are, and
# return them
proc hold_clock_cells {} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus FIRM
                lappend held $inst
            }
        }
    }
    return $held
}

# Balance again on global routes, for a stage that routes the clock afresh after the tree stage
# (global_route_final.tcl says why). Each pass times the clock on the routes, delays the loads that
# come early against the latest partition's port registers, legalizes the new buffers with the
# clock's other cells held in place, and routes what changed.
proc balance_on_global_routes {passes file} {
    global detours roots unit balance_passes
    set detours {}
    set target ""
    for {set pass 1} {$pass <= $passes} {incr pass} {
        estimate_parasitics -global_routing
        set target [walk_clocks $target]
        lassign [early_sinks $target] early late
        puts [format "Clock balance on routes: pass %d, target %.1f ps, %d sinks early, latest %.1f ps after it" \
                  $pass $target $early $late]
        if {!$early} break
        set held [hold_clock_cells]
        # The legalizer places each new buffer as it goes in, and must have its rows first
        detailed_placement
        global_route -start_incremental
        set inserted 0
        foreach net $roots {
            incr inserted [balance_net $net $target [expr {1.3 * $unit}]]
        }
        puts "Clock balance on routes: pass $pass inserted $inserted buffers"
        detailed_placement
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
        global_route -end_incremental
        if {!$inserted} break
    }
    estimate_parasitics -global_routing
    set target [walk_clocks $target]
    lassign [early_sinks $target] early late
    puts [format "Clock balance on routes: after, %d sinks early, latest %.1f ps after the target" $early $late]
    write_balance_listing $file $target
}

# The tree stage balances every clock to the latest partition's port registers, in rounds. Each round
# measures the detours again, since chains change the routes of the nets that they join. A stage that
# sources this file for its procedures alone sets clock_balance_procedures_only.
if {[info exists clock_balance_procedures_only] && $clock_balance_procedures_only} {
    return
}
set_global_route_layers
set target ""
for {set round 1} {$round <= $balance_rounds} {incr round} {
    measure_detours
    for {set pass 1} {$pass <= $balance_passes} {incr pass} {
        # Take the target from the first pass only. The partitions' own arrivals shift by some ps as
        # chains join their nets, and a target that followed them would run away.
        set target [walk_clocks $target]
        lassign [early_sinks $target] early late
        puts [format "Clock balance: round %d pass %d, target %.1f ps, %d of %d sinks early, latest %.1f ps after it" \
                  $round $pass $target $early [llength $sinks] $late]
        if {!$early} break

        # Undershoot, so that a chain does not overshoot the target when its first buffer drives a
        # heavy load
        set inserted 0
        foreach net $roots {
            incr inserted [balance_net $net $target [expr {1.3 * $unit}]]
        }
        puts "Clock balance: round $round pass $pass inserted $inserted buffers"
        if {!$inserted} break
        estimate_parasitics -placement
    }
    if {$pass == 1} break
}
detailed_placement

write_balance_listing $out/reports/clock_balance.txt $target
