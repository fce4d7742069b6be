# Channel widths between the top's partitions

proc stop {text} {
    puts "CHANNELS FAIL: $text"
    exit 1
}

set path $::env(DB)
set limit $::env(LIMIT)
if {![file exists $path]} {
    stop "missing database $path"
}
if {[catch {read_db $path} message]} {
    stop "could not read $path: $message"
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Collect the partition blocks
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        stop "[$inst getName] is not placed"
    }
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts [format "CHANNELS: %s (%s) at %.3f %.3f to %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
              [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
              [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
if {[dict size $boxes] < 2} {
    stop "$path holds [dict size $boxes] partition blocks"
}

# Return 1 when a third block lies in the gap between two facing blocks
proc blocked {boxes first second lx ly ux uy} {
    dict for {name box} $boxes {
        if {$name in [list $first $second]} continue
        lassign $box bx1 by1 bx2 by2
        if {$bx1 < $ux && $bx2 > $lx && $by1 < $uy && $by2 > $ly} {
            return 1
        }
    }
    return 0
}

# Measure every channel: two blocks that face each other across a gap with no block inside it
set channels 0
set wide {}
set names [dict keys $boxes]
foreach first $names {
    foreach second $names {
        if {[string compare $first $second] >= 0} continue
        lassign [dict get $boxes $first] ax1 ay1 ax2 ay2
        lassign [dict get $boxes $second] bx1 by1 bx2 by2
        set overlap_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
        set overlap_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
        if {$overlap_y > 0} {
            set lx [expr {min($ax2, $bx2)}]
            set ux [expr {max($ax1, $bx1)}]
            set ly [expr {max($ay1, $by1)}]
            set uy [expr {min($ay2, $by2)}]
            set direction "east-west"
        } elseif {$overlap_x > 0} {
            set ly [expr {min($ay2, $by2)}]
            set uy [expr {max($ay1, $by1)}]
            set lx [expr {max($ax1, $bx1)}]
            set ux [expr {min($ax2, $bx2)}]
            set direction "north-south"
        } else {
            continue
        }
        set width [expr {($direction eq "east-west" ? $ux - $lx : $uy - $ly) / double($dbu)}]
        if {$width < 0} {
            stop "$first and $second overlap"
        }
        if {[blocked $boxes $first $second $lx $ly $ux $uy]} continue
        incr channels
        set length [expr {($direction eq "east-west" ? $uy - $ly : $ux - $lx) / double($dbu)}]
        puts [format "CHANNELS: %s to %s, %s gap %.3f um over %.1f um" $first $second $direction $width $length]
        if {$width > $limit} {
            lappend wide [format "%s to %s (%.3f um)" $first $second $width]
        }
    }
}

if {$channels == 0} {
    stop "no two partitions face each other"
}
if {[llength $wide]} {
    puts "CHANNELS FAIL: [llength $wide] of $channels channels are wider than $limit um: [join $wide {, }]"
    exit 1
}
puts "CHANNELS PASS: $channels channels, each at most $limit um"
