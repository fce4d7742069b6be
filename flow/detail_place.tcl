# Detailed placement

source [file dirname [info script]]/open.tcl

open_stage global_place

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $out/reports/detail_place_check.rpt

save_stage detail_place
