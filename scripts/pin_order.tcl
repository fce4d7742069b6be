# Pin order of a level, edge by edge

set db_file $::env(DB)
set out_file $::env(OUT_FILE)
if {![file exists $db_file]} {
    puts "PIN ORDER FAIL: no database $db_file"
    exit 1
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the outline's edges from the die polygon, or its box
set points {}
set die [$block getDieArea]
set polygon [$block getDieAreaPolygon]
set vertices [$polygon getPoints]
for {set index 0} {$index < [$vertices size]} {incr index} {
    set point [$vertices get $index]
    lappend points [list [$point x] [$point y]]
}
if {[llength $points] < 4} {
    set points [list [list [$die xMin] [$die yMin]] [list [$die xMax] [$die yMin]] \
                    [list [$die xMax] [$die yMax]] [list [$die xMin] [$die yMax]]]
}

# Walk the outline counterclockwise, so that each edge's outward side follows from its direction
set area 0.0
set count [llength $points]
for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x1 y1
    lassign [lindex $points [expr {($index + 1) % $count}]] x2 y2
    set area [expr {$area + double($x1) * $y2 - double($x2) * $y1}]
}
if {$area < 0} {
    set points [lreverse $points]
}

# Return the edge that a pin box touches: its side, axis and position, or nothing
proc pin_edge {box points} {
    set count [llength $points]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $points $index] x1 y1
        lassign [lindex $points [expr {($index + 1) % $count}]] x2 y2
        if {$x1 == $x2} {
            set low [expr {min($y1, $y2)}]
            set high [expr {max($y1, $y2)}]
            if {([$box xMin] == $x1 || [$box xMax] == $x1) && [$box yMin] >= $low && [$box yMax] <= $high} {
                return [list $x1 x [expr {$y2 > $y1 ? "east" : "west"}]]
            }
        } else {
            set low [expr {min($x1, $x2)}]
            set high [expr {max($x1, $x2)}]
            if {([$box yMin] == $y1 || [$box yMax] == $y1) && [$box xMin] >= $low && [$box xMax] <= $high} {
                return [list $y1 y [expr {$x2 > $x1 ? "south" : "north"}]]
            }
        }
    }
    return {}
}

# Collect every signal pin with its edge and place along the edge
set rows {}
set missing {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set edge [pin_edge $box $points]
            if {$edge eq ""} {
                lappend missing [$bterm getName]
                continue
            }
            lassign $edge position axis facing
            if {$axis eq "x"} {
                set along [expr {([$box yMin] + [$box yMax]) / 2}]
            } else {
                set along [expr {([$box xMin] + [$box xMax]) / 2}]
            }
            lappend rows [list $facing $position $along [$bterm getName] [[$box getTechLayer] getName] \
                              [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
if {[llength $missing]} {
    puts "PIN ORDER FAIL: [llength $missing] pins on no edge, first [lindex $missing 0]"
    exit 1
}

# Write the pins edge by edge, in order along each edge, positions in um
set rows [lsort -integer -index 2 $rows]
set rows [lsort -integer -index 1 $rows]
set rows [lsort -index 0 $rows]
file mkdir [file dirname $out_file]
set file [open $out_file w]
puts $file "# Pins of [$block getName] by edge: facing, edge position, order, name, layer, box (um)"
set order 0
set last ""
foreach row $rows {
    lassign $row facing position along name layer x1 y1 x2 y2
    if {"$facing $position" ne $last} {
        set order 0
        set last "$facing $position"
    }
    incr order
    puts $file [format "%s %.3f %d %s %s %.3f %.3f %.3f %.3f" $facing [expr {double($position) / $dbu}] $order \
                    $name $layer [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
                    [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
}
close $file
puts "PIN ORDER: [llength $rows] pins of [$block getName] written to $out_file"
