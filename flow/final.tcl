# Final database, netlist and timing

source [file dirname [info script]]/open.tcl
source $flow_dir/reports.tcl

open_stage fill {ss ff tt}
set_propagated_clock [all_clocks]
global_connect

# Write the layout before extraction, which drops the router's patches
save_stage final
write_def $out/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/final.v

# Extract once, since the kit has one set of rules, and time every corner on it
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {ss ff tt} {
    read_spef -corner $corner $out/final.spef
}
report_stage final
report_clock_skew > $out/reports/final_skew.rpt
