# Clock arrival at the port registers

proc stop {text} {
    puts "CLOCK SKEW FAIL: $::level $::corner $text"
    exit 1
}

proc require {path} {
    if {![file exists $path]} {
        stop "missing input $path"
    }
    return $path
}

set level $::env(LEVEL)
set corner $::env(CORNER)
set out $::env(OUT)
set partitions {cie_slice cie_tm}
set parasitics [expr {$::env(SPEF) ne "none"}]
file mkdir $out

# Hold every port register to the larger of the two bounds, 5% of the period (58.8 ps at 1176 ps)
# and LIMIT_PS. The sign-off command reads the rule so: it passed the slice's port registers at 42 ps.
set limit_pct $::env(LIMIT_PCT)
set limit_ps $::env(LIMIT_PS)

if {[catch {
    source [file dirname [info script]]/../flow/kit.tcl

    # Read the corner's cells, the SRAMs and, at the top, the partitions' timing views
    set libs [concat [cell_libs $corner] $macro_libs]
    if {$level eq "cie_top"} {
        foreach partition $partitions {
            lappend libs $::env(VIEW_$partition)
        }
    }
    foreach lib $libs {
        read_liberty [require $lib]
    }

    # Link the level
    require $::env(NETLIST)
    sta::redirect_string_begin
    read_verilog $::env(NETLIST)
    set linked [link_design $level]
    set link_report [sta::redirect_string_end]
    if {[string trim $link_report] ne "" || !$linked} {
        stop "the netlist does not link cleanly: [string trim $link_report]"
    }
    puts "CLOCK SKEW: read $::env(NETLIST)"

    if {$parasitics} {
        read_spef [require $::env(SPEF)]
        puts "CLOCK SKEW: read $::env(SPEF)"
        set ::clock_tree_built 1
    }

    # Read the functional constraints and propagate the clocks through the built tree
    read_sdc [require $::env(SDC)]
    set_propagated_clock [all_clocks]
} message]} {
    stop "could not set up the level: $message"
}

# Check that every clock net is annotated. Input ports that drive nothing are listed too, so only
# clock sources and pins on the clock network count.
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set sources [get_name $source] 1
    }
}
if {$parasitics} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
        stop "unread annotation report"
    }
    if {$partial > 0} {
        stop "$partial drivers are partly annotated"
    }
    foreach name [lrange [split [string trim $annotation] "\n"] 1 end] {
        set name [string trim $name]
        if {[string match "Found *" $name]} break
        set pin [get_pins -quiet $name]
        if {[dict exists $sources $name] || ([llength $pin] && [get_property $pin is_clock])} {
            stop "clock driver $name has no parasitics"
        }
    }
}

# Collect each clock's registers, leaving out the SRAMs and the partitions
set skip [concat $macro_names $partitions]
set registers {}
set owners {}
set edges {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell ref_name] in $skip} continue
            dict set registers $name [get_full_name $pin] $edge
            dict set owners [get_full_name $cell] [get_full_name $pin]
        }
    }
    dict set edges $name [dict create \
        rise [sta::time_sta_ui [[sta::find_clock $name] time rise]] \
        fall [sta::time_sta_ui [[sta::find_clock $name] time fall]]]
}
if {![dict size $registers]} {
    stop "no register on a clock"
}

# Return the latency of a pin's active edge, midway between early and late, in ps
proc arrival {clock pin edge} {
    set early [get_property [get_pins $pin] arrival_min_$edge]
    set late [get_property [get_pins $pin] arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        stop "no clock arrival at $pin"
    }
    return [expr {($early + $late) / 2.0 - [dict get $::edges $clock $edge]}]
}

# Return the clock pin of the register that owns a path's pin, or nothing
proc owner {pin} {
    set name [get_full_name $pin]
    set cell [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[dict exists $::owners $cell]} {
        return [dict get $::owners $cell]
    }
    return ""
}

