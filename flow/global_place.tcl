# Global placement and scan stitching

source [file dirname [info script]]/open.tcl

open_stage scan

# Place for wire length, timing and routability
global_placement -density $place_density -timing_driven -routability_driven \
    -pad_left 1 -pad_right 1

# Stitch the chains along the placement
source $flow_dir/scan_stitch.tcl

estimate_parasitics -placement
report_worst_slack -max > $out/reports/global_place_slack.txt
report_tns >> $out/reports/global_place_slack.txt

save_stage global_place
