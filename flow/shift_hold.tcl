# Hold repair in the shift mode

source [file dirname [info script]]/open.tcl
source $flow_dir/reports.tcl

# Open the clock-tree database with the shift constraints, in which scan_en, the chains and, at the
# top, the paths between the two clocks are timed. The functional constraints hold scan_en at 0 and
# give it no input delay, so hold repair under them never sees the paths to the scan flops' SE pins.
open_stage cts
estimate_parasitics -placement

unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $shift_hold_margin -max_buffer_percent 40 -max_utilization 85
set_dont_use [get_lib_cells HB*]
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $out/reports/shift_hold_check.rpt

estimate_parasitics -placement
report_stage shift_hold

save_stage shift_hold
