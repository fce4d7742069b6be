# Stage reports

# Return the worst slack and total negative slack of one corner
proc corner_slack {corner delay} {
    set worst ""
    set total 0.0
    set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -sort_by_slack]
    foreach path $ends {
        set slack [get_property $path slack]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    if {$worst eq ""} {
        set worst 0.0
    }
    return [list $worst $total [llength $ends]]
}

# Return the number of cells a path passes through, start and end registers left out
proc logic_levels {path} {
    set levels 0
    set start [get_property $path startpoint]
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        if {[get_property $pin direction] eq "output" && $pin ne $start} {
            incr levels
        }
    }
    return [expr {max(0, $levels - 1)}]
}

# Write the timing, area and cell mix of a stage
proc report_stage {stage} {
    global out
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set summary [open $out/reports/$stage.summary.txt w]

    # Setup at every loaded corner, hold at the fast one
    foreach corner [sta::get_scenes] {
        lassign [corner_slack $corner max] worst total count
        puts $summary [format "setup_wns_%s_ps %.1f" $corner $worst]
        puts $summary [format "setup_tns_%s_ps %.1f" $corner $total]
    }
    foreach corner [sta::get_scenes] {
        lassign [corner_slack $corner min] worst total count
        puts $summary [format "hold_wns_%s_ps %.1f" $corner $worst]
        puts $summary [format "hold_tns_%s_ps %.1f" $corner $total]
    }

    # Area and cell counts, taps and fill apart
    set core_area [core_area_um2]
    set counts {cells 0 taps 0 fill 0 macros 0 flops 0 scan_flops 0 clock_gates 0 buffers 0 LVT 0 RVT 0 SLVT 0}
    set area {cells 0.0 taps 0.0 macros 0.0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            dict incr counts macros
            dict set area macros [expr {[dict get $area macros] + $size}]
            continue
        }
        if {[string match TAPCELL* $name]} {
            dict incr counts taps
            dict set area taps [expr {[dict get $area taps] + $size}]
            continue
        }
        if {[string match FILLER* $name] || [string match DECAP* $name]} {
            dict incr counts fill
            continue
        }
        dict incr counts cells
        dict set area cells [expr {[dict get $area cells] + $size}]
        if {[string match SDF* $name]} { dict incr counts scan_flops }
        if {[string match DFF* $name] || [string match SDF* $name]} { dict incr counts flops }
        if {[string match ICG* $name]} { dict incr counts clock_gates }
        if {[string match BUF* $name] || [string match HB* $name]} { dict incr counts buffers }
        if {[string match *_ASAP7_75t_SL $name]} {
            dict incr counts SLVT
        } elseif {[string match *_ASAP7_75t_L $name]} {
            dict incr counts LVT
        } elseif {[string match *_ASAP7_75t_R $name]} {
            dict incr counts RVT
        }
    }
    set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
    puts $summary [format "core_area_um2 %.1f" $core_area]
    puts $summary [format "cell_area_um2 %.1f" [dict get $area cells]]
    puts $summary [format "utilization_pct %.1f" [expr {100.0 * $used / $core_area}]]
    dict for {key value} $counts {
        puts $summary "${key} $value"
    }
    puts $summary [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]]
    close $summary
    puts [exec cat $out/reports/$stage.summary.txt]

    # Worst setup paths at the slow corner, with their depth, for RTL work
    set paths [open $out/reports/$stage.paths.txt w]
    puts $paths [format "%-10s %-6s %-60s %s" slack_ps levels startpoint endpoint]
    set corner [lindex [sta::get_scenes] 0]
    foreach path [find_timing_paths -path_delay max -scenes $corner -group_path_count 40 \
                      -endpoint_path_count 1 -sort_by_slack] {
        puts $paths [format "%-10.1f %-6d %-60s %s" [get_property $path slack] [logic_levels $path] \
                         [get_full_name [get_property $path startpoint]] \
                         [get_full_name [get_property $path endpoint]]]
    }
    close $paths
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {fanout capacitance slew} \
        -format full_clock_expanded > $out/reports/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
        > $out/reports/$stage.hold.rpt
    report_check_types -violators -max_slew -max_capacitance -max_fanout > $out/reports/$stage.electrical.rpt
}
