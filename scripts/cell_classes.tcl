# Placed cells by class

proc stop {text} {
    puts "CELL CLASSES FAIL: $text"
    exit 1
}

set db_file $::env(DB)
set synth_file $::env(SYNTH)
foreach {kind path} [list database $db_file "synthesized netlist" $synth_file] {
    if {![file exists $path]} {
        stop "no $kind $path"
    }
}

# Collect the instance names of the synthesized netlist, without Verilog escapes
set synthesized {}
set modules {}
set source [open $synth_file]
while {[gets $source line] >= 0} {
    if {[regexp {^module\s+(\w+)} $line -> module]} {
        lappend modules $module
    } elseif {[regexp {^\s+(\S+)\s+(\S+)\s*\($} $line -> cell name]} {
        dict set synthesized [string map {\\ {}} $name] 1
    }
}
close $source
if {![dict size $synthesized]} {
    stop "no cell instances in $synth_file"
}
puts "CELL CLASSES: [dict size $synthesized] cells in $synth_file"

read_db $db_file
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDefUnits]
if {$level ni $modules} {
    stop "$synth_file holds no module $level"
}

# Classes that the master decides, whatever the name
set master_classes {
    fill        {FILLER* DECAP*}
    taps        {TAPCELL*}
    ties        {TIEHI* TIELO*}
    clock_gates {ICG*}
    flops       {SDF* DFF* DHL* DLL*}
}

# Origins of the repair cells by name: port buffering, timing-driven placement, design repair and setup repair
set repair_origins {
    ports     {input* output* scan_out*_buffer}
    placement {place*}
    design    {wire* load_slew* max_length* max_cap* fanout*}
    setup     {rebuffer* split* clone*}
}

# Classes of the cells that a stage adds, by the name that the stage gives them. Clock tree synthesis
# names its buffers clkbuf_*, its delay buffers delaybuf_* and its dummy loads clkload*, and the
# split of clock leaves across macros its buffers clksplit_*. Hold repair names its cells hold*, and
# they stay so when setup repair resizes them later.
set name_classes [list \
    clock_tree    {clkbuf_* clkload* delaybuf_* clksplit_*} \
    clock_balance {clkbal_*} \
    hold          {hold*} \
    repair        [concat {*}[dict values $repair_origins]]]

# Return the first key of a rule list whose patterns match a name
proc match_rule {rules name} {
    foreach {key patterns} $rules {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $key
            }
        }
    }
    return ""
}

# Classify every placed instance
set counts {}
set areas {}
set origins {}
set unknown {}
set unplaced 0
set present {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    dict set present $name 1
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
        set class [expr {[string match fakeram* $master_name] ? "sram" : "partitions"}]
    } else {
        set class [match_rule $master_classes $master_name]
    }
    if {$class eq "" && [dict exists $synthesized $name]} {
        set class logic
    }
    if {$class eq ""} {
        set class [match_rule $name_classes $name]
    }
    # Hold repair may also leave a delay cell under another name
    if {$class eq "" && [string match HB* $master_name]} {
        set class hold
    }
    if {$class eq ""} {
        lappend unknown "$name ($master_name)"
        continue
    }
    if {$class eq "repair"} {
        dict incr origins [match_rule $repair_origins $name]
    }
    dict incr counts $class
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set areas $class [expr {[dict exists $areas $class] ? [dict get $areas $class] + $area : $area}]
}
if {[llength $unknown]} {
    stop "$level: [llength $unknown] cells of no class, first [join [lrange $unknown 0 4] {, }]"
}

# Labels of the classes, in the order of the table
set labels {
    logic         "logic"
    flops         "flops"
    clock_gates   "clock gates"
    clock_tree    "clock tree buffers and inverters"
    clock_balance "clock balance buffers"
    hold          "hold buffers"
    repair        "other repair cells"
    ties          "tie cells"
    taps          "taps"
    sram          "SRAM macros"
    partitions    "partitions"
    fill          "fill and decap"
}

