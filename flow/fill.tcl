# Filler cells

source [file dirname [info script]]/open.tcl

# The routed database, or its ECO where the level has one
set routed detail_route
if {[info exists ::env(ROUTED_STAGE)]} {
    set routed $::env(ROUTED_STAGE)
}
read_db $out/$routed.odb

# Fill each gap with the flavor of its neighbors, decaps first
set fillers {}
foreach vt $vts {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $out/reports/fill_check.rpt

save_stage fill
