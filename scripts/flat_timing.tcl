# Flat timing of the engine with every level's netlist and parasitics

proc stop {text} {
    puts "FLAT TIMING FAIL: $text"
    exit 1
}

proc require {path} {
    if {![file exists $path]} {
        stop "missing input $path"
    }
    return $path
}

# Port budgets count from the mean clock arrival at the registers of the level that is signed off
# (Sign-off help, timing: port budgets). In the top's sign-off each partition is one cell of its view,
# so the mean is over the top's own registers, the port registers beside the pins among them. Read
# flat, the constraints' at_mean_arrival would count every register inside the partitions too: in run
# pass-9's second revision at SS that mean came 23.4 ps later, and a path from cim_rx_data[236] to a
# north port register, all inside the top, read -3.2 ps here against +20.2 ps at sign-off. So the
# constraints are read with each at_mean_arrival replaced by top_port_reference, which measures the
# same mean over the top's own registers: the midpoint of each rising clock pin's early and late
# arrival, and the register nearest the mean as the reference pin. Before the clock trees (no
# parasitics read) it returns the clock alone, as at_mean_arrival does.
proc top_port_reference {clock} {
    global partitions
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return [list -clock $clock]
    }
    set_propagated_clock [all_clocks]
    set prefixes {}
    foreach level $partitions {
        foreach inst [get_cells -filter "ref_name == $level" *] {
            lappend prefixes "[get_full_name $inst]/*"
        }
    }
    set own {}
    set inside 0
    set inside_total 0.0
    foreach pin [all_registers -edge_triggered -rise_clock $clock -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} continue
        set time [expr {($early + $late) / 2.0}]
        set name [get_full_name $pin]
        set partition 0
        foreach prefix $prefixes {
            if {[string match $prefix $name]} {
                set partition 1
                break
            }
        }
        if {$partition} {
            incr inside
            set inside_total [expr {$inside_total + $time}]
        } else {
            lappend own [list $name $time]
        }
    }
    if {![llength $own]} {
        error "no register of the top's own on $clock"
    }
    set total 0.0
    foreach item $own {
        set total [expr {$total + [lindex $item 1]}]
    }
    set mean [expr {$total / [llength $own]}]
    set best ""
    foreach item $own {
        set off [expr {abs([lindex $item 1] - $mean)}]
        if {$best eq "" || $off < [lindex $best 0]} {
            set best [list $off [lindex $item 0]]
        }
    }
    set all_mean [expr {($total + $inside_total) / ([llength $own] + $inside)}]
    puts [format "FLAT TIMING: %s port budgets from %s, mean of %d top registers %.1f ps (%.1f ps with the partitions' %d)" \
              $clock [lindex $best 1] [llength $own] $mean $all_mean $inside]
    return [list -clock $clock -reference_pin [get_pins [lindex $best 1]]]
}

# Write a copy of the top's constraints with every at_mean_arrival replaced by top_port_reference, and
# return its path. Constraints that take no budget from at_mean_arrival stop the check.
proc top_budget_sdc {source target} {
    set input [open $source]
    set text [read $input]
    close $input
    set count [regsub -all {\[at_mean_arrival } $text {[top_port_reference } text]
    if {$count == 0} {
        error "no at_mean_arrival in $source, so the port budgets' reference is unknown"
    }
    set output [open $target w]
    puts -nonewline $output $text
    close $output
    puts "FLAT TIMING: $source read with $count port references from the top's own registers"
    return $target
}

set mode $::env(MODE)
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set corner $::env(CORNER)
set out $::env(OUT)
set partitions {cie_slice cie_tm}
set parasitics [expr {$::env(PARASITICS) ne "none"}]
file mkdir $out

if {[catch {
    source [file dirname [info script]]/../flow/kit.tcl

    # Read the corner's cells and the SRAMs' typical views, never the partitions' own views
    foreach lib [concat [cell_libs $corner] $macro_libs] {
        read_liberty [require $lib]
    }

    # Link the top over the partitions' netlists
    sta::redirect_string_begin
    foreach level [concat $partitions cie_top] {
        read_verilog [require $::env(NETLIST_$level)]
    }
    set linked [link_design cie_top]
    set link_report [sta::redirect_string_end]
    foreach level [concat $partitions cie_top] {
        puts "FLAT TIMING: read $::env(NETLIST_$level)"
    }
    if {[string trim $link_report] ne "" || !$linked} {
        stop "the netlists do not link cleanly: [string trim $link_report]"
    }

    # Annotate each level's parasitics, each partition's once for every instance
    if {$parasitics} {
        read_spef [require $::env(SPEF_cie_top)]
        foreach level $partitions {
            foreach inst [get_cells -filter "ref_name == $level" *] {
                read_spef -path [get_full_name $inst] [require $::env(SPEF_$level)]
                puts "FLAT TIMING: $::env(SPEF_$level) on [get_full_name $inst]"
            }
        }
        set ::clock_tree_built 1
    }
    foreach level $partitions {
        set count [llength [get_cells -filter "ref_name == $level" *]]
        if {$count == 0} {
            stop "no instance of $level in cie_top"
        }
        puts "FLAT TIMING: $count instances of $level"
    }

    # Read the top's constraints of this mode, with the port budgets counted from the top's own registers
    read_sdc [top_budget_sdc [require $sdc_dir/cie_top.$mode.sdc] $out/cie_top.$mode.flat.sdc]
} message]} {
    stop "could not set up $mode at $corner: $message"
}

# Every driven net with a load must carry parasitics. Unused input ports drive no net, so they are left out.
if {$parasitics} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated} $annotation -> listed]} {
        stop "unread annotation report: $annotation"
    }
    set missing {}
    set dangling 0
    if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
        stop "unread annotation report: $annotation"
    }
    if {$partial > 0} {
        stop "$partial drivers are partly annotated"
    }
    foreach name [lrange [split [string trim $annotation] "\n"] 1 end] {
        set name [string trim $name]
        if {[string match "Found *" $name]} break
        if {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } elseif {[llength [get_pins -quiet $name]]} {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        } else {
            stop "unread driver $name in the annotation report"
        }
        set loads {}
        if {[llength $net]} {
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        }
        if {[llength $loads]} {
            lappend missing $name
        } else {
            incr dangling
        }
    }
    if {[llength $missing]} {
        stop "[llength $missing] driven nets have no parasitics, first [lindex $missing 0]"
    }
    puts "FLAT TIMING: every loaded net is annotated ($dangling unannotated drivers reach no load)"
}

# Measure setup and hold, in ps
set figures {}
foreach {check side} {setup max hold min} {
    set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
    set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
    dict set figures $check [list $worst $total]
    puts [format "FLAT TIMING: %s %s %s WNS %.1f ps TNS %.1f ps" $mode $corner $check $worst $total]
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/${mode}_${corner}_hold.rpt

# Judge
if {!$parasitics} {
    puts "FLAT TIMING INCOMPLETE: $mode $corner read no parasitics and ideal clocks, so these figures are no sign-off"
    exit 1
}
set misses {}
dict for {check pair} $figures {
    if {[lindex $pair 0] < 0} {
        lappend misses $check
    }
}
if {[llength $misses]} {
    puts "FLAT TIMING FAIL: $mode $corner misses [join $misses { and }]"
    exit 1
}
puts "FLAT TIMING PASS: $mode $corner"
