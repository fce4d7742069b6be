# Parasitics of the routed database, for the ECO

source [file dirname [info script]]/open.tcl

# Extract in a session of its own: extraction drops the router's patches from the database in
# memory, and a detailed route after it in the same session met 256,732 violations in its first pass
if {![info exists extract_stage]} {
    set extract_stage detail_route
}
read_db $out/$extract_stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/$extract_stage.spef
puts "Wrote $out/$extract_stage.spef"
