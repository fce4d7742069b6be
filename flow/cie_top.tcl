# Engine top settings

set partitions {cie_slice cie_tm}

# L-shaped outline in um: the north-east corner is notched by 0.35 W and 0.45 H
set die {0 0 349.92 271.08}
set notch {227.448 149.04}
set die_polygon {0 0 349.92 0 349.92 149.04 227.448 149.04 227.448 271.08 0 271.08}
set core_inset 0.54
set core_polygon {0.54 0.54 349.38 0.54 349.38 148.5 226.908 148.5 226.908 270.54 0.54 270.54}
set utilization_max 0.70
set utilization_placed_max 0.75

# Edges that take pins: the axis that the edge holds fixed, its place, and the inward sign
set edges {
    west        {x 0 1}
    east        {x 349.92 -1}
    south       {y 0 1}
    north       {y 271.08 -1}
    notch_east  {x 227.448 -1}
    notch_north {y 149.04 -1}
}

# Pins by edge: side, ports, span along the edge in um and layers. Ports 2 and 3 of the
# descriptors enter at the south end of the west edge on M4 and M6 and run east in the
# south margin.
set pin_groups {
    {west        {desc_valid[0:1] desc_ready[0:1] desc_data[0:255]} 148.9 247.5 {M4}}
    {west        {desc_valid[2:3] desc_ready[2:3] desc_data[256:511]} 28.0 126.0 {M4}}
    {west        {desc_valid[4:7] desc_ready[4:7] desc_data[512:1023]} 0.6 25.4 {M4 M6}}
    {south       {qa_valid[2:3] qa_queue[32:63]} 14.0 60.0 {M5}}
    {south       {qa_valid[0:1] qa_queue[0:31]} 104.0 129.0 {M5}}
    {south       {qa_valid[4:5] qa_queue[64:95]} 131.0 175.0 {M5}}
    {south       {qa_valid[6:7] qa_queue[96:127]} 243.0 290.0 {M5}}
    {north       {cim_tx_valid* cim_tx_ready* cim_tx_data* cim_rx_valid* cim_rx_ready* cim_rx_data*} 8.0 196.0 {M5}}
    {notch_east  {dep_valid* dep_data* drn_valid* drn_data*} 151.0 208.0 {M4}}
    {notch_east  {ahb_* clk_fab rst_fab_n} 209.0 263.0 {M4}}
    {notch_north {clk_core rst_core_n} 228.5 230.5 {M5}}
    {east        {scan_en test_mode scan_in* scan_out*} 30.0 110.0 {M4}}
}

# North pins and their registers stay west of 0.57 W, so the second revision moves none of them
set north_limit 0.57
set tree_manager_instance u_tm
set tree_manager_clearance 12.0

# Partitions: lower-left corner and orientation. Slice 0 and the tree manager form the north row, slices
# 1 to 3 the south row, with the band channel between. Corners sit on multiples of 0.432 um in x and
# 2.16 um in y, so that the partitions' pins fall on the top's M3 to M5 tracks and its rows.
set partition_places {
    u_slice0 {9.936 146.88 R0}
    u_tm     {124.416 146.88 R0}
    u_slice1 {9.936 25.92 R0}
    u_slice2 {124.416 25.92 R0}
    u_slice3 {238.896 25.92 R0}
}
set macro_halo 1.0
# Partitions' west and east edges kept free of the top's wires: a strip outside each edge and its
# layers, then a band inside it and its layers, in um (edge_keepout.tcl says why), drawn as routing
# obstructions before the first global route
set partition_edge_keepout {0.2 {M6 M7} 0.6 {M7}}
proc level_before_global_route {} {
    source $::flow_dir/edge_keepout.tcl
    add_edge_keepouts {*}$::partition_edge_keepout
}

# Channels between partitions where the placer would crowd cells: lower-left and upper-right corners
set channel_blockages {
    {112.536 25.92 124.416 135.54}
    {227.016 25.92 238.896 135.54}
    {112.536 146.88 124.416 256.5}
}

# Layers
set min_layer M2
set max_layer M7
# Clock wires from M5 up, so that long branches cross the partitions on M7 instead of going round
# them on M4 and M5 (pass-2: a branch to the south margin took 213 um of M4 and M5, 100 ps late)
set clock_min_layer M5
# With M7 as its top layer, the global router gave M7 no room over the partitions: its M7 resource was
# 706,256 against 1,236,244 with M8 and M9 present, and no route crossed a partition on M7, so the clock
# branches to the south margin went round slice 2 (pass-2: 227 um of M5 and M6 where 136 um of M7 would
# do, leaves 100 ps late). The global router gets M8 and M9 with no capacity, and M7 whole; the
# detailed router stays on M2 to M7.
set global_route_ceiling_layers {M8 M9}
set global_route_adjustments {M7 0.0}

