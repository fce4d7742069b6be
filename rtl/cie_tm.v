// Tree manager partition

module cie_tm (
    input  wire         clk_core,
    input  wire         rst_core_n,
    output wire         cmd_valid,
    output wire [3:0]   cmd_dest,
    output wire [71:0]  cmd_data,
    input  wire [3:0]   ack_valid,
    input  wire [63:0]  ack_data,
    input  wire         rpt_valid,
    output wire         rpt_ready,
    input  wire [57:0]  rpt_data,
    output wire [3:0]   cim_tx_valid,
    input  wire [3:0]   cim_tx_ready,
    output wire [255:0] cim_tx_data,
    input  wire [3:0]   cim_rx_valid,
    output wire [3:0]   cim_rx_ready,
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
    output wire         stat_ready,
    output wire [4:0]   stat_free_queues,
    output wire [4:0]   stat_live_trees,
    output wire [3:0]   stat_cmd_ack_max,
    output wire         stat_stale_marker,
    output wire         stat_cim_drop,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire         scan_in,
    output wire         scan_out
);

    reg         reset_n;
    reg         cim_enable;
    reg  [4:0]  switch_id;
    reg  [79:0] on_thr;
    reg  [79:0] off_thr;
    reg  [15:0] hold;
    reg  [15:0] marker_timeout;
    reg  [15:0] root_timeout;

    wire [3:0]   congested;
    wire         cim_valid;
    wire [1:0]   cim_port;
    wire [1:0]   cim_kind;
    wire [11:0]  cim_root;
    wire [7:0]   cim_set;
    wire [39:0]  cim_sig;
    wire         cim_pop;
    wire         report_valid;
    wire [1:0]   report_slice;
    wire [6:0]   report_tree;
    wire [7:0]   report_set;
    wire [39:0]  report_sig;
    wire         report_pop;
    wire [7:0]   epoch;
    wire [31:0]  queue_state;
    wire [31:0]  queue_gen;
    wire [111:0] queue_tree;
    wire [31:0]  queue_tgen;
    wire [15:0]  queue_local;
    wire [191:0] queue_name;
    wire [191:0] queue_part;
    wire [15:0]  queue_quiet;
    wire [15:0]  free_due;
    wire [15:0]  command_due;
    wire [15:0]  retry_due;
    wire [15:0]  root_due;
    wire         act_valid;
    wire [2:0]   act_kind;
    wire [3:0]   act_queue;
    wire [6:0]   act_tree;
    wire [1:0]   act_tgen;
    wire         act_local;
    wire [11:0]  act_name;
    wire [3:0]   act_mask;
    wire         act_check;
    wire [63:0]  marker_accept;
    wire [7:0]   marker_code;
    wire [63:0]  marker_return;
    wire [7:0]   marker_gen;
    wire [3:0]   check_queue;
    wire [3:0]   check_ack;
    wire [3:0]   check_clear;
    wire         table_request;
    wire         table_write;
    wire [6:0]   table_index;
    wire [63:0]  table_entry;
    wire         table_busy;
    wire         table_read_valid;
    wire [6:0]   table_read_index;
    wire [63:0]  table_read_entry;
    wire         issue_request;
    wire [3:0]   issue_dest;
    wire [71:0]  issue_data;
    wire         issue_idle;
    wire [3:0]   cim_push;
    wire [1:0]   cim_push_kind;
    wire [11:0]  cim_push_root;
    wire [7:0]   cim_push_set;
    wire [39:0]  cim_push_sig;
    wire         cim_drop;

    // Capture the reset, then spread it from this register
    always @(posedge clk_core) begin
        reset_n <= rst_core_n;
    end

    // Capture the configuration snapshot
    always @(posedge clk_core) begin
        cim_enable <= cfg_cim;
        switch_id <= cfg_switch_id;
        on_thr <= cfg_on_thr;
        off_thr <= cfg_off_thr;
        hold <= cfg_hold;
        marker_timeout <= cfg_marker_timeout;
        root_timeout <= cfg_root_timeout;
    end

    cie_tm_detect u_detect (
        .clk_core    (clk_core),
        .rst_core_n  (reset_n),
        .dep_valid   (dep_valid),
        .dep_data    (dep_data),
        .cfg_on_thr  (on_thr),
        .cfg_off_thr (off_thr),
        .cfg_hold    (hold),
        .congested   (congested)
    );

    cie_tm_cim_rx u_cim_rx (
        .clk_core     (clk_core),
        .rst_core_n   (reset_n),
        .cim_rx_valid (cim_rx_valid),
        .cim_rx_ready (cim_rx_ready),
        .cim_rx_data  (cim_rx_data),
        .head_pop     (cim_pop),
        .head_valid   (cim_valid),
        .head_port    (cim_port),
        .head_kind    (cim_kind),
        .head_root    (cim_root),
        .head_set     (cim_set),
        .head_sig     (cim_sig)
    );

    cie_tm_report u_report (
        .clk_core   (clk_core),
        .rst_core_n (reset_n),
        .rpt_valid  (rpt_valid),
        .rpt_ready  (rpt_ready),
        .rpt_data   (rpt_data),
        .head_pop   (report_pop),
        .head_valid (report_valid),
        .head_slice (report_slice),
        .head_tree  (report_tree),
        .head_set   (report_set),
        .head_sig   (report_sig),
        .epoch      (epoch)
    );

    cie_tm_control u_control (
        .clk_core         (clk_core),
        .rst_core_n       (reset_n),
        .cfg_cim          (cim_enable),
        .cfg_switch_id    (switch_id),
        .congested        (congested),
        .cim_valid        (cim_valid),
        .cim_port         (cim_port),
        .cim_kind         (cim_kind),
        .cim_root         (cim_root),
        .cim_set          (cim_set),
        .cim_sig          (cim_sig),
        .cim_pop          (cim_pop),
        .report_valid     (report_valid),
        .report_slice     (report_slice),
        .report_tree      (report_tree),
        .report_set       (report_set),
        .report_sig       (report_sig),
        .report_pop       (report_pop),
        .epoch            (epoch),
        .queue_state      (queue_state),
        .queue_gen        (queue_gen),
        .queue_tree       (queue_tree),
        .queue_tgen       (queue_tgen),
        .queue_local      (queue_local),
        .queue_name       (queue_name),
        .queue_part       (queue_part),
        .queue_quiet      (queue_quiet),
        .free_due         (free_due),
        .command_due      (command_due),
        .retry_due        (retry_due),
        .root_due         (root_due),
        .act_valid        (act_valid),
        .act_kind         (act_kind),
        .act_queue        (act_queue),
        .act_tree         (act_tree),
        .act_tgen         (act_tgen),
        .act_local        (act_local),
        .act_name         (act_name),
        .act_mask         (act_mask),
        .act_check        (act_check),
        .table_request    (table_request),
        .table_write      (table_write),
        .table_index      (table_index),
        .table_entry      (table_entry),
        .table_busy       (table_busy),
        .table_read_valid (table_read_valid),
        .table_read_index (table_read_index),
        .table_read_entry (table_read_entry),
        .issue_request    (issue_request),
        .issue_dest       (issue_dest),
        .issue_data       (issue_data),
        .issue_idle       (issue_idle),
        .cim_push         (cim_push),
        .cim_push_kind    (cim_push_kind),
        .cim_push_root    (cim_push_root),
        .cim_push_set     (cim_push_set),
        .cim_push_sig     (cim_push_sig),
        .cim_drop         (cim_drop)
    );

    cie_tm_queues u_queues (
        .clk_core           (clk_core),
        .rst_core_n         (reset_n),
        .cfg_marker_timeout (marker_timeout),
        .cfg_root_timeout   (root_timeout),
        .act_valid          (act_valid),
        .act_kind           (act_kind),
        .act_queue          (act_queue),
        .act_tree           (act_tree),
        .act_tgen           (act_tgen),
        .act_local          (act_local),
        .act_name           (act_name),
        .act_mask           (act_mask),
        .act_check          (act_check),
        .marker_accept      (marker_accept),
        .marker_code        (marker_code),
        .marker_return      (marker_return),
        .marker_gen         (marker_gen),
        .check_queue        (check_queue),
        .check_ack          (check_ack),
        .check_clear        (check_clear),
        .queue_state        (queue_state),
        .queue_gen          (queue_gen),
        .queue_tree         (queue_tree),
        .queue_tgen         (queue_tgen),
        .queue_local        (queue_local),
        .queue_name         (queue_name),
        .queue_part         (queue_part),
        .queue_quiet        (queue_quiet),
        .free_due           (free_due),
        .command_due        (command_due),
        .retry_due          (retry_due),
        .root_due           (root_due),
        .stat_ready         (stat_ready),
        .stat_free_queues   (stat_free_queues),
        .stat_live_trees    (stat_live_trees)
    );

    cie_tm_drain u_drain (
        .clk_core          (clk_core),
        .rst_core_n        (reset_n),
        .drn_valid         (drn_valid),
        .drn_data          (drn_data),
        .queue_state       (queue_state),
        .queue_gen         (queue_gen),
        .queue_part        (queue_part),
        .retry_valid       (act_valid & (act_kind == 3'd6)),
        .retry_queue       (act_queue),
        .marker_accept     (marker_accept),
        .marker_code       (marker_code),
        .marker_return     (marker_return),
        .marker_gen        (marker_gen),
        .stat_stale_marker (stat_stale_marker)
    );

    cie_tm_table u_table (
        .clk_core      (clk_core),
        .rst_core_n    (reset_n),
        .request       (table_request),
        .request_write (table_write),
        .request_index (table_index),
        .request_entry (table_entry),
        .busy          (table_busy),
        .read_valid    (table_read_valid),
        .read_index    (table_read_index),
        .read_entry    (table_read_entry)
    );

    cie_tm_issue u_issue (
        .clk_core         (clk_core),
        .rst_core_n       (reset_n),
        .request          (issue_request),
        .request_dest     (issue_dest),
        .request_data     (issue_data),
        .request_queue    (act_queue),
        .idle             (issue_idle),
        .cmd_valid        (cmd_valid),
        .cmd_dest         (cmd_dest),
        .cmd_data         (cmd_data),
        .ack_valid        (ack_valid),
        .ack_data         (ack_data),
        .check_queue      (check_queue),
        .check_ack        (check_ack),
        .check_clear      (check_clear),
        .stat_cmd_ack_max (stat_cmd_ack_max)
    );

    cie_tm_cim_tx u_cim_tx (
        .clk_core      (clk_core),
        .rst_core_n    (reset_n),
        .push          (cim_push),
        .push_kind     (cim_push_kind),
        .push_root     (cim_push_root),
        .push_set      (cim_push_set),
        .push_sig      (cim_push_sig),
        .receive_drop  (cim_drop),
        .cim_tx_valid  (cim_tx_valid),
        .cim_tx_ready  (cim_tx_ready),
        .cim_tx_data   (cim_tx_data),
        .stat_cim_drop (stat_cim_drop)
    );

    assign scan_out = 1'b0;

endmodule
