name,figure,value
cie_slice,bench_cmd_to_ack_cycles,5
cie_slice,bench_desc_to_qa_cycles,6
cie_slice,bench_port_mdps,1278.3
cie_slice,cell_area_um2,3706.08
cie_slice,core_area_um2,11019
cie_slice,die_area_um2,11247
cie_slice,excepted_endpoints,0
cie_slice,exceptions,1
cie_slice,hold_slack_ns,0.010059
cie_slice,period_ns,1.176
cie_slice,power_mw,30.5597
cie_slice,setup_slack_ns,0.004634
cie_slice,synth_cells,22640
cie_slice,timed_endpoints,18547
cie_slice,wire_length_um,237697
cie_tm,bench_cmd_to_ack_cycles,5
cie_tm,bench_desc_to_qa_cycles,6
cie_tm,bench_port_mdps,1278.3
cie_tm,cell_area_um2,3385.91
cie_tm,core_area_um2,5554.98
cie_tm,die_area_um2,5725.57
cie_tm,excepted_endpoints,0
cie_tm,exceptions,1
cie_tm,hold_slack_ns,0.009965
cie_tm,period_ns,1.176
cie_tm,power_mw,10.486
cie_tm,setup_slack_ns,0.070112
cie_tm,synth_cells,18518
cie_tm,timed_endpoints,21738
cie_tm,wire_length_um,133652
cie_top,bench_cmd_to_ack_cycles,5
cie_top,bench_desc_to_qa_cycles,6
cie_top,bench_port_mdps,1278.3
cie_top,cell_area_um2,3395.23
cie_top,core_area_um2,94186.8
cie_top,die_area_um2,94856.3
cie_top,excepted_endpoints,614
cie_top,exceptions,10
cie_top,hold_slack_ns,-0.001955
cie_top,max_delays_ns,1.176
cie_top,period_ns,1.176
cie_top,power_mw,145.723
cie_top,setup_slack_ns,0.040596
cie_top,synth_cells,12806
cie_top,timed_endpoints,25788
cie_top,wire_length_um,327125
cie_top-base,bench_cmd_to_ack_cycles,5
cie_top-base,bench_desc_to_qa_cycles,6
cie_top-base,bench_port_mdps,1278.3
cie_top-base,cell_area_um2,3879.94
cie_top-base,core_area_um2,94186.8
cie_top-base,die_area_um2,94856.3
cie_top-base,excepted_endpoints,614
cie_top-base,exceptions,10
cie_top-base,hold_slack_ns,0.008392
cie_top-base,max_delays_ns,1.176
cie_top-base,period_ns,1.176
cie_top-base,power_mw,148.079
cie_top-base,setup_slack_ns,0.015649
cie_top-base,synth_cells,12813
cie_top-base,timed_endpoints,25796
cie_top-base,wire_length_um,322418
cie_top-rev2,bench_cmd_to_ack_cycles,5
cie_top-rev2,bench_desc_to_qa_cycles,6
cie_top-rev2,bench_port_mdps,1278.3
cie_top-rev2,cell_area_um2,3996.31
cie_top-rev2,core_area_um2,94186.8
cie_top-rev2,die_area_um2,94856.3
cie_top-rev2,excepted_endpoints,614
cie_top-rev2,exceptions,10
cie_top-rev2,hold_slack_ns,0.000859
cie_top-rev2,max_delays_ns,1.176
cie_top-rev2,period_ns,1.176
cie_top-rev2,power_mw,148.561
cie_top-rev2,setup_slack_ns,0.017
cie_top-rev2,synth_cells,12813
cie_top-rev2,timed_endpoints,25796
cie_top-rev2,wire_length_um,355370
