// Congestion isolation engine top level

module cie_top (
    input  wire          clk_core,
    input  wire          rst_core_n,
    input  wire          clk_fab,
    input  wire          rst_fab_n,
    input  wire [7:0]    desc_valid,
    output wire [7:0]    desc_ready,
    input  wire [1023:0] desc_data,
    output wire [7:0]    qa_valid,
    output wire [127:0]  qa_queue,
    output wire [3:0]    cim_tx_valid,
    input  wire [3:0]    cim_tx_ready,
    output wire [255:0]  cim_tx_data,
    input  wire [3:0]    cim_rx_valid,
    output wire [3:0]    cim_rx_ready,
    input  wire [255:0]  cim_rx_data,
    input  wire [3:0]    dep_valid,
    input  wire [127:0]  dep_data,
    input  wire [3:0]    drn_valid,
    input  wire [63:0]   drn_data,
    input  wire          ahb_hsel,
    input  wire [7:0]    ahb_haddr,
    input  wire [1:0]    ahb_htrans,
    input  wire          ahb_hwrite,
    input  wire [2:0]    ahb_hsize,
    input  wire [2:0]    ahb_hburst,
    input  wire [3:0]    ahb_hprot,
    input  wire [31:0]   ahb_hwdata,
    input  wire          ahb_hready,
    output wire          ahb_hreadyout,
    output wire [31:0]   ahb_hrdata,
    output wire          ahb_hresp,
    input  wire          scan_en,
    input  wire          test_mode,
    input  wire [7:0]    scan_in,
    output wire [7:0]    scan_out
);

    // Snapshot reset value, fields as packed by the register block
    localparam [231:0] CONFIG_RESET = {16'h0010, 16'h0400, 16'h1000, 16'h0400,
                                       {4{20'h08000}}, {4{20'h10000}}, 8'h07};

    // Resets
    wire         core_reset_n;
    wire         core_logic_reset_n;
    wire         core_reset_done;
    wire [4:0]   partition_reset_n;
    wire         fab_reset_n;
    wire         fab_logic_reset_n;

    // Descriptor lanes and queue assignments
    wire         engine_ready;
    wire [7:0]   lane_valid;
    wire [7:0]   lane_ready;
    wire [871:0] lane_data;
    wire [7:0]   slice_qa_valid;
    wire [127:0] slice_qa_queue;

    // Crossbar
    wire [3:0]   slice_cmd_valid;
    wire [71:0]  slice_cmd_data;
    wire [3:0]   slice_ack_valid;
    wire [63:0]  slice_ack_data;
    wire [3:0]   slice_rpt_valid;
    wire [3:0]   slice_rpt_ready;
    wire [223:0] slice_rpt_data;
    wire         tm_cmd_valid;
    wire [3:0]   tm_cmd_dest;
    wire [71:0]  tm_cmd_data;
    wire [3:0]   tm_ack_valid;
    wire [63:0]  tm_ack_data;
    wire         tm_rpt_valid;
    wire         tm_rpt_ready;
    wire [57:0]  tm_rpt_data;

    // Tree manager ports
    wire [3:0]   tm_tx_valid;
    wire [3:0]   tm_tx_ready;
    // CIM bits 49:48 are reserved and held at zero by the tree manager
    localparam [255:0] CIM_FIELDS = {4{64'hfffcffffffffffff}};

    wire [255:0] tm_tx_data;
    wire [3:0]   tm_rx_valid;
    wire [3:0]   tm_rx_ready;
    wire [255:0] tm_rx_data;
    wire [3:0]   tm_dep_valid;
    wire [127:0] tm_dep_data;
    wire [3:0]   tm_drn_valid;
    wire [63:0]  tm_drn_data;

    // Status
    wire [3:0]   slice_learn_drop;
    wire [3:0]   slice_stat_ready;
    wire         tm_stat_ready;
    wire [4:0]   tm_free_queues;
    wire [4:0]   tm_live_trees;
    wire [3:0]   tm_cmd_ack_max;
    wire         tm_stale_marker;
    wire         tm_cim_drop;
    wire [15:0]  learn_drops;
    wire [15:0]  stale_markers;
    wire [15:0]  cim_drops;
    wire [62:0]  core_status;
    wire [62:0]  fab_status;

    // Configuration
    wire [231:0] config_values;
    wire [231:0] core_config;
    wire         config_valid;
    wire         commit;
    wire         commit_busy;
    wire         cfg_learn = core_config[0];
    wire         cfg_scrub = core_config[1];
    wire         cfg_cim = core_config[2];
    wire [4:0]   cfg_switch_id = core_config[7:3];
    wire [79:0]  cfg_on_thr = core_config[87:8];
    wire [79:0]  cfg_off_thr = core_config[167:88];
    wire [15:0]  cfg_hold = core_config[183:168];
    wire [15:0]  cfg_marker_timeout = core_config[199:184];
    wire [15:0]  cfg_root_timeout = core_config[215:200];
    wire [15:0]  cfg_scrub_gap = core_config[231:216];

    // Register bus
    wire [5:0]   read_address;
    wire [31:0]  read_data;
    wire         write_enable;
    wire [5:0]   write_address;

    // Scan
    wire [3:0]   slice_scan_out;
    wire         tm_scan_out;

    // Synchronize the resets
    cie_reset_ctrl #(
        .PARTITIONS (5)
    ) u_core_reset (
        .clk               (clk_core),
        .reset_pin_n       (rst_core_n),
        .test_mode         (test_mode),
        .reset_n           (core_reset_n),
        .logic_reset_n     (core_logic_reset_n),
        .reset_done        (core_reset_done),
        .partition_reset_n (partition_reset_n)
    );

    wire unused_fab_reset_done;
    wire unused_fab_partition_reset_n;

    cie_reset_ctrl #(
        .PARTITIONS (1)
    ) u_fab_reset (
        .clk               (clk_fab),
        .reset_pin_n       (rst_fab_n),
        .test_mode         (test_mode),
        .reset_n           (fab_reset_n),
        .logic_reset_n     (fab_logic_reset_n),
        .reset_done        (unused_fab_reset_done),
        .partition_reset_n (unused_fab_partition_reset_n)
    );

    // West descriptor registers
    cie_west_port u_west (
        .clk              (clk_core),
        .reset_n          (core_reset_n),
        .logic_reset_n    (core_logic_reset_n),
        .slice_stat_ready (slice_stat_ready),
        .tm_stat_ready    (tm_stat_ready),
        .config_valid     (config_valid),
        .engine_ready     (engine_ready),
        .desc_valid       (desc_valid),
        .desc_ready       (desc_ready),
        .desc_data        (desc_data),
        .lane_valid       (lane_valid),
        .lane_ready       (lane_ready),
        .lane_data        (lane_data)
    );

    // Port slices
    cie_slice u_slice0 (
        .clk_core        (clk_core),
        .rst_core_n      (partition_reset_n[0]),
        .port_id         (2'd0),
        .desc_valid      (lane_valid[1:0]),
        .desc_ready      (lane_ready[1:0]),
        .desc_data       ({19'd0, lane_data[217:109], 19'd0, lane_data[108:0]}),
        .qa_valid        (slice_qa_valid[1:0]),
        .qa_queue        (slice_qa_queue[31:0]),
        .cmd_valid       (slice_cmd_valid[0]),
        .cmd_data        (slice_cmd_data),
        .ack_valid       (slice_ack_valid[0]),
        .ack_data        (slice_ack_data[15:0]),
        .rpt_valid       (slice_rpt_valid[0]),
        .rpt_ready       (slice_rpt_ready[0]),
        .rpt_data        (slice_rpt_data[55:0]),
        .cfg_learn       (cfg_learn),
        .cfg_scrub       (cfg_scrub),
        .cfg_scrub_gap   (cfg_scrub_gap),
        .stat_learn_drop (slice_learn_drop[0]),
        .stat_ready      (slice_stat_ready[0]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[0]),
        .scan_out        (slice_scan_out[0])
    );

    cie_slice u_slice1 (
        .clk_core        (clk_core),
        .rst_core_n      (partition_reset_n[1]),
        .port_id         (2'd1),
        .desc_valid      (lane_valid[3:2]),
        .desc_ready      (lane_ready[3:2]),
        .desc_data       ({19'd0, lane_data[435:327], 19'd0, lane_data[326:218]}),
        .qa_valid        (slice_qa_valid[3:2]),
        .qa_queue        (slice_qa_queue[63:32]),
        .cmd_valid       (slice_cmd_valid[1]),
        .cmd_data        (slice_cmd_data),
        .ack_valid       (slice_ack_valid[1]),
        .ack_data        (slice_ack_data[31:16]),
        .rpt_valid       (slice_rpt_valid[1]),
        .rpt_ready       (slice_rpt_ready[1]),
        .rpt_data        (slice_rpt_data[111:56]),
        .cfg_learn       (cfg_learn),
        .cfg_scrub       (cfg_scrub),
        .cfg_scrub_gap   (cfg_scrub_gap),
        .stat_learn_drop (slice_learn_drop[1]),
        .stat_ready      (slice_stat_ready[1]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[1]),
        .scan_out        (slice_scan_out[1])
    );

    cie_slice u_slice2 (
        .clk_core        (clk_core),
        .rst_core_n      (partition_reset_n[2]),
        .port_id         (2'd2),
        .desc_valid      (lane_valid[5:4]),
        .desc_ready      (lane_ready[5:4]),
        .desc_data       ({19'd0, lane_data[653:545], 19'd0, lane_data[544:436]}),
        .qa_valid        (slice_qa_valid[5:4]),
        .qa_queue        (slice_qa_queue[95:64]),
        .cmd_valid       (slice_cmd_valid[2]),
        .cmd_data        (slice_cmd_data),
        .ack_valid       (slice_ack_valid[2]),
        .ack_data        (slice_ack_data[47:32]),
        .rpt_valid       (slice_rpt_valid[2]),
        .rpt_ready       (slice_rpt_ready[2]),
        .rpt_data        (slice_rpt_data[167:112]),
        .cfg_learn       (cfg_learn),
        .cfg_scrub       (cfg_scrub),
        .cfg_scrub_gap   (cfg_scrub_gap),
        .stat_learn_drop (slice_learn_drop[2]),
        .stat_ready      (slice_stat_ready[2]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[2]),
        .scan_out        (slice_scan_out[2])
    );

    cie_slice u_slice3 (
        .clk_core        (clk_core),
        .rst_core_n      (partition_reset_n[3]),
        .port_id         (2'd3),
        .desc_valid      (lane_valid[7:6]),
        .desc_ready      (lane_ready[7:6]),
        .desc_data       ({19'd0, lane_data[871:763], 19'd0, lane_data[762:654]}),
        .qa_valid        (slice_qa_valid[7:6]),
        .qa_queue        (slice_qa_queue[127:96]),
        .cmd_valid       (slice_cmd_valid[3]),
        .cmd_data        (slice_cmd_data),
        .ack_valid       (slice_ack_valid[3]),
        .ack_data        (slice_ack_data[63:48]),
        .rpt_valid       (slice_rpt_valid[3]),
        .rpt_ready       (slice_rpt_ready[3]),
        .rpt_data        (slice_rpt_data[223:168]),
        .cfg_learn       (cfg_learn),
        .cfg_scrub       (cfg_scrub),
        .cfg_scrub_gap   (cfg_scrub_gap),
        .stat_learn_drop (slice_learn_drop[3]),
        .stat_ready      (slice_stat_ready[3]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[3]),
        .scan_out        (slice_scan_out[3])
    );
    // Tree manager
    cie_tm u_tm (
        .clk_core           (clk_core),
        .rst_core_n         (partition_reset_n[4]),
        .cmd_valid          (tm_cmd_valid),
        .cmd_dest           (tm_cmd_dest),
        .cmd_data           (tm_cmd_data),
        .ack_valid          (tm_ack_valid),
        .ack_data           (tm_ack_data),
        .rpt_valid          (tm_rpt_valid),
        .rpt_ready          (tm_rpt_ready),
        .rpt_data           (tm_rpt_data),
        .cim_tx_valid       (tm_tx_valid),
        .cim_tx_ready       (tm_tx_ready),
        .cim_tx_data        (tm_tx_data),
        .cim_rx_valid       (tm_rx_valid),
        .cim_rx_ready       (tm_rx_ready),
        .cim_rx_data        (tm_rx_data),
        .dep_valid          (tm_dep_valid),
        .dep_data           (tm_dep_data),
        .drn_valid          (tm_drn_valid),
        .drn_data           (tm_drn_data),
        .cfg_cim            (cfg_cim),
        .cfg_switch_id      (cfg_switch_id),
        .cfg_on_thr         (cfg_on_thr),
        .cfg_off_thr        (cfg_off_thr),
        .cfg_hold           (cfg_hold),
        .cfg_marker_timeout (cfg_marker_timeout),
        .cfg_root_timeout   (cfg_root_timeout),
        .stat_ready         (tm_stat_ready),
        .stat_free_queues   (tm_free_queues),
        .stat_live_trees    (tm_live_trees),
        .stat_cmd_ack_max   (tm_cmd_ack_max),
        .stat_stale_marker  (tm_stale_marker),
        .stat_cim_drop      (tm_cim_drop),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[4]),
        .scan_out           (tm_scan_out)
    );

    // South queue-assignment registers
    cie_south_port u_south (
        .clk            (clk_core),
        .logic_reset_n  (core_logic_reset_n),
        .slice_qa_valid (slice_qa_valid),
        .slice_qa_queue (slice_qa_queue),
        .qa_valid       (qa_valid),
        .qa_queue       (qa_queue)
    );

    // North CIM registers
    cie_north_port u_north (
        .clk           (clk_core),
        .reset_n       (core_reset_n),
        .logic_reset_n (core_logic_reset_n),
        .tm_tx_valid   (tm_tx_valid),
        .tm_tx_ready   (tm_tx_ready),
        .tm_tx_data    (tm_tx_data & CIM_FIELDS),
        .cim_tx_valid  (cim_tx_valid),
        .cim_tx_ready  (cim_tx_ready),
        .cim_tx_data   (cim_tx_data),
        .cim_rx_valid  (cim_rx_valid),
        .cim_rx_ready  (cim_rx_ready),
        .cim_rx_data   (cim_rx_data),
        .tm_rx_valid   (tm_rx_valid),
        .tm_rx_ready   (tm_rx_ready),
        .tm_rx_data    (tm_rx_data)
    );

    // East depth-sample and marker registers
    cie_east_port u_east (
        .clk           (clk_core),
        .logic_reset_n (core_logic_reset_n),
        .dep_valid     (dep_valid),
        .dep_data      (dep_data),
        .drn_valid     (drn_valid),
        .drn_data      (drn_data),
        .tm_dep_valid  (tm_dep_valid),
        .tm_dep_data   (tm_dep_data),
        .tm_drn_valid  (tm_drn_valid),
        .tm_drn_data   (tm_drn_data)
    );

    // Command and acknowledge crossbar
    cie_xbar u_xbar (
        .clk             (clk_core),
        .logic_reset_n   (core_logic_reset_n),
        .tm_cmd_valid    (tm_cmd_valid),
        .tm_cmd_dest     (tm_cmd_dest),
        .tm_cmd_data     (tm_cmd_data),
        .slice_cmd_valid (slice_cmd_valid),
        .slice_cmd_data  (slice_cmd_data),
        .slice_ack_valid (slice_ack_valid),
        .slice_ack_data  (slice_ack_data),
        .tm_ack_valid    (tm_ack_valid),
        .tm_ack_data     (tm_ack_data),
        .slice_rpt_valid (slice_rpt_valid),
        .slice_rpt_ready (slice_rpt_ready),
        .slice_rpt_data  (slice_rpt_data),
        .tm_rpt_valid    (tm_rpt_valid),
        .tm_rpt_ready    (tm_rpt_ready),
        .tm_rpt_data     (tm_rpt_data)
    );

    // Count drops and stale markers
    cie_event_counters u_counters (
        .clk           (clk_core),
        .logic_reset_n (core_logic_reset_n),
        .learn_drop    (slice_learn_drop),
        .stale_marker  (tm_stale_marker),
        .cim_drop      (tm_cim_drop),
        .learn_drops   (learn_drops),
        .stale_markers (stale_markers),
        .cim_drops     (cim_drops)
    );

    assign core_status = {cim_drops, stale_markers, learn_drops, tm_cmd_ack_max,
                          tm_live_trees, tm_free_queues, engine_ready};

    // AHB-Lite slave and registers
    cie_ahb_slave u_ahb (
        .clk           (clk_fab),
        .reset_n       (fab_reset_n),
        .logic_reset_n (fab_logic_reset_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (write_address)
    );

    cie_regs u_regs (
        .clk           (clk_fab),
        .logic_reset_n (fab_logic_reset_n),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (ahb_hwdata),
        .commit        (commit),
        .commit_busy   (commit_busy),
        .config_values (config_values),
        .status_values (fab_status)
    );

    // Configuration snapshot to the core
    cie_config_crossing #(
        .WIDTH       (232),
        .RESET_VALUE (CONFIG_RESET)
    ) u_config (
        .fab_clk            (clk_fab),
        .fab_reset_n        (fab_reset_n),
        .fab_logic_reset_n  (fab_logic_reset_n),
        .fab_config         (config_values),
        .fab_commit         (commit),
        .fab_busy           (commit_busy),
        .core_clk           (clk_core),
        .core_reset_n       (core_reset_n),
        .core_logic_reset_n (core_logic_reset_n),
        .core_config        (core_config),
        .core_valid         (config_valid)
    );

    // Status to the fabric
    cie_status_crossing #(
        .WIDTH (63)
    ) u_status (
        .core_clk           (clk_core),
        .core_reset_n       (core_reset_n),
        .core_logic_reset_n (core_logic_reset_n),
        .core_reset_done    (core_reset_done),
        .core_status        (core_status),
        .fab_clk            (clk_fab),
        .fab_reset_n        (fab_reset_n),
        .fab_logic_reset_n  (fab_logic_reset_n),
        .fab_status         (fab_status)
    );

    // Tie the scan outputs until the chains are stitched
    assign scan_out = 8'd0;

    wire unused_inputs = &{1'b0, ahb_hsize, ahb_hburst, ahb_hprot,
                           scan_in[7:5], slice_scan_out, tm_scan_out};

endmodule
