// Queue 7 drain-state check on the tree manager

module cie_tm_draining_check (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire [3:0]   ack_valid,
    input  wire [63:0]  ack_data,
    input  wire         rpt_valid,
    input  wire [57:0]  rpt_data,
    input  wire [3:0]   cim_tx_ready,
    input  wire [3:0]   cim_rx_valid,
    input  wire [255:0] cim_rx_data,
    input  wire [3:0]   dep_valid,
    input  wire [127:0] dep_data,
    input  wire [3:0]   drn_valid,
    input  wire [63:0]  drn_data,
    input  wire         cfg_cim,
    input  wire [4:0]   cfg_switch_id,
    input  wire [79:0]  cfg_on_thr,
    input  wire [79:0]  cfg_off_thr,
    input  wire [15:0]  cfg_hold,
    input  wire [15:0]  cfg_marker_timeout,
    input  wire [15:0]  cfg_root_timeout,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire         scan_in
);

    wire         cmd_valid;
    wire [3:0]   cmd_dest;
    wire [71:0]  cmd_data;
    wire         rpt_ready;
    wire [3:0]   cim_tx_valid;
    wire [255:0] cim_tx_data;
    wire [3:0]   cim_rx_ready;
    wire         stat_ready;
    wire [4:0]   stat_free_queues;
    wire [4:0]   stat_live_trees;
    wire [3:0]   stat_cmd_ack_max;
    wire         stat_stale_marker;
    wire         stat_cim_drop;
    wire         scan_out;

    cie_tm dut (
        .clk_core           (clk_core),
        .rst_core_n         (rst_core_n),
        .cmd_valid          (cmd_valid),
        .cmd_dest           (cmd_dest),
        .cmd_data           (cmd_data),
        .ack_valid          (ack_valid),
        .ack_data           (ack_data),
        .rpt_valid          (rpt_valid),
        .rpt_ready          (rpt_ready),
        .rpt_data           (rpt_data),
        .cim_tx_valid       (cim_tx_valid),
        .cim_tx_ready       (cim_tx_ready),
        .cim_tx_data        (cim_tx_data),
        .cim_rx_valid       (cim_rx_valid),
        .cim_rx_ready       (cim_rx_ready),
        .cim_rx_data        (cim_rx_data),
        .dep_valid          (dep_valid),
        .dep_data           (dep_data),
        .drn_valid          (drn_valid),
        .drn_data           (drn_data),
        .cfg_cim            (cfg_cim),
        .cfg_switch_id      (cfg_switch_id),
        .cfg_on_thr         (cfg_on_thr),
        .cfg_off_thr        (cfg_off_thr),
        .cfg_hold           (cfg_hold),
        .cfg_marker_timeout (cfg_marker_timeout),
        .cfg_root_timeout   (cfg_root_timeout),
        .stat_ready         (stat_ready),
        .stat_free_queues   (stat_free_queues),
        .stat_live_trees    (stat_live_trees),
        .stat_cmd_ack_max   (stat_cmd_ack_max),
        .stat_stale_marker  (stat_stale_marker),
        .stat_cim_drop      (stat_cim_drop),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in),
        .scan_out           (scan_out)
    );

    // Hold the reset pin low for the first two cycles, so that the
    // partition's own reset register and then its logic are reset
    reg [1:0] cycles = 2'd0;

    always @(posedge clk_core) begin
        if (cycles != 2'd3) begin
            cycles <= cycles + 2'd1;
        end
    end

    always @(*) begin
        if (cycles < 2'd2) begin
            assume (!rst_core_n);
        end
    end

    // The mutant holds draining of queue 7 at 1. It is read only through
    // draining & awaiting (marker timer and retry) and draining & any_due
    // (command request), so each must keep its value with draining at 1
    wire draining = dut.u_queues.g_queue[7].draining;
    wire awaiting = dut.u_queues.g_queue[7].awaiting;
    wire any_due = dut.u_queues.g_queue[7].any_due;

    always @(*) begin
        if (cycles >= 2'd2) begin
            assert ((draining & awaiting) == awaiting);
            assert ((draining & any_due) == any_due);
        end
    end

endmodule
