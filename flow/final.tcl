# Final database, netlist and timing

source [file dirname [info script]]/open.tcl
source $flow_dir/reports.tcl

open_stage fill {ss ff tt}
global_connect

# Write the layout before extraction, which drops the router's patches
save_stage final
write_def $out/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/final.v

# Extract once, since the kit has one set of rules, and time every corner on it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {ss ff tt} {
    read_spef -corner $corner $out/final.spef
}
add_corner_port_references
report_stage final
report_clock_skew > $out/reports/final_skew.rpt

# Static drop at the typical corner, fed over the supply pins, with the SRAMs' power from the plan
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power_mw $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power_mw $master] / 1000.0}] -corner tt
    }
}
set drop_report [open $out/reports/final_ir.txt w]
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_volts : 0.0}] -corner tt
    if {[catch {tee -quiet -variable ir_log [list analyze_power_grid -net $net -corner tt \
                    -voltage_file $out/reports/final_ir_$net.csv]} message]} {
        set ir_log "analysis failed: $message"
    }
    puts $drop_report $ir_log
    if {[regexp {Worstcase IR drop:\s+([\d.eE+-]+)\s*V} $ir_log -> drop]} {
        set line [format "ir_drop_%s_pct %.2f" $net [expr {100.0 * $drop / $supply_volts}]]
    } else {
        set line "ir_drop_${net}_pct unread"
    }
    puts $drop_report $line
    puts $line
}
close $drop_report
