# Abstract of a block with a rectilinear outline

# Return a length in database units as um, without trailing zeros
proc lef_um {value dbu} {
    set text [format "%.4f" [expr {double($value) / $dbu}]]
    set text [string trimright [string trimright $text 0] .]
    return [expr {$text eq "-0" ? "0" : $text}]
}

# Return the outline's vertices as {x y} pairs in database units
proc outline_points {block} {
    set points {}
    set vertices [[$block getDieAreaPolygon] getPoints]
    for {set index 0} {$index < [$vertices size]} {incr index} {
        set point [$vertices get $index]
        lappend points [list [$point x] [$point y]]
    }
    if {[llength $points] > 1 && [lindex $points 0] eq [lindex $points end]} {
        set points [lrange $points 0 end-1]
    }
    return $points
}

# Return the rectangles {x1 y1 x2 y2} that tile a rectilinear polygon: cut it into horizontal
# slabs at every vertex, take the spans inside each slab, and join slabs with the same spans
proc outline_rects {points} {
    set count [llength $points]
    set levels [lsort -integer -unique [lmap point $points {lindex $point 1}]]
    set slabs {}
    foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
        set middle [expr {($low + $high) / 2.0}]
        set crossings {}
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $points $index] x1 y1
            lassign [lindex $points [expr {($index + 1) % $count}]] x2 y2
            if {$x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2)} {
                lappend crossings $x1
            }
        }
        set crossings [lsort -integer $crossings]
        set spans {}
        foreach {left right} $crossings {
            lappend spans [list $left $right]
        }
        if {[llength $slabs] && [lindex $slabs end 2] eq $spans && [lindex $slabs end 1] == $low} {
            lset slabs end 1 $high
        } else {
            lappend slabs [list $low $high $spans]
        }
    }
    set rects {}
    foreach slab $slabs {
        lassign $slab low high spans
        foreach span $spans {
            lappend rects [list [lindex $span 0] $low [lindex $span 1] $high]
        }
    }
    return $rects
}

# Return the routing layers that carry a wire, a special wire or a pin of the block
proc drawn_layers {block} {
    set layers {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "" && $wire ne "NULL"} {
            $decoder begin $wire
            while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
                    dict set layers [[$decoder getLayer] getName] 1
                } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                    dict set layers [[[$decoder getTechVia] getTopLayer] getName] 1
                } elseif {$opcode == $odb::dbWireDecoder_VIA} {
                    dict set layers [[[$decoder getVia] getTopLayer] getName] 1
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    dict set layers [[$box getTechLayer] getName] 1
                } elseif {[$box getTechVia] ne "NULL" && [$box getTechVia] ne ""} {
                    dict set layers [[[$box getTechVia] getTopLayer] getName] 1
                } else {
                    dict set layers [[[$box getBlockVia] getTopLayer] getName] 1
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
    return [dict keys $layers]
}

# Write the abstract of the block in memory with its own outline. The pins come from
# write_abstract_lef, whose obstructions cover the bounding box on every layer, and the obstructions
# become the outline's rectangles on the layers that the block draws.
proc write_outline_lef {raw_file lef_file} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDefUnits]
    write_abstract_lef -bloat_occupied_layers $raw_file

    # Read the generated abstract up to its obstructions
    set source [open $raw_file]
    set lines [split [read $source] "\n"]
    close $source
    set start [lsearch -exact $lines "  OBS"]
    if {$start < 0} {
        error "no obstructions in $raw_file"
    }
    set finish [lsearch -exact -start $start $lines "  END"]
    set obstructed {}
    foreach line [lrange $lines $start $finish] {
        if {[regexp {^\s+LAYER\s+(\S+)\s*;} $line -> name]} {
            lappend obstructed $name
        }
    }

    # Keep the front-end layers, and the routing layers that the block draws
    set drawn [drawn_layers $block]
    set layers {}
    foreach name $obstructed {
        set layer [$tech findLayer $name]
        set type [$layer getType]
        if {$type in {IMPLANT MASTERSLICE} || ($type eq "ROUTING" && $name in $drawn)} {
            lappend layers $name
        }
    }

    set points [outline_points $block]
    set polygon [join [lmap point $points {
        format "%s %s" [lef_um [lindex $point 0] $dbu] [lef_um [lindex $point 1] $dbu]
    }]]
    set rects [outline_rects $points]

    # Write the abstract with the outline's obstructions
    set lef [open $lef_file w]
    puts $lef [join [lrange $lines 0 $start] "\n"]
    foreach name $layers {
        puts $lef "    LAYER $name ;"
        foreach rect $rects {
            puts $lef "      RECT [join [lmap value $rect {lef_um $value $dbu}]] ;"
        }
    }

    # Put the outline last. The kit's technology LEF leaves the OVERLAP layer out, and OpenROAD
    # then drops every obstruction that follows it.
    puts $lef "    LAYER OVERLAP ;"
    puts $lef "      POLYGON $polygon ;"
    puts $lef "  END"
    puts $lef "END [$block getName]"
    puts $lef "END LIBRARY"
    close $lef
    puts "Wrote $lef_file: [llength $rects] rectangles on [join $layers { }]"
}