# Return the registers at the far end of every timed path between the given points
proc registers_on_paths {args} {
    set found {}
    set ends [find_timing_paths {*}$args -path_delay min_max -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
        foreach side {startpoint endpoint} {
            set pin [owner [get_property $end $side]]
            if {$pin ne ""} {
                dict set found $pin 1
            }
        }
    }
    return [dict keys $found]
}

# Return count, mean, minimum and maximum of a list of numbers
proc summary {values} {
    set sorted [lsort -real $values]
    return [list [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                [lindex $sorted 0] [lindex $sorted end]]
}

# Check that the tree is built: no register may hang on a clock port's own net
foreach name [dict keys $sources] {
    set net [get_nets -quiet $name]
    if {![llength [get_ports -quiet $name]] || ![llength $net]} continue
    set direct 0
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[owner $pin] eq [get_full_name $pin]} {
            incr direct
        }
    }
    if {$direct} {
        stop "no clock tree: $direct registers hang on the net of port $name"
    }
}

# Find the port registers
set port_pins {}
foreach pin [concat [registers_on_paths -from [all_inputs -no_clocks]] [registers_on_paths -to [all_outputs]]] {
    dict set port_pins $pin 1
}
puts "CLOCK SKEW: [dict size $port_pins] port registers"

# Measure each clock's registers, and hold the port registers to the limit around two means: the
# mean of all the clock's registers, from which the port budgets count, and their own
set misses {}
set listing [open $out/${level}_$corner.txt w]
puts $listing [format "%-10s %-60s %10s %10s %10s" clock pin arrival_ps from_all from_port]
dict for {clock pins} $registers {
    set period [get_property [get_clocks $clock] period]
    set limit [expr {max($limit_pct * $period / 100.0, $limit_ps)}]
    set all {}
    set times {}
    dict for {pin edge} $pins {
        set time [arrival $clock $pin $edge]
        lappend all $time
        if {[dict exists $port_pins $pin]} {
            dict set times $pin $time
        }
    }
    lassign [summary $all] count_all mean_all
    if {![dict size $times]} {
        puts [format "CLOCK SKEW: %s %s %s no port register among %d registers, mean %.1f ps" \
                  $level $corner $clock $count_all $mean_all]
        continue
    }
    lassign [summary [dict values $times]] count mean low high
    set worst 0.0
    set worst_pin ""
    set beyond 0
    foreach {pin time} [lsort -stride 2 -index 1 -real $times] {
        set offset [expr {max(abs($time - $mean_all), abs($time - $mean))}]
        puts $listing [format "%-10s %-60s %10.1f %10.1f %10.1f" $clock $pin $time \
                           [expr {$time - $mean_all}] [expr {$time - $mean}]]
        if {$offset > $limit} {
            incr beyond
        }
        if {$offset > $worst} {
            set worst $offset
            set worst_pin $pin
        }
    }
    puts [format "CLOCK SKEW: %s %s %s %d port registers mean %.1f min %.1f max %.1f spread %.1f ps,\
                  all %d registers mean %.1f ps, worst %.1f ps from a mean at %s, limit %.1f ps" \
              $level $corner $clock $count $mean $low $high [expr {$high - $low}] \
              $count_all $mean_all $worst $worst_pin $limit]
    if {$beyond} {
        lappend misses [format "%s %d of %d port registers beyond %.1f ps, worst %.1f ps at %s" \
                            $clock $beyond $count $limit $worst $worst_pin]
    }
}
close $listing

