# Port slice settings

set partitions {}

# Outline in um, the core inset by two rows all round
set die {0 0 102.6 109.62}
set core_inset 0.54
set utilization_start 0.52
set utilization_max 0.56
set utilization_placed_max 0.65

# Pins by edge: side, ports, span along the edge in um and layers
set pin_groups {
    {west  {desc_valid* desc_ready* desc_data*} 2.0 100.6 {M4}}
    {south {qa_valid* qa_queue*} 3.0 50.0 {M5}}
    {north {clk_core rst_core_n port_id* cmd_valid cmd_data* ack_valid ack_data* rpt_valid rpt_ready rpt_data* cfg_* stat_*} 2.0 53.0 {M5}}
    {east  {scan_en test_mode scan_in scan_out} 2.0 8.0 {M4}}
}

# Flow-table SRAMs in two columns on the east side, each pair with its pins facing west
set sram_master fakeram_256x64
set sram_orient R0
set sram_columns {84.0 55.3}
set sram_bottom 9.3
set macro_halo 1.0

# Layers
set min_layer M2
set max_layer M6
# Clock wires from M5 up, as the tree's estimate takes them. With M4 the router drew a leaf net of
# the publication table's gated clock on 51 um of M2 and M3 (run pass-6: 64.1 ps of slew at TT at
# pub.entries[870]_reg/CLK against 60 ps; pass-5 drew the same net mostly on M5 and M6, 56.8 ps)
set clock_min_layer M5

# Clock tree: leaves that cross the flow-table SRAMs get a buffer on each side (clock_split.tcl says
# why). The router kept a net that fed BUFx4 inputs alone on M3 and M4 as it does a leaf, and one that
# feeds the tree's own BUFx12f on M5 and M6 (probe of pass 12 at global route).
set clock_split_buffer BUFx12f_ASAP7_75t_L

# Power grid: rails, straps and supply pins
set strap_pitch 10.8
set supply_pin_layer M6

# Placement
set place_density 0.62

# Scan: chain ports and clock, and the band height of the serpentine order in um
set scan_chains {{scan_in scan_out clk_core}}
set scan_band 5.0
