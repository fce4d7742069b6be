# Hold repair in the shift mode

source [file dirname [info script]]/open.tcl
source $flow_dir/reports.tcl

# Open the clock-tree database with the shift constraints, in which scan_en, the chains and, at the
# top, the paths between the two clocks are timed. The functional constraints hold scan_en at 0 and
# give it no input delay, so hold repair under them never sees the paths to the scan flops' SE pins.
open_stage cts
estimate_parasitics -placement

# Keep the repair off the scan flops' functional data pins on paths within one clock, where the
# level asks for it. Those paths are functional, and their hold is repaired under the functional
# constraints, which also see their setup; here the 10 ns shift period would let the repair put delay
# cells on paths that are tight at 1176 ps (top pass-2: four HB4 cells on a descriptor input, -32.6 ps
# of setup at SS). Data pins reached from the other clock stay in: the functional constraints drop
# hold between the clocks, and shift times those pairs as synchronous (top pass-2: -25.0 ps at FF on
# 318 configuration and status words, which no stage repaired).
if {[info exists shift_hold_scan_only] && $shift_hold_scan_only} {
    set count 0
    foreach clock [all_clocks] {
        set data_pins {}
        foreach cell [all_registers -clock $clock -edge_triggered] {
            if {[string match SDF* [get_property $cell ref_name]]} {
                foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                    if {[get_property $pin lib_pin_name] eq "D"} {
                        lappend data_pins $pin
                    }
                }
            }
        }
        if {[llength $data_pins]} {
            set_false_path -hold -from $clock -to $data_pins
            incr count [llength $data_pins]
        }
    }
    if {!$count} {
        error "no scan-flop data pins found"
    }
    puts "Shift hold: $count scan-flop data pins left to the functional repair for paths within their clock"
}

repair_hold $shift_hold_margin 40
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $out/reports/shift_hold_check.rpt

estimate_parasitics -placement
report_stage shift_hold

save_stage shift_hold
