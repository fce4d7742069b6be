# Port slice, scan shift mode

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

# Derate the flow-table SRAMs by 10%, because they have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Budgets from the mean clock arrival, 60% of the period outside
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set outside 6000

# Reset and port number
set_input_delay {*}$core -max $outside [get_ports {rst_core_n port_id*}]
set_input_delay {*}$core -min 0 [get_ports {rst_core_n port_id*}]

# Descriptors, west edge
set_input_delay {*}$core -max $outside [get_ports {desc_valid* desc_data*}]
set_input_delay {*}$core -min 0 [get_ports {desc_valid* desc_data*}]
set_output_delay {*}$core -max $outside [get_ports desc_ready*]
set_output_delay {*}$core -min 0 [get_ports desc_ready*]

# Queue assignments, south edge
set_output_delay {*}$core -max $outside [get_ports {qa_valid* qa_queue*}]
set_output_delay {*}$core -min 0 [get_ports {qa_valid* qa_queue*}]

# Commands and acknowledgments, north edge
set_input_delay {*}$core -max $outside [get_ports {cmd_valid cmd_data*}]
set_input_delay {*}$core -min 0 [get_ports {cmd_valid cmd_data*}]
set_output_delay {*}$core -max $outside [get_ports {ack_valid ack_data*}]
set_output_delay {*}$core -min 0 [get_ports {ack_valid ack_data*}]

# Flow reports
set_input_delay {*}$core -max $outside [get_ports rpt_ready]
set_input_delay {*}$core -min 0 [get_ports rpt_ready]
set_output_delay {*}$core -max $outside [get_ports {rpt_valid rpt_data*}]
set_output_delay {*}$core -min 0 [get_ports {rpt_valid rpt_data*}]

# Configuration and status
set_input_delay {*}$core -max $outside [get_ports {cfg_learn cfg_scrub cfg_scrub_gap*}]
set_input_delay {*}$core -min 0 [get_ports {cfg_learn cfg_scrub cfg_scrub_gap*}]
set_output_delay {*}$core -max $outside [get_ports {stat_learn_drop stat_ready}]
set_output_delay {*}$core -min 0 [get_ports {stat_learn_drop stat_ready}]

# Scan enable and chain
set_input_delay {*}$core -max $outside [get_ports {scan_en scan_in}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$core -max $outside [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
