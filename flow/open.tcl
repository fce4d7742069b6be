# Session setup for every OpenROAD stage

set flow_dir [file dirname [info script]]
source $flow_dir/kit.tcl

set level $::env(LEVEL)
set out $::env(OUT)
file mkdir $out/reports $out/logs
source $flow_dir/$level.tcl

# Repair margins in ps, where the level's settings give none. Hold is repaired past zero, because the
# routed wires take some of it and a level's hold inside the whole block reads a few ps worse.
foreach {name value} {
    cts_setup_margin 10
    cts_hold_margin 10
    shift_hold_margin 15
    route_setup_margin 15
    route_hold_margin 10
    slew_margin 10
} {
    if {![info exists $name]} {
        set $name $value
    }
}

# Edges that take pins: the axis that the edge holds fixed, its place, and the inward sign
if {![info exists edges]} {
    lassign $die die_lx die_ly die_ux die_uy
    set edges [list west [list x $die_lx 1] east [list x $die_ux -1] \
                   south [list y $die_ly 1] north [list y $die_uy -1]]
}

set_thread_count $::env(NUM_THREADS)

# Load the Liberty of each corner, the SRAMs' typical view in all of them
proc read_corners {names} {
    global macro_libs
    define_corners {*}$names
    foreach corner $names {
        foreach lib [concat [cell_libs $corner] $macro_libs [partition_libs $corner]] {
            read_liberty -corner $corner $lib
        }
    }
}

# Return the timing views of the hardened partitions that this level instantiates
proc partition_libs {corner} {
    global partitions
    set files {}
    foreach name $partitions {
        lappend files $::env(BUILD)/$name/views/${name}_$corner.lib
    }
    return $files
}

# Return the abstracts of the hardened partitions
proc partition_lefs {} {
    global partitions
    set files {}
    foreach name $partitions {
        lappend files $::env(BUILD)/$name/views/$name.lef
    }
    return $files
}

# Read the constraints, with the test controls left free so that shift paths get hold repair
proc read_constraints {} {
    read_sdc $::env(SDC)
    foreach name {scan_en test_mode} {
        set port [get_ports -quiet $name]
        if {[llength $port]} {
            unset_case_analysis $port
        }
    }
}

# Reference the port budgets as sign-off does at each corner. The constraints reference each port's
# delay to the register nearest the mean clock arrival at all loaded corners at once; sign-off loads one
# corner a session, and references the register nearest that corner's mean. A second delay on each such
# port, its -min referenced to the register nearest the fast corner's mean and its -max to the one
# nearest the slow corner's, makes the flow time the port paths at least as strictly as sign-off does
# (pass-5: the flow read +13.7 ps of hold at FF on desc_data[617] and sign-off -0.3 ps; one session
# with the fast corner alone read -8.8 ps). Call it once a session, after the parasitics are set and
# after the last read_constraints, since the constraints can't be read again over it.
proc add_corner_port_references {} {
    global out
    if {[info exists ::corner_port_references]} {
        return $::corner_port_references
    }
    set ::corner_port_references 0
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return 0
    }
    set corners [sta::get_scenes]
    set picks {}
    foreach {side corner} {min ff max ss} {
        if {$corner ni $corners} continue
        foreach clock [all_clocks] {
            lassign [::clock_arrival::measure $clock] name pins means
            if {![dict exists $means $corner]} continue
            set best ""
            dict for {pin times} $pins {
                set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
                if {![dict exists $rising $name $corner]} continue
                set off [expr {abs([dict get $rising $name $corner] - [dict get $means $corner])}]
                if {$best eq "" || $off < [lindex $best 0]} {
                    set best [list $off [sta::get_full_name $pin]]
                }
            }
            if {$best eq ""} {
                error "no rising register of $name to reference the port budgets to at $corner"
            }
            dict set picks $side $name [lindex $best 1]
        }
    }
    set file $out/logs/port_references.sdc
    write_sdc -no_timestamp $file
    set source [open $file]
    set lines [split [read $source] "\n"]
    close $source
    set added 0
    foreach line $lines {
        if {![regexp {^set_(input|output)_delay } $line] || ![string match "*-reference_pin*" $line]} continue
        if {![regexp {^(set_\w+_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-(min|max) -add_delay -reference_pin \[get_pins \{(.+?)\}\] (\[get_ports .*\])$} \
                  $line -> command value clock options side reference ports]} {
            error "unread port delay in the written constraints: $line"
        }
        if {![dict exists $picks $side $clock]} continue
        set pick [dict get $picks $side $clock]
        if {$pick eq $reference} continue
        $command $value -clock [get_clocks $clock] {*}$options -$side -add_delay \
            -reference_pin [get_pins $pick] [subst $ports]
        incr added
    }
    set ::corner_port_references $added
    puts "Port budgets: $added delays referenced again, at the corners' own mean registers: $picks"
    return $added
}

