# Parasitics of the functional ECO's database

set extract_stage eco
source [file dirname [info script]]/extract.tcl
