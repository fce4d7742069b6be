# Clock leaves across macros

# Return the centre of an instance in database units
proc clock_split_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return 1 if the box from x0,y0 to x1,y1 overlaps a macro outline
proc clock_split_blocked {x0 y0 x1 y1 box} {
    lassign $box mlx mly mux muy
    expr {$mlx < max($x0, $x1) && $mux > min($x0, $x1) && $mly < max($y0, $y1) && $muy > min($y0, $y1)}
}

# Return the macro that both L-shaped routes between two points cross, or an empty string
proc clock_split_between {from to macros} {
    lassign $from x0 y0
    lassign $to x1 y1
    set across_first ""
    set up_first ""
    foreach {name box} $macros {
        if {[clock_split_blocked $x0 $y0 $x1 $y0 $box] || [clock_split_blocked $x1 $y0 $x1 $y1 $box]} {
            set across_first $name
        }
        if {[clock_split_blocked $x0 $y0 $x0 $y1 $box] || [clock_split_blocked $x0 $y1 $x1 $y1 $box]} {
            set up_first $name
        }
    }
    if {$across_first ne "" && $up_first ne ""} {
        return $across_first
    }
    return ""
}

# Split each clock leaf whose loads lie across a macro from its driver. The global router keeps only
# the tree's inner nets on the clock layers and routes a leaf as a signal, so a leaf that crosses a
# macro can go round its end on the lower layers (run pass-11: clknet_3_6__leaf__21792_ of the
# publication table's gated clock, 33.1 fF of wire for sinks 27 um away, 330.4 ps at SS). A buffer for
# the loads on each side then leaves the leaf driving buffers alone, which the router holds to the
# clock layers over the macro.
proc split_clock_leaves {report} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set log [open $report w]
    set added {}
    set index 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} continue
        set registers 0
        foreach iterm $loads {
            if {![string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {!$registers} continue
        set from [clock_split_centre $driver]
        set near {}
        set far {}
        set crossed {}
        foreach iterm $loads {
            set at [clock_split_centre [$iterm getInst]]
            set macro [clock_split_between $from $at $macros]
            if {$macro eq ""} {
                lappend near $iterm
            } else {
                lappend far $iterm
                dict set crossed $macro 1
            }
        }
        if {![llength $far]} continue
        set name [$net getName]
        set groups [list far $far]
        if {[llength $near]} {
            lappend groups near $near
        }
        foreach {side group} $groups {
            set sum_x 0
            set sum_y 0
            set pins {}
            foreach iterm $group {
                lassign [clock_split_centre [$iterm getInst]] x y
                incr sum_x $x
                incr sum_y $y
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
            set x [expr {double($sum_x) / [llength $group] / $dbu}]
            set y [expr {double($sum_y) / [llength $group] / $dbu}]
            set before [llength [$block getInsts]]
            insert_buffer -buffer_cell $::clock_split_buffer -net [get_nets $name] -load_pins $pins \
                -location [list $x $y] -buffer_name clksplit_$index -net_name clknet_split_$index
            set buffer [lindex [$block getInsts] end]
            if {[llength [$block getInsts]] != $before + 1 || ![string match "clksplit_$index*" [$buffer getName]]} {
                error "clock leaf $name: no buffer was inserted for its $side loads"
            }
            foreach iterm [$buffer getITerms] {
                set pin_net [$iterm getNet]
                if {$pin_net ne "NULL" && ![$pin_net isSpecial]} {
                    $pin_net setSigType CLOCK
                }
            }
            lappend added $buffer
            puts $log [format "%s: %d %s loads of %d get %s at (%.2f, %.2f) um, across %s" $name \
                           [llength $group] $side [llength $loads] [$buffer getName] $x $y [join [dict keys $crossed] " "]]
            incr index
        }
    }
    puts $log "buffers [llength $added]"
    close $log
    puts "Clock split: [llength $added] buffers on clock leaves across macros, listed in $report"
    return $added
}
