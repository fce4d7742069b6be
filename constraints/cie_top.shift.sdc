# Engine top, scan shift mode

# Clocks
# Both clocks come from the tester at 10 ns in one phase, so paths between them are timed like any other.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fab -period 10000 [get_ports clk_fab]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Hold test_mode high so that the resets follow their pins. The clock gates open on scan_en, which is timed below as an input.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10% whenever their views are loaded, as in a flat run, because they have a typical view only.
foreach name {fakeram_256x64 fakeram7_128x64} {
    set cells [get_lib_cells -quiet */$name]
    if {[llength $cells]} {
        set_timing_derate -early -cell_delay 0.90 $cells
        set_timing_derate -late -cell_delay 1.10 $cells
    }
}

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fab [at_mean_arrival clk_fab]

# Core inputs
set core_inputs [get_ports {rst_core_n desc_valid* desc_data* cim_tx_ready* cim_rx_valid* cim_rx_data* dep_valid* dep_data* drn_valid* drn_data*}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

# Core outputs
set core_outputs [get_ports {desc_ready* qa_valid* qa_queue* cim_tx_valid* cim_tx_data* cim_rx_ready*}]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Fabric inputs
set fab_inputs [get_ports {rst_fab_n ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fab -max 4000 $fab_inputs
set_input_delay {*}$fab -min 0 $fab_inputs

# Fabric outputs
set_output_delay {*}$fab -max 4000 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay {*}$fab -min 0 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# Scan enable
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Scan chains 0 to 6 on the core clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Scan chain 7 on the fabric clock
set_input_delay {*}$fab -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$fab -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fab -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$fab -min 0 [get_ports {scan_out[7]}]

# Reset synchronizers
# Drop hold from the reset pins to their own synchronizers. These take the release at any time by design,
# and test_mode selects the pins around them, so removal against the tester's edge is not needed here.
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}] -to [get_cells {u_core_reset.u_sync.stage*_reg u_fab_reset.u_sync.stage*_reg}]
