# Hold buffers of a level by path class

proc stop {text} {
    puts "HOLD PATHS FAIL: $text"
    exit 1
}

proc require {path} {
    if {![file exists $path]} {
        stop "missing input $path"
    }
    return $path
}

set corner $::env(CORNER)
set sample_count [expr {[info exists ::env(SAMPLE)] ? $::env(SAMPLE) : 3}]
source [file dirname [info script]]/../flow/kit.tcl
suppress_message STA 1212
suppress_message STA 1010

# Read the corner's cells, the SRAMs and the partitions' views of the same corner
foreach lib [concat [cell_libs $corner] $macro_libs [lmap view $::env(VIEWS) {require $view}]] {
    read_liberty [require $lib]
}
read_db [require $::env(DB)]
set block [ord::get_db_block]
set level [$block getName]

# Time the routed layout as the flow's repair does: parasitics and the built tree before the
# constraints, so that the port budgets count from the tree's mean arrival, and the test controls free
read_spef [require $::env(SPEF)]
set ::clock_tree_built 1
read_sdc [require $::env(SDC)]
set_propagated_clock [all_clocks]
foreach name {scan_en test_mode} {
    set port [get_ports -quiet $name]
    if {[llength $port]} {
        unset_case_analysis $port
    }
}
puts "HOLD PATHS: $level timed at $corner with $::env(SPEF)"

# Find the hold buffers: the kit's delay cells, and the buffers that hold repair names
set buffers {}
set is_buffer {}
set block_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set block_masters [$master getName] 1
    }
    # A register of the RTL may also be named hold*, so the name counts only on a buffer
    set master_name [$master getName]
    if {[string match HB* $master_name] || ([string match hold* [$inst getName]] && [string match BUF* $master_name])} {
        lappend buffers [$inst getName]
        dict set is_buffer [$inst getName] 1
    }
}
if {![llength $buffers]} {
    stop "$level holds no hold buffers"
}

# Return what a path's end pin sits on: a port, a partition, an SRAM or a register
proc pin_kind {pin} {
    global block_masters macro_names
    if {[get_property $pin is_port]} {
        return port
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in $macro_names} {
        return sram
    }
    if {[dict exists $block_masters $master]} {
        return partition
    }
    return register
}

# Return the path class from the kinds of the startpoint and the endpoint
proc path_class {start end} {
    if {$start eq "partition" && $end eq "partition"} {
        return "partition to partition"
    }
    if {$end eq "partition"} {
        return "top to partition"
    }
    if {$start eq "partition"} {
        return "partition to top"
    }
    if {$start eq "port" || $end eq "port"} {
        return "ports"
    }
    return "within $::level"
}

# Take the worst hold path through each buffer. Everything is read off a path before the next
# query, because a later timing update frees it.
set records {}
set untimed {}
set count 0
foreach name $buffers {
    set cell [get_cells $name]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set path_end [lindex [find_timing_paths -path_delay min -through $input] 0]
    incr count
    if {$count % 1000 == 0} {
        puts "HOLD PATHS: $count of [llength $buffers] buffers traced"
    }
    # A buffer on no timed hold path (between the clocks, whose hold the shift mode times alone) is
    # classed by its setup path
    if {$path_end eq ""} {
        set path_end [lindex [find_timing_paths -path_delay max -through $input] 0]
        set class "no timed path"
        if {$path_end ne ""} {
            set class [path_class [pin_kind [get_property $path_end startpoint]] [pin_kind [get_property $path_end endpoint]]]
        }
        dict set untimed $name $class
        continue
    }
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_name [get_full_name $start]
    set pin_names [lmap pin [[$path_end path] pins] {get_full_name $pin}]
    set launch_pins [lrange $pin_names [expr {[lsearch -exact $pin_names $start_name] + 1}] end]
    # An input port's delay counts from a clock arrival that no path lists, so the port stands for it
    if {![llength $launch_pins]} {
        set launch_pins [list $start_name]
    }
    set capture_pins [lmap pin [[$path_end target_clk_path] pins] {get_full_name $pin}]

    # Sum the delay of the hold buffers on the path, and keep the data arrival at its end
    set hold_delay 0.0
    set on_path 0
    set previous ""
    foreach point [get_property $path_end points] {
        set arrival [get_property $point arrival]
        set pin [get_property $point pin]
        # A port belongs to no cell: get_cells -of_objects gives the cells on its net instead
        # (an output port's driver and its other loads), so a port's point names no cell
        if {[get_property $pin is_port]} {
            set cell_name ""
        } else {
            set cell_name [get_full_name [get_cells -of_objects $pin]]
        }
        if {$previous ne "" && [get_property $pin direction] eq "output" && [dict exists $is_buffer $cell_name]} {
            set hold_delay [expr {$hold_delay + $arrival - $previous}]
            incr on_path
        }
        set previous $arrival
    }
    set end_kind [pin_kind $end]
    switch $end_kind {
        port {set end_pin "output port"}
        partition {set end_pin "partition pin"}
        sram {set end_pin "SRAM pin"}
        default {set end_pin [get_property $end lib_pin_name]}
    }
    dict set records $name [dict create \
        class [path_class [pin_kind $start] $end_kind] \
        start $start_name end [get_full_name $end] end_pin $end_pin \
        slack [get_property $path_end slack] library_hold [expr {[$path_end margin] * 1e12}] \
        required [expr {[$path_end data_required_time] * 1e12}] \
        arrival $previous hold_delay $hold_delay on_path $on_path \
        launch_pins $launch_pins capture_pins $capture_pins]
}
puts "HOLD PATHS: [llength $buffers] hold buffers traced, [dict size $untimed] on no timed path"