# Return the min and max clock tree path of a timing view's clock pin, rise, in ps
proc insertion_delay {path pin} {
    set source [open $path]
    set text [read $source]
    close $source
    if {![regexp -indices [string map [list PIN $pin] {pin\("?PIN"?\)}] $text found]} {
        stop "$path has no pin $pin"
    }
    set text [string range $text [lindex $found 1] end]
    regexp -indices {\n\s*pin\(} $text next
    if {[info exists next]} {
        set text [string range $text 0 [lindex $next 0]]
    }
    set delays {}
    foreach side {min max} {
        set pattern [string map [list SIDE $side] \
            {timing_type\s*:\s*SIDE_clock_tree_path\s*;\s*cell_rise\(\w*\)\s*\x7b\s*values\("([-0-9.eE+]+)"\)}]
        if {![regexp $pattern $text -> value]} {
            stop "$path gives no ${side}_clock_tree_path on $pin"
        }
        dict set delays $side $value
    }
    return $delays
}

# Across the levels: a partition's registers arrive at the top's arrival at its clock pin plus its
# published insertion delay. Compare that with the top's own registers that talk to the partition.
if {$level eq "cie_top"} {
    set clock_pin clk_core
    set clock clk_core
    foreach partition $partitions {
        set view $::env(VIEW_$partition)
        if {[file mtime $view] < [file mtime [require $::env(DB_$partition)]]} {
            lappend misses "$partition timing view $view is older than $::env(DB_$partition)"
        }
        set delays [insertion_delay $view $clock_pin]
        set early [dict get $delays min]
        set late [dict get $delays max]
        if {$early <= 0 || $late < $early} {
            lappend misses "$partition timing view gives no insertion delay (min $early, max $late ps)"
            continue
        }

        # Take the mean arrival at the partition's port registers, which its views publish and the
        # top's tree is built to. The middle of the view's earliest and latest register read 30 ps
        # late once the slice's publication table sat behind split clock leaves (run pass-12:
        # 300.4 ps against a port-register mean of 270.3 ps at SS).
        set latency_file [require $::env(LATENCY_$partition)]
        set source [open $latency_file]
        set found [regexp -line {^mean_arrival_ps\s+([-0-9.]+)$} [read $source] -> insertion]
        close $source
        if {!$found} {
            stop "$latency_file gives no mean_arrival_ps"
        }
        set period [get_property [get_clocks $clock] period]
        set limit [expr {max($limit_pct * $period / 100.0, $limit_ps)}]
        set instances [get_cells -filter "ref_name == $partition" *]
        if {![llength $instances]} {
            lappend misses "no instance of $partition"
        }
        foreach inst $instances {
            set name [get_full_name $inst]
            set entry [arrival $clock $name/$clock_pin rise]
            set inside [expr {$entry + $insertion}]
            set inputs {}
            set outputs {}
            foreach data [get_pins -of_objects $inst] {
                if {[get_full_name $data] eq "$name/$clock_pin"} continue
                if {[get_property $data direction] eq "input"} {
                    lappend inputs $data
                } else {
                    lappend outputs $data
                }
            }
            set talkers [registers_on_paths -to $inputs]
            if {[llength $outputs]} {
                set talkers [lsort -unique [concat $talkers [registers_on_paths -through $outputs]]]
            }
            set times {}
            foreach talker $talkers {
                if {[dict exists $registers $clock $talker]} {
                    lappend times [arrival $clock $talker [dict get $registers $clock $talker]]
                }
            }
            if {![llength $times]} {
                lappend misses "no top register talks to $name"
                continue
            }
            lassign [summary $times] count mean low high
            set offset [expr {$inside - $mean}]
            puts [format "CLOCK SKEW: %s %s %s registers at %.1f ps (pin %.1f, insertion %.1f, view %.1f to %.1f),\
                          %d top registers mean %.1f min %.1f max %.1f, offset %.1f ps, limit %.1f ps" \
                      $level $corner $name $inside $entry $insertion [expr {$entry + $early}] \
                      [expr {$entry + $late}] $count $mean $low $high $offset $limit]
            if {abs($offset) > $limit} {
                lappend misses [format "%s registers %.1f ps from the top registers that talk to it" $name $offset]
            }
        }
    }
}

# Judge
foreach miss $misses {
    puts "CLOCK SKEW FAIL: $level $corner $miss"
}
if {!$parasitics} {
    puts "CLOCK SKEW INCOMPLETE: $level $corner read no parasitics, so these figures are no sign-off"
    exit 1
}
if {[llength $misses]} {
    exit 1
}
puts "CLOCK SKEW PASS: $level $corner"
