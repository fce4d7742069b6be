# Tree manager settings

set partitions {}

# Outline in um, the core inset by two rows all round
set die {0 0 55.08 103.95}
set core_inset 0.54
set utilization_start 0.52
set utilization_max 0.56
set utilization_placed_max 0.65

# Pins by edge: side, ports, span along the edge in um and layers. The CIM ports take M3 and M5 on
# the north edge, because 528 of them would fill every other M5 track of it.
set pin_groups {
    {north {cim_tx_valid* cim_tx_ready* cim_tx_data* cim_rx_valid* cim_rx_ready* cim_rx_data*} 1.0 54.0 {M5 M3}}
    {south {clk_core rst_core_n cmd_valid cmd_dest* cmd_data* ack_valid* ack_data* rpt_valid rpt_ready rpt_data*} 1.5 35.0 {M5}}
    {east  {scan_en test_mode scan_in scan_out} 24.6 25.6 {M4}}
    {east  {dep_valid* dep_data* drn_valid* drn_data* cfg_* stat_*} 26.0 90.5 {M4}}
}

# Tree-table SRAM in the south-east corner, its pins facing west
set sram_master fakeram7_128x64
set sram_orient R0
set sram_origin {36.8 1.6}
set macro_halo 1.0

# Layers
set min_layer M2
set max_layer M6
set clock_min_layer M4

# Power grid: rails, straps and supply pins
set strap_pitch 5.4
set supply_pin_layer M6

# Placement
set place_density 0.62

# M5 keeps 15% of its tracks back in the global router, against 25% on the other layers. The north
# pins enter on M5 and M3, and with the queues' timeout backoff the first global route overflowed under
# the west end of the north edge (M5 up to 3 tracks, 13 in all, and M3 5; M5 is 27% used over the
# block). With 15% on M5 it ended without overflow (probe on run pass-13's placement).
set global_route_adjustments {M5 0.15}

# Scan: chain ports and clock, and the band height of the serpentine order in um
set scan_chains {{scan_in scan_out clk_core}}
set scan_band 5.0