# Set wire parasitics from the kit, with clock wires on M5
proc set_parasitics {} {
    global kit
    source $kit/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Open the database of an earlier stage with timing ready
proc open_stage {stage {corners {ss ff}}} {
    global out
    read_corners $corners
    read_db $out/$stage.odb
    if {$stage in {cts shift_hold global_route detail_route fill}} {
        set ::clock_tree_built 1
    }
    read_constraints
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_parasitics
    set_dont_use $::dont_use_repair
}

# Return the setup margin that hold repair must leave, where the level sets one. Delay cells are
# about 2.7 times slower at SS than at FF, so a hold fix at FF on a port path can eat its setup at SS.
proc hold_setup_guard {} {
    if {[info exists ::hold_setup_margin]} {
        return [list -setup_margin $::hold_setup_margin]
    }
    return {}
}

# Repair hold with the kit's delay cells, which the general list bars
proc repair_hold {margin buffer_percent args} {
    add_corner_port_references
    unset_dont_use [get_lib_cells HB*]
    repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent -max_utilization 85 {*}$args
    set_dont_use [get_lib_cells HB*]
}

# Set the global router's layers and adjustments. Where the level names layers above its top routing
# layer, the router gets them with no capacity, so that it sees the top layer whole.
proc set_global_route_layers {} {
    global min_layer max_layer clock_min_layer global_route_ceiling_layers global_route_adjustments
    set top $max_layer
    if {[info exists global_route_ceiling_layers]} {
        set top [lindex $global_route_ceiling_layers end]
    }
    set_routing_layers -signal $min_layer-$top -clock $clock_min_layer-$max_layer
    set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
    if {[info exists global_route_ceiling_layers]} {
        set_global_routing_layer_adjustment [join $global_route_ceiling_layers -] 1.0
    }
    if {[info exists global_route_adjustments]} {
        foreach {layers value} $global_route_adjustments {
            set_global_routing_layer_adjustment $layers $value
        }
    }
}

# Return the core area in um2, the polygon's where the outline is not a rectangle
proc core_area_um2 {} {
    global core_polygon
    if {[info exists core_polygon]} {
        set area 0.0
        set count [expr {[llength $core_polygon] / 2}]
        for {set index 0} {$index < $count} {incr index} {
            set next [expr {($index + 1) % $count}]
            lassign [lrange $core_polygon [expr {2 * $index}] [expr {2 * $index + 1}]] x1 y1
            lassign [lrange $core_polygon [expr {2 * $next}] [expr {2 * $next + 1}]] x2 y2
            set area [expr {$area + $x1 * $y2 - $x2 * $y1}]
        }
        return [expr {abs($area) / 2.0}]
    }
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    return [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
}

# Write the stage's database
proc save_stage {stage} {
    global out
    # Edits that the level makes to a stage's database before it is saved, if any
    if {[llength [info procs level_before_save]]} {
        level_before_save $stage
    }
    write_db $out/$stage.odb
    puts "Wrote $out/$stage.odb"
}

# Cells that repair may not use
set dont_use_repair {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG* SDF* DLL* DHL*}