# Print one table of classes with their cells, area and share of the placed cells less fill
proc print_table {title counts areas} {
    global labels
    set total 0
    set total_area 0.0
    dict for {class count} $counts {
        if {$class ne "fill"} {
            incr total $count
            set total_area [expr {$total_area + [dict get $areas $class]}]
        }
    }
    puts "CELL CLASSES: $title"
    puts [format "  %-34s %8s %12s %7s" class cells area_um2 share]
    dict for {class label} $labels {
        if {$class eq "fill" || ![dict exists $counts $class]} continue
        set count [dict get $counts $class]
        set share [expr {100.0 * $count / max(1, $total)}]
        puts [format "  %-34s %8d %12.1f %6.1f%%" $label $count [dict get $areas $class] $share]
    }
    puts [format "  %-34s %8d %12.1f" "placed, less fill" $total $total_area]
    set cells $total
    set cells_area $total_area
    foreach class {taps sram partitions} {
        if {[dict exists $counts $class]} {
            incr cells -[dict get $counts $class]
            set cells_area [expr {$cells_area - [dict get $areas $class]}]
        }
    }
    puts [format "  %-34s %8d %12.1f" "placed, less fill, taps and macros" $cells $cells_area]
    if {[dict exists $counts fill]} {
        puts [format "  %-34s %8d %12.1f" [dict get $labels fill] [dict get $counts fill] [dict get $areas fill]]
    }
}

print_table "$level ($db_file), placed cells by class" $counts $areas
if {[dict size $origins]} {
    puts [format "CELL CLASSES: $level, other repair cells by origin: %s" \
              [join [lmap {origin count} $origins {format "%s %d" $origin $count}] ", "]]
}
set removed 0
dict for {name flag} $synthesized {
    if {![dict exists $present $name]} {
        incr removed
    }
}
puts "CELL CLASSES: $level, $removed of [dict size $synthesized] synthesized cells no longer in the database"
if {$unplaced} {
    puts "CELL CLASSES: $level, $unplaced instances not placed and left out"
}

# Write the table for the chip's total
if {[info exists ::env(OUT_FILE)] && $::env(OUT_FILE) ne ""} {
    file mkdir [file dirname $::env(OUT_FILE)]
    set file [open $::env(OUT_FILE) w]
    puts $file "# Placed cells of $level by class, from $db_file: class, cells, area in um2"
    puts $file "level $level"
    dict for {class count} $counts {
        puts $file [format "%s %d %.3f" $class $count [dict get $areas $class]]
    }
    close $file
}

# Add the partitions' tables once for each instance, in place of their outlines
if {[info exists ::env(PARTITION_TABLES)] && $::env(PARTITION_TABLES) ne ""} {
    set instances {}
    foreach inst [$block getInsts] {
        dict incr instances [[$inst getMaster] getName]
    }
    set chip_counts [dict remove $counts partitions]
    set chip_areas [dict remove $areas partitions]
    set parts {}
    foreach table $::env(PARTITION_TABLES) {
        if {![file exists $table]} {
            stop "no partition table $table"
        }
        set file [open $table]
        set lines [split [string trim [read $file]] "\n"]
        close $file
        set name [lindex [lsearch -inline $lines "level *"] 1]
        if {![dict exists $instances $name]} {
            stop "$level holds no instance of $name from $table"
        }
        set copies [dict get $instances $name]
        lappend parts "$copies $name"
        foreach line $lines {
            if {[string match "#*" $line] || [string match "level *" $line]} continue
            lassign $line class count area
            dict incr chip_counts $class [expr {$copies * $count}]
            set sum [expr {$copies * $area}]
            if {[dict exists $chip_areas $class]} {
                set sum [expr {$sum + [dict get $chip_areas $class]}]
            }
            dict set chip_areas $class $sum
        }
    }
    print_table "chip total: $level with [join $parts {, }]" $chip_counts $chip_areas
}
