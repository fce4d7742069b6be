# Tree manager, scan shift mode

# Clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Test controls
# test_mode reaches no logic in the partition. The clock gates take their test enable from scan_en,
# which is timed here as an input, so every gate opens while the chain shifts.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the tree-table SRAM by 10%, because it has a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# Budgets from the mean clock arrival, 60% of the period outside
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set outside 6000

# Reset
set_input_delay {*}$core -max $outside [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]

# Commands and acknowledgments
set_output_delay {*}$core -max $outside [get_ports {cmd_valid cmd_dest* cmd_data*}]
set_output_delay {*}$core -min 0 [get_ports {cmd_valid cmd_dest* cmd_data*}]
set_input_delay {*}$core -max $outside [get_ports {ack_valid* ack_data*}]
set_input_delay {*}$core -min 0 [get_ports {ack_valid* ack_data*}]

# Flow reports
set_input_delay {*}$core -max $outside [get_ports {rpt_valid rpt_data*}]
set_input_delay {*}$core -min 0 [get_ports {rpt_valid rpt_data*}]
set_output_delay {*}$core -max $outside [get_ports rpt_ready]
set_output_delay {*}$core -min 0 [get_ports rpt_ready]

# CIM ports
set_input_delay {*}$core -max $outside [get_ports {cim_tx_ready* cim_rx_valid* cim_rx_data*}]
set_input_delay {*}$core -min 0 [get_ports {cim_tx_ready* cim_rx_valid* cim_rx_data*}]
set_output_delay {*}$core -max $outside [get_ports {cim_tx_valid* cim_tx_data* cim_rx_ready*}]
set_output_delay {*}$core -min 0 [get_ports {cim_tx_valid* cim_tx_data* cim_rx_ready*}]

# Depth samples and drain markers
set_input_delay {*}$core -max $outside [get_ports {dep_valid* dep_data* drn_valid* drn_data*}]
set_input_delay {*}$core -min 0 [get_ports {dep_valid* dep_data* drn_valid* drn_data*}]

# Configuration
set config [get_ports {cfg_cim cfg_switch_id* cfg_on_thr* cfg_off_thr* cfg_hold* cfg_marker_timeout* cfg_root_timeout*}]
set_input_delay {*}$core -max $outside $config
set_input_delay {*}$core -min 0 $config

# Status
set status [get_ports {stat_ready stat_free_queues* stat_live_trees* stat_cmd_ack_max* stat_stale_marker stat_cim_drop}]
set_output_delay {*}$core -max $outside $status
set_output_delay {*}$core -min 0 $status

# Scan enable and chain
set_input_delay {*}$core -max $outside [get_ports {scan_en scan_in}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$core -max $outside [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
