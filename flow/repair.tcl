# Repair at the slow and the fast corner

source [file dirname [info script]]/open.tcl
source $flow_dir/reports.tcl

open_stage detail_place
estimate_parasitics -placement

# Buffer every input port that switches, the test controls included, so that no port meets logic
# unbuffered; clock ports are left to the tree
buffer_ports -inputs

# Fix slew, capacitance and fanout, then setup with both corners loaded. Where the level sets a
# longest wire, repair also splits longer ones: the setup repair does not buffer a long wire to an
# output port, whose slew has no limit here (top pass-2: one BUFx16f drove scan_out[0] over 340 um,
# -85.9 ps at SS after placement).
set wire_args {}
if {[info exists max_wire_length]} {
    set wire_args [list -max_wire_length $max_wire_length]
}
repair_design -slew_margin $slew_margin -cap_margin 10 {*}$wire_args
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization [expr {$utilization_max * 100 + 10}]

# Legalize what repair moved or added
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $out/reports/repair_check.rpt

estimate_parasitics -placement
report_stage repair

save_stage repair