# Attribute each buffer to the first stage database that holds it, where the stages are given
set stage_of {}
if {[info exists ::env(STAGES)] && $::env(STAGES) ne ""} {
    foreach file $::env(STAGES) {
        set stage [file rootname [file tail [require $file]]]
        set db [odb::dbDatabase_create]
        odb::read_db $db $file
        foreach inst [[[$db getChip] getBlock] getInsts] {
            set name [$inst getName]
            if {![dict exists $stage_of $name]} {
                dict set stage_of $name $stage
            }
        }
        odb::dbDatabase_destroy $db
    }
}

# Return the median of a list of numbers
proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Tabulate the buffers by class, the untimed ones apart
set classes [list "top to partition" "partition to top" ports "within $level" "partition to partition" "no timed path"]
puts "HOLD PATHS: $level hold buffers by the class of their worst hold path at $corner"
puts [format "  %-24s %8s %8s %9s %9s %9s %9s   %s" class buffers untimed endpoints slack_ps buffer_ps without_ps \
          "by stage"]
foreach class $classes {
    set names [dict keys [dict filter $records script {name record} {expr {[dict get $record class] eq $class}}]]
    set others [dict keys [dict filter $untimed value $class]]
    if {![llength $names] && ![llength $others]} continue
    set endpoints [lsort -unique [lmap name $names {dict get $records $name end}]]
    set slacks [lmap name $names {dict get $records $name slack}]
    set delays [lmap name $names {dict get $records $name hold_delay}]
    set without [lmap name $names {expr {[dict get $records $name slack] - [dict get $records $name hold_delay]}}]
    set by_stage {}
    foreach name [concat $names $others] {
        dict incr by_stage [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : "-"}]
    }
    set figures [lmap values [list $slacks $delays $without] {
        expr {[llength $values] ? [format %.1f [median $values]] : "-"}
    }]
    puts [format "  %-24s %8d %8d %9d %9s %9s %9s   %s" $class [expr {[llength $names] + [llength $others]}] \
              [llength $others] [llength $endpoints] {*}$figures \
              [join [lmap {stage number} $by_stage {format "%s %d" $stage $number}] ", "]]
}
puts "HOLD PATHS: untimed buffers are on no hold path that these constraints time, and are classed by their setup path"
puts "HOLD PATHS: endpoints, slack_ps, buffer_ps and without_ps are of the timed buffers: the worst paths' endpoints, and the medians of their slack, the delay of their hold buffers and the slack less that delay"

# Count the buffers by the kind of endpoint pin
set by_pin {}
dict for {name record} $records {
    dict incr by_pin [dict get $record end_pin]
}
puts "HOLD PATHS: $level hold buffers by endpoint pin: [join [lmap {kind number} $by_pin {format "%s %d" $kind $number}] ", "]"

# Write every buffer's path
if {[info exists ::env(OUT_FILE)] && $::env(OUT_FILE) ne ""} {
    file mkdir [file dirname $::env(OUT_FILE)]
    set file [open $::env(OUT_FILE) w]
    puts $file "# Hold buffers of $level at $corner: buffer, stage, class, slack, hold buffer delay (ps), startpoint, endpoint"
    dict for {name record} $records {
        puts $file [format "%s %s {%s} %.1f %.1f %s %s" $name \
                        [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : "-"}] \
                        [dict get $record class] [dict get $record slack] [dict get $record hold_delay] \
                        [dict get $record start] [dict get $record end]]
    }
    close $file
}

