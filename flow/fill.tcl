# Filler cells

source [file dirname [info script]]/open.tcl

read_db $out/detail_route.odb

filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose -report_file_name $out/reports/fill_check.rpt

save_stage fill
