# Clock tree and repair after it

source [file dirname [info script]]/open.tcl
source $flow_dir/reports.tcl

open_stage repair
estimate_parasitics -placement

# Build the tree from low-Vt buffers with clock wires on M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets
detailed_placement

# Read the constraints again, so that port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $out/reports/cts_skew.rpt

# Repair setup and hold at both corners, legalizing after each
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization [expr {$utilization_max * 100 + 10}]
# Hold repair may use the kit's delay cells, which the general list bars. The shift paths, timed
# here because scan_en is left free, need a buffer or two at most flops.
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40 -max_utilization 85
set_dont_use [get_lib_cells HB*]
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $out/reports/cts_check.rpt

estimate_parasitics -placement
report_stage cts

save_stage cts
