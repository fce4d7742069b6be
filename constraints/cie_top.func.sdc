# Engine top, functional mode

# Clocks
create_clock -name clk_core -period 1176 [get_ports clk_core]
create_clock -name clk_fab -period 2500 [get_ports clk_fab]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Hold test_mode low so that the logic takes its resets from the synchronizers.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low so that every scan flop captures its functional data.
set_case_analysis 0 [get_ports scan_en]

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

# Descriptors, west edge
set_input_delay {*}$core -max 530 [get_ports {desc_valid* desc_data*}]
set_input_delay {*}$core -min 0 [get_ports {desc_valid* desc_data*}]
set_output_delay {*}$core -max 530 [get_ports desc_ready*]
set_output_delay {*}$core -min 0 [get_ports desc_ready*]

# Queue assignments, south edge
set_output_delay {*}$core -max 590 [get_ports {qa_valid* qa_queue*}]
set_output_delay {*}$core -min 0 [get_ports {qa_valid* qa_queue*}]

# CIM ports, north edge
set_input_delay {*}$core -max 640 [get_ports {cim_tx_ready* cim_rx_valid* cim_rx_data*}]
set_input_delay {*}$core -min 0 [get_ports {cim_tx_ready* cim_rx_valid* cim_rx_data*}]
set_output_delay {*}$core -max 640 [get_ports {cim_tx_valid* cim_tx_data* cim_rx_ready*}]
set_output_delay {*}$core -min 0 [get_ports {cim_tx_valid* cim_tx_data* cim_rx_ready*}]

# Depth samples and drain markers, notch edge
set_input_delay {*}$core -max 470 [get_ports {dep_valid* dep_data* drn_valid* drn_data*}]
set_input_delay {*}$core -min 0 [get_ports {dep_valid* dep_data* drn_valid* drn_data*}]

# AHB-Lite slave, notch edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fab -max 1250 $ahb_inputs
set_input_delay {*}$fab -min 0 $ahb_inputs
set_output_delay {*}$fab -max 1250 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay {*}$fab -min 0 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# Scan chains
# The chains carry no data in this mode. A 40% share outside leaves the top 20% for its wires to the partitions' chains.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 470 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 470 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fab -max 1000 [get_ports {scan_in[7]}]
set_input_delay {*}$fab -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fab -max 1000 [get_ports {scan_out[7]}]
set_output_delay {*}$fab -min 0 [get_ports {scan_out[7]}]

# Clock crossings
# Bound core to fabric paths to one core period, without the trees' latency, because the clocks are asynchronous.
# They are synchronizer inputs and status words held behind the handshake, which only need to settle in time.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Bound fabric to core paths the same way. They are synchronizer inputs and the held configuration snapshot.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Drop hold from core to fabric. The synchronizers resolve any sampling, and held data is stable when captured.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Drop hold from fabric to core for the same reason.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# Asynchronous resets
# Bound each reset pin to one core period at its synchronizer's clear pins, the only place it reaches with test_mode low.
# The ready gates are timed from the synchronizer like from any register. The bypass straight to them exists only with
# test_mode high and is timed in the shift mode. Bounding it here would take the outputs' outside share off the bound.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n}] -to [all_registers -async_pins]
# Drop hold from the reset pins. Release is resynchronized by two flops in each domain, so removal against the pin is not needed.
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]