# Pick the sample: in each class, the endpoints whose paths carry the most hold buffer delay
set sample {}
foreach class $classes {
    set seen {}
    set ranked {}
    dict for {name record} $records {
        if {[dict get $record class] eq $class} {
            lappend ranked [list $name [dict get $record hold_delay]]
        }
    }
    foreach item [lsort -real -decreasing -index 1 $ranked] {
        set record [dict get $records [lindex $item 0]]
        if {[dict exists $seen [dict get $record end]]} continue
        dict set seen [dict get $record end] 1
        lappend sample [lindex $item 0]
        if {[dict size $seen] >= $sample_count} break
    }
}

# Return the last pin that two clock paths share, each listed from its sink back to the source
proc common_pin {launch capture} {
    set common ""
    foreach a [lreverse $launch] b [lreverse $capture] {
        if {$a ne $b} break
        set common $a
    }
    return $common
}

# Return the arrival of the clock's rise at a pin or port in ps, early or late
proc clock_arrival {name side} {
    if {$name eq ""} {
        return 0.0
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [[sta::top_instance] find_pin $name]
    }
    set value [get_property $pin arrival_${side}_rise]
    if {$value ni {INF -INF}} {
        return $value
    }
    # A data input port keeps no arrival of its own, so read the first point of a path from it
    set path_end [lindex [find_timing_paths -path_delay $side -from [get_ports $name]] 0]
    return [get_property [lindex [get_property $path_end points] 0] arrival]
}

# Read the sample's clock arrivals with the derates, then without them for the nominal figures
set arrivals {}
foreach pass {derated nominal} {
    if {$pass eq "nominal"} {
        unset_timing_derate
    }
    foreach name $sample {
        set record [dict get $records $name]
        set launch [lindex [dict get $record launch_pins] 0]
        set capture [lindex [dict get $record capture_pins] 0]
        set common [common_pin [dict get $record launch_pins] [dict get $record capture_pins]]
        dict set arrivals $name $pass [list \
            [clock_arrival $launch min] [clock_arrival $capture max] \
            [clock_arrival $common min] [clock_arrival $common max] $common]
    }
}

# Split each sampled path's hold requirement, the data delay after the launch clock that it asks
# for, into the nominal skew of the unshared clock paths, the derate on them, the library hold time
# and what remains, the clock uncertainty
puts "HOLD PATHS: sample of hold-buffered paths at $corner, in ps: launch and capture clock latency, the shared clock path, the unshared parts and their derate"
puts [format "  %-16s %-22s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %5s" \
          buffer class launch capture shared unsh_l unsh_c skew ocv lib_hold unc need data hold cells]
foreach name $sample {
    set record [dict get $records $name]
    lassign [dict get $arrivals $name derated] launch_early capture_late common_early common_late common
    lassign [dict get $arrivals $name nominal] launch_nominal capture_nominal common_nominal_early common_nominal_late
    set launch_unshared [expr {$launch_early - $common_early}]
    set capture_unshared [expr {$capture_late - $common_late}]
    set launch_nominal_unshared [expr {$launch_nominal - $common_nominal_early}]
    set capture_nominal_unshared [expr {$capture_nominal - $common_nominal_late}]
    set skew [expr {$capture_nominal_unshared - $launch_nominal_unshared}]
    set ocv [expr {$capture_unshared - $capture_nominal_unshared + $launch_nominal_unshared - $launch_unshared}]
    set need [expr {[dict get $record required] - $launch_early}]
    set uncertainty [expr {$need - $skew - $ocv - [dict get $record library_hold]}]
    set data [expr {[dict get $record arrival] - $launch_early - [dict get $record hold_delay]}]
    puts [format "  %-16s %-22s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %5d" \
              $name [dict get $record class] $launch_early $capture_late $common_early $launch_unshared \
              $capture_unshared $skew $ocv [dict get $record library_hold] $uncertainty $need $data \
              [dict get $record hold_delay] [dict get $record on_path]]
    puts "    [dict get $record start] -> [dict get $record end], shared to [expr {$common eq "" ? "none" : $common}]"
}
puts "HOLD PATHS: need = skew + ocv + lib_hold + unc is the data delay after the launch clock that hold asks for; data is the delay that the path has without its hold buffers, whose delay and count are hold and cells"
