# Liberty view against its routed block

# Return a slack as ps with one decimal, or a dash where nothing constrains it
proc slack_text {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return "-"
    }
    return [format "%.1f" $value]
}

# Return the smaller slack, a dash standing for none
proc worse {first second} {
    if {$first eq "-"} {
        return $second
    }
    if {$second eq "-" || $first <= $second} {
        return $first
    }
    return $second
}

# Write the worst setup and hold slack of each port group: the signal ports of one bus and one
# direction, clock sources left out. A group is searched as a whole, because a search from each
# port alone took 150 ms a port on the slice.
proc write_group_slacks {file_name} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set groups {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name in $clock_ports || $direction ni {input output}} continue
        regsub {\[\d+\]$} $name "" group
        dict lappend groups [list $group $direction] $port
    }
    set file [open $file_name w]
    foreach key [lsort -dictionary -index 0 [dict keys $groups]] {
        set ports [dict get $groups $key]
        set fields [list {*}$key [llength $ports]]
        set from_to [expr {[lindex $key 1] eq "input" ? "-from" : "-to"}]
        foreach delay {max min} {
            set worst "-"
            foreach path [find_timing_paths $from_to $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
                set worst [worse $worst [slack_text [get_property $path slack]]]
            }
            lappend fields $worst
        }
        puts $file [join $fields " "]
    }
    close $file
}

# Return the view's slack less the block's: a dash where neither is timed, "one side" where one is
proc slack_difference {block view} {
    if {$block eq "-" && $view eq "-"} {
        return "-"
    }
    if {$block eq "-" || $view eq "-"} {
        return "one side"
    }
    return [format "%+.1f" [expr {$view - $block}]]
}

if {[info exists ::env(STEP)] && $::env(STEP) eq "check"} {
    set design $::env(DESIGN)
    set corner $::env(CORNER)
    set work $::env(OUT)
    set view_file $::env(VIEWS)/${design}_$corner.lib

    # Time the view in a wrapper under the constraints of the block's own run
    read_liberty $view_file
    read_verilog $work/${design}_$corner.wrapper.v
    link_design ${design}_view
    read_sdc $work/${design}_$corner.block.sdc
    set_propagated_clock [all_clocks]
    write_group_slacks $work/${design}_$corner.view.txt

    # Pair the groups of both runs
    foreach side {block view} {
        set source [open $work/${design}_$corner.$side.txt]
        set lines($side) [split [string trim [read $source]] "\n"]
        close $source
    }
    if {[lmap line $lines(block) {lrange $line 0 2}] ne [lmap line $lines(view) {lrange $line 0 2}]} {
        puts "HANDOFF FAIL: the ports of $view_file differ from the block's"
        exit 1
    }

    # Write the worst slack of each group on both sides and their difference
    set report [open $work/${design}_$corner.check.txt w]
    puts $report "Corner $corner, slack in ps: block (routed, with its SPEF) and view (${design}_$corner.lib in a wrapper)"
    puts $report [format "%-20s %-6s %5s %10s %10s %10s %10s %10s %10s" group dir ports \
                      "setup blk" "setup view" difference "hold blk" "hold view" difference]
    set largest {setup {} hold {}}
    foreach block_line $lines(block) view_line $lines(view) {
        lassign $block_line group direction count block_setup block_hold
        lassign $view_line - - - view_setup view_hold
        set fields {}
        foreach check {setup hold} block [list $block_setup $block_hold] view [list $view_setup $view_hold] {
            set difference [slack_difference $block $view]
            lappend fields $block $view $difference
            if {[string is double -strict $difference] && ([dict get $largest $check] eq "" ||
                    abs($difference) > abs([lindex [dict get $largest $check] 0]))} {
                dict set largest $check [list $difference $group]
            }
        }
        puts $report [format "%-20s %-6s %5d %10s %10s %10s %10s %10s %10s" $group $direction $count {*}$fields]
    }
    foreach check {setup hold} {
        if {[dict get $largest $check] eq ""} {
            puts $report "Largest $check difference: none"
        } else {
            lassign [dict get $largest $check] difference group
            puts $report "Largest $check difference: $difference ps ($group)"
        }
    }
    puts $report ""
    close $report
    puts "Wrote $work/${design}_$corner.check.txt"
}
