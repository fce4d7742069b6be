# Repair at the slow and the fast corner

source [file dirname [info script]]/open.tcl
source $flow_dir/reports.tcl

open_stage detail_place
estimate_parasitics -placement

# Buffer every input port that switches, the test controls included, so that no port meets logic
# unbuffered; clock ports are left to the tree
buffer_ports -inputs

# Fix slew, capacitance and fanout, then setup with both corners loaded
repair_design -slew_margin $slew_margin -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization [expr {$utilization_max * 100 + 10}]

# Legalize what repair moved or added
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $out/reports/repair_check.rpt

estimate_parasitics -placement
report_stage repair

save_stage repair
