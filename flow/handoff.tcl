# Hand-off views of a routed level

source [file dirname [info script]]/open.tcl

set step $::env(STEP)
set views $::env(VIEWS)
set database $::env(BUILD)/$::env(LEVEL)/final.odb
set parasitics $::env(BUILD)/$::env(LEVEL)/final.spef
set design $::env(DESIGN)
file mkdir $views

# Read the constraints without the port drivers, which write_timing_model would add to every arc
proc read_undriven_sdc {sdc_file filtered_file} {
    set source [open $sdc_file]
    set text [read $source]
    close $source
    set filtered [open $filtered_file w]
    foreach line [split $text "\n"] {
        if {![string match "*set_driving_cell*" $line]} {
            puts $filtered $line
        }
    }
    close $filtered
    read_sdc $filtered_file
}

switch $step {
    abstract {
        # Abstract, with the outline drawn where it is not a rectangle
        source $flow_dir/handoff_lef.tcl
        read_db $database
        set block [ord::get_db_block]
        if {[llength [outline_points $block]] > 4} {
            write_outline_lef $out/$design.raw.lef $views/$design.lef
        } else {
            write_abstract_lef -bloat_occupied_layers $views/$design.lef
            puts "Wrote $views/$design.lef"
        }
    }

    sdc {
        # Constraints of one mode, resolved on the routed database with its clock tree
        set mode $::env(MODE)
        read_corners $corners
        read_db $database
        foreach corner $corners {
            read_spef -corner $corner $parasitics
        }

        # Mark the tree as built, so that the port budgets take the register nearest the mean clock arrival
        set ::clock_tree_built 1
        read_sdc $::env(SDC)
        write_sdc -no_timestamp $out/$design.$mode.sdc

        # Write the derates of library cells once and sorted. write_sdc gives one copy for each
        # corner's library, in an order that changes from run to run.
        set source [open $out/$design.$mode.sdc]
        set lines [split [read -nonewline $source] "\n"]
        close $source
        set derates [lsort -unique [lsearch -all -inline -glob $lines "set_timing_derate *get_lib_cells*"]]
        set first [lsearch -glob $lines "set_timing_derate *get_lib_cells*"]
        set sdc [open $views/$design.$mode.sdc w]
        set index 0
        foreach line $lines {
            if {$index == $first} {
                puts $sdc [join $derates "\n"]
            } elseif {![string match "set_timing_derate *get_lib_cells*" $line]} {
                puts $sdc $line
            }
            incr index
        }
        close $sdc
        puts "Wrote $views/$design.$mode.sdc"
    }

    liberty {
        # Timing view of one corner, alone in this session. With several corners loaded, the
        # fast view would get the slow clock-to-output.
        set corner $::env(CORNER)
        read_corners [list $corner]
        read_db $database
        read_undriven_sdc $::env(SDC) $out/${design}_$corner.sdc
        set_parasitics
        set_propagated_clock [all_clocks]
        read_spef $parasitics
        write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
        source $flow_dir/view_limits.tcl
        limit_view_inputs $views/${design}_$corner.lib $view_input_max_transition_ps
        puts "Wrote $views/${design}_$corner.lib"
    }

    block {
        source $flow_dir/handoff_check.tcl

        # The block's own slacks at one corner, under the constraints of its view. This is a session
        # of its own, because a timing update before write_timing_model added about 70 ps to every
        # clock-to-output arc, and the slacks read after it moved by up to 2 ps.
        set corner $::env(CORNER)
        read_corners [list $corner]
        read_db $database
        read_undriven_sdc $::env(SDC) $out/${design}_$corner.block.sdc
        set_parasitics
        set_propagated_clock [all_clocks]
        read_spef $parasitics
        write_group_slacks $out/${design}_$corner.block.txt

        # Write a wrapper that instantiates the view with every signal port connected by name
        set buses {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
            set direction [string tolower [$bterm getIoType]]
            if {[regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> name bit]} {
                dict lappend buses $name [list $direction $bit]
            } else {
                dict set buses [$bterm getName] [list [list $direction ""]]
            }
        }
        set names [lsort -dictionary [dict keys $buses]]
        set wrapper [open $out/${design}_$corner.wrapper.v w]
        puts $wrapper "module ${design}_view ([join $names {, }]);"
        foreach name $names {
            set bits [dict get $buses $name]
            set direction [lindex $bits 0 0]
            if {[lindex $bits 0 1] eq ""} {
                puts $wrapper "  $direction $name;"
            } else {
                set indices [lmap bit $bits {lindex $bit 1}]
                puts $wrapper "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $name;"
            }
        }
        puts $wrapper "  $design u_view ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
        puts $wrapper "endmodule"
        close $wrapper
    }

    default {
        error "unknown step $step"
    }
}
