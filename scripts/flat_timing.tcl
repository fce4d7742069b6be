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

set mode $::env(MODE)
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

    # Read the top's constraints of this mode
    read_sdc [require constraints/cie_top.$mode.sdc]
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