# Power grid: straps in the top's own regions, M7 over everything, supply pins on M7
set strap_pitch 10.8
set top_strap_pitch 10.8
# M6 straps placed so that one runs just outside each row of partitions. An M5 strap below a
# partition reaches M6 only at its ends, and the rails along the partition's edge drew their current
# over 10 um of 0.12 um M5 (pass-3: VDD drop 1.509% at 24.6 um in the south margin, rising from
# 1.3 mV at the last M6 strap, 14.4 um, in the second revision, and 1.486% in the first). At this
# offset a pair lies 4.4 um below the south row, 4.9 um above it, 6.5 um below the north row, 2.7 um
# above it, and 0.6 um inside the core's north edge. At the earlier offset of 0.9 um (2.9, 6.3, 5.0 and
# 4.1 um) the last pair in the north margin lay 9.5 um short of the core's edge, and the margin's top
# rows drew their current through the M5 straps (run pass-7, second revision: 1.66% of VSS at a
# balance buffer at (108.1, 269.2) um; run pass-8, first revision: 1.55% of VDD at a clock buffer at
# (137.0, 269.2) um), while the second revision, shifted to this offset in pass-8, passed. Halving the
# M6 pitch instead filled M7 with the second revision's detours and left no room there for the clock
# (run pass-4: a leaf net went 419 um round slice 0, hold -84 ps at FF).
set m6_strap_offset 10.2
set m7_cut_pitch 0.078
set partition_grid_halo 0.5
set supply_pin_layer M7


# Placement
set place_density 0.60

# Longest wire that repair leaves unbuffered, in um
set max_wire_length 150

# Clock tree: built to the pins, then the top's own registers delayed to the partitions' port registers
set cts_no_insertion_delay 1
set clock_balance 1

# Repair margins in ps: the routed clock wires and the long top nets take more of them here. From the
# global-route stage's hold to the routed database's, at FF: 25 to +2.9 ps (pass-4), 30 to -3.5 ps
# (pass-6, first revision), 30 to -5.9 ps and 30 to +4.9 ps (pass-7, first and second revision), so
# routing takes 22 to 36 ps. The route margin covers that, and the ECO stage, whose reroute of the
# whole die can stop on a pin without access point (pass-7: DRT-1231 three times, no ECO applied in
# the first revision), then has no hold to repair
set cts_hold_margin 15
set shift_hold_margin 20
set shift_hold_scan_only 1
set route_hold_margin 45
set hold_setup_margin 30

# The ECO on the routed top repairs setup below 10 ps to 15 ps. Hold repair on the port paths puts
# slow delay cells in front of the port registers, and the routed slack there can end near zero
# (run pass-12, second revision: +0.1 ps at SS on cim_rx_data[165] into north port 2, through an
# HB4xp67 with 115 ps of output slew), where the flat timing of the chip, with the partitions' own
# netlists and parasitics, read -0.7 ps on the same path.
set eco_setup_floor 10
set eco_setup_margin 15

# Slew margin in percent of each pin's limit, for repair at placement and on the global routes. The
# extracted routes of the long top nets read far slower than their global-route estimate: in run
# pass-9's first revision, nets from a BUFx3 in the channel between slices 0 and 1 to inputs on slice
# 0's north edge (144 um, 120 um of it on M3 in the channel west of the slice) read 204 ps at SS on
# the global routes and 339 ps extracted, 1.66 times, and four of them ended over the views' 320 ps;
# 126 partition inputs were over 160 ps on the global routes. At 50% the global-route repair leaves at
# most 160 ps, which at that ratio comes to about 270 ps routed.
set slew_margin 50

# Outputs that leave a gate with no register: each ready is the AND of its register and the reset
set output_buffers {ahb_hreadyout}

# Scan: the top's own chains, and the partitions' chains brought out to their ports
set scan_chains {
    {scan_in[5] scan_out[5] clk_core}
    {scan_in[6] scan_out[6] clk_core}
    {scan_in[7] scan_out[7] clk_fab}
}
set partition_chains {
    {scan_out[0] u_slice0 scan_out}
    {scan_out[1] u_slice1 scan_out}
    {scan_out[2] u_slice2 scan_out}
    {scan_out[3] u_slice3 scan_out}
    {scan_out[4] u_tm scan_out}
}
set scan_band 5.0
