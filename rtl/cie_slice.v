// Port slice
module cie_slice #(
  parameter PUB_DEPTH = 17
) (
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire [1:0]   port_id,

  // west edge
  input  wire [1:0]   desc_valid,
  output wire [1:0]   desc_ready,
  input  wire [255:0] desc_data,

  // south edge
  output wire [1:0]   qa_valid,
  output wire [31:0]  qa_queue,

  // north edge
  input  wire         cmd_valid,
  input  wire [71:0]  cmd_data,
  output wire         ack_valid,
  output wire [15:0]  ack_data,
  output wire         rpt_valid,
  input  wire         rpt_ready,
  output wire [55:0]  rpt_data,
  input  wire         cfg_learn,
  input  wire         cfg_scrub,
  input  wire [15:0]  cfg_scrub_gap,
  output wire         stat_learn_drop,
  output wire         stat_ready,

  // scan, stitched by the flow
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire         scan_in,
  output wire         scan_out
);

  localparam [1:0] KIND_NONE    = 2'd0;
  localparam [1:0] KIND_DESC    = 2'd1;
  localparam [1:0] KIND_INSTALL = 2'd2;
  localparam [1:0] KIND_SCRUB   = 2'd3;

  // Capture descriptors and configuration at the pins
  reg  [1:0]   in_valid;
  reg  [108:0] in_lane0;
  reg  [108:0] in_lane1;
  reg  [1:0]   port_q;
  reg          learn_enable;
  reg          scrub_enable;
  reg  [15:0]  scrub_gap;
  wire [1:0]   desc_ready_q;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      in_valid <= 2'b00;
    end
    else begin
      in_valid <= desc_valid & desc_ready_q;
    end
  end

  always @(posedge clk_core) begin
    in_lane0 <= desc_data[108:0];
    in_lane1 <= desc_data[236:128];
    port_q <= port_id;
    learn_enable <= cfg_learn;
    scrub_enable <= cfg_scrub;
    scrub_gap <= cfg_scrub_gap;
  end

  // Hash both lanes
  wire [7:0]  hash_set0;
  wire [39:0] hash_sig0;
  wire [7:0]  hash_set1;
  wire [39:0] hash_sig1;

  cie_slice_hash hash0 (
    .tuple (in_lane0[103:0]),
    .set   (hash_set0),
    .sig   (hash_sig0)
  );

  cie_slice_hash hash1 (
    .tuple (in_lane1[103:0]),
    .set   (hash_set1),
    .sig   (hash_sig1)
  );

  // Put an install or scrub lookup on lane 0 in its slot
  wire        use_install;
  wire        use_write;
  wire        use_scrub;
  wire [7:0]  install_set;
  wire [39:0] install_sig;
  wire [1:0]  install_egress;
  wire [7:0]  scrub_set;
  wire [1:0]  kind0;
  wire [1:0]  kind1;
  wire [7:0]  set0;
  wire [39:0] sig0;
  wire [1:0]  egress0;

  assign kind0 = in_valid[0] ? KIND_DESC : (use_install ? KIND_INSTALL : (use_scrub ? KIND_SCRUB : KIND_NONE));
  assign kind1 = in_valid[1] ? KIND_DESC : KIND_NONE;
  assign set0 = use_install ? install_set : (use_scrub ? scrub_set : hash_set0);
  assign sig0 = use_install ? install_sig : hash_sig0;
  assign egress0 = use_install ? install_egress : in_lane0[105:104];

  // Search the buffer and read the table
  wire [58:0] copy_lane0_way0;
  wire [58:0] copy_lane0_way1;
  wire [58:0] copy_lane1_way0;
  wire [58:0] copy_lane1_way1;
  wire [3:0]  found;
  wire        push_a;
  wire [7:0]  push_a_set;
  wire        push_a_way;
  wire [58:0] push_a_entry;
  wire        push_b;
  wire [7:0]  push_b_set;
  wire        push_b_way;
  wire [58:0] push_b_entry;
  wire [7:0]  head_set;
  wire        head_way;
  wire [58:0] head_entry;
  wire        buffer_busy;
  wire        buffer_settled;
  wire        buffer_not_full;
  wire        room_one;
  wire        room_two;

  cie_slice_pub #(
    .DEPTH (PUB_DEPTH)
  ) pub (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .search_set0     (set0),
    .search_set1     (hash_set1),
    .copy_lane0_way0 (copy_lane0_way0),
    .copy_lane0_way1 (copy_lane0_way1),
    .copy_lane1_way0 (copy_lane1_way0),
    .copy_lane1_way1 (copy_lane1_way1),
    .found           (found),
    .push_a          (push_a),
    .push_a_set      (push_a_set),
    .push_a_way      (push_a_way),
    .push_a_entry    (push_a_entry),
    .push_b          (push_b),
    .push_b_set      (push_b_set),
    .push_b_way      (push_b_way),
    .push_b_entry    (push_b_entry),
    .pop             (use_write),
    .head_set        (head_set),
    .head_way        (head_way),
    .head_entry      (head_entry),
    .busy            (buffer_busy),
    .settled         (buffer_settled),
    .not_full        (buffer_not_full),
    .room_one        (room_one),
    .room_two        (room_two)
  );

  wire        clearing;
  wire [7:0]  clear_set;
  wire [58:0] word_lane0_way0;
  wire [58:0] word_lane0_way1;
  wire [58:0] word_lane1_way0;
  wire [58:0] word_lane1_way1;

  cie_slice_table flow_table (
    .clk             (clk_core),
    .clearing        (clearing),
    .clear_set       (clear_set),
    .write           (use_write),
    .write_set       (head_set),
    .write_way       (head_way),
    .write_entry     (head_entry),
    .lookup          ({in_valid[1], kind0 != KIND_NONE}),
    .lookup_set0     (set0),
    .lookup_set1     (hash_set1),
    .word_lane0_way0 (word_lane0_way0),
    .word_lane0_way1 (word_lane0_way1),
    .word_lane1_way0 (word_lane1_way0),
    .word_lane1_way1 (word_lane1_way1)
  );

  // Compare both lanes and read the tree state of every way
  wire [27:0] read_tree;
  wire [7:0]  read_state;
  wire [7:0]  read_gen;
  wire        changed;
  wire [6:0]  changed_tree;
  wire [1:0]  changed_state;
  wire        changed_gen_valid;
  wire [1:0]  changed_gen;
  wire [3:0]  tree_state0;
  wire [3:0]  tree_gen0;
  wire [3:0]  tree_state1;
  wire [3:0]  tree_gen1;
  wire [1:0]  hit_kind0;
  wire [7:0]  hit_set0;
  wire [39:0] hit_sig0;
  wire [1:0]  hit_egress0;
  wire [2:0]  hit_tc0;
  wire [58:0] hit_entry00;
  wire [58:0] hit_entry01;
  wire [1:0]  hit_candidate0;
  wire [1:0]  hit_kind1;
  wire [7:0]  hit_set1;
  wire [39:0] hit_sig1;
  wire [1:0]  hit_egress1;
  wire [2:0]  hit_tc1;
  wire [58:0] hit_entry10;
  wire [58:0] hit_entry11;
  wire [1:0]  hit_candidate1;

  cie_slice_lookup lookup0 (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .kind              (kind0),
    .set               (set0),
    .sig               (sig0),
    .egress            (egress0),
    .tc                (in_lane0[108:106]),
    .copy0             (copy_lane0_way0),
    .copy1             (copy_lane0_way1),
    .found             (found[1:0]),
    .word0             (word_lane0_way0),
    .word1             (word_lane0_way1),
    .hit_kind          (hit_kind0),
    .hit_set           (hit_set0),
    .hit_sig           (hit_sig0),
    .hit_egress        (hit_egress0),
    .hit_tc            (hit_tc0),
    .hit_entry0        (hit_entry00),
    .hit_entry1        (hit_entry01),
    .hit_candidate     (hit_candidate0),
    .read_tree         (read_tree[13:0]),
    .read_state        (read_state[3:0]),
    .read_gen          (read_gen[3:0]),
    .changed           (changed),
    .changed_tree      (changed_tree),
    .changed_state     (changed_state),
    .changed_gen_valid (changed_gen_valid),
    .changed_gen       (changed_gen),
    .tree_state        (tree_state0),
    .tree_gen          (tree_gen0)
  );

  cie_slice_lookup lookup1 (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .kind              (kind1),
    .set               (hash_set1),
    .sig               (hash_sig1),
    .egress            (in_lane1[105:104]),
    .tc                (in_lane1[108:106]),
    .copy0             (copy_lane1_way0),
    .copy1             (copy_lane1_way1),
    .found             (found[3:2]),
    .word0             (word_lane1_way0),
    .word1             (word_lane1_way1),
    .hit_kind          (hit_kind1),
    .hit_set           (hit_set1),
    .hit_sig           (hit_sig1),
    .hit_egress        (hit_egress1),
    .hit_tc            (hit_tc1),
    .hit_entry0        (hit_entry10),
    .hit_entry1        (hit_entry11),
    .hit_candidate     (hit_candidate1),
    .read_tree         (read_tree[27:14]),
    .read_state        (read_state[7:4]),
    .read_gen          (read_gen[7:4]),
    .changed           (changed),
    .changed_tree      (changed_tree),
    .changed_state     (changed_state),
    .changed_gen_valid (changed_gen_valid),
    .changed_gen       (changed_gen),
    .tree_state        (tree_state1),
    .tree_gen          (tree_gen1)
  );

  // Tree state
  wire        activate;
  wire        drain;
  wire        check;
  wire        command_learn;
  wire [6:0]  command_tree;
  wire [1:0]  command_tgen;
  wire [1:0]  command_egress;
  wire [1:0]  command_iq;
  wire [1:0]  command_qgen;
  wire        assigned;
  wire [1:0]  mark0;
  wire [1:0]  mark1;
  wire [3:0]  learn_valid;
  wire [27:0] learn_tree;
  wire [7:0]  learn_gen;
  wire [7:0]  learn_iq;
  wire [7:0]  learn_qgen;

  // Final marker leaving this cycle
  wire [6:0] marker_tree;
  wire       marker_final_gone;

  cie_slice_trees trees (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .activate          (activate),
    .drain             (drain),
    .check             (check),
    .learn             (command_learn),
    .tree              (command_tree),
    .tgen              (command_tgen),
    .egress            (command_egress),
    .iq                (command_iq),
    .qgen              (command_qgen),
    .assigned          (assigned),
    .final_gone        (marker_final_gone),
    .final_tree        (marker_tree),
    .mark              ({mark1, mark0}),
    .mark_tree         ({hit_entry11[17:11], hit_entry10[17:11], hit_entry01[17:11], hit_entry00[17:11]}),
    .read_tree         (read_tree),
    .read_state        (read_state),
    .read_gen          (read_gen),
    .changed           (changed),
    .changed_tree      (changed_tree),
    .changed_state     (changed_state),
    .changed_gen_valid (changed_gen_valid),
    .changed_gen       (changed_gen),
    .learn_valid       (learn_valid),
    .learn_tree        (learn_tree),
    .learn_gen         (learn_gen),
    .learn_iq          (learn_iq),
    .learn_qgen        (learn_qgen)
  );

  // Decide both lanes. Lane 1 avoids the way of a lane-0 learn into its set.
  wire [6:0]  install_tree;
  wire [1:0]  install_tgen;
  wire [1:0]  install_iq;
  wire [1:0]  install_qgen;
  wire        assign_valid0;
  wire [15:0] assign_queue0;
  wire        learn_try0;
  wire        write0;
  wire        write_learn0;
  wire        write_way0;
  wire [58:0] write_entry0;
  wire        assign_valid1;
  wire [15:0] assign_queue1;
  wire        learn_try1;
  wire        write1;
  wire        write_learn1;
  wire        write_way1;
  wire [58:0] write_entry1;

  cie_slice_decide decide0 (
    .kind         (hit_kind0),
    .sig          (hit_sig0),
    .egress       (hit_egress0),
    .tc           (hit_tc0),
    .entry0       (hit_entry00),
    .entry1       (hit_entry01),
    .candidate    (hit_candidate0),
    .tree_state   (tree_state0),
    .tree_gen     (tree_gen0),
    .learn_enable (learn_enable),
    .learn_valid  (learn_valid),
    .learn_tree   (learn_tree),
    .learn_gen    (learn_gen),
    .learn_iq     (learn_iq),
    .learn_qgen   (learn_qgen),
    .avoid        (1'b0),
    .avoid_way    (1'b0),
    .assign_valid (assign_valid0),
    .assign_queue (assign_queue0),
    .mark         (mark0),
    .learn_try    (learn_try0),
    .write        (write0),
    .write_learn  (write_learn0),
    .write_way    (write_way0),
    .write_entry  (write_entry0)
  );

  cie_slice_decide decide1 (
    .kind         (hit_kind1),
    .sig          (hit_sig1),
    .egress       (hit_egress1),
    .tc           (hit_tc1),
    .entry0       (hit_entry10),
    .entry1       (hit_entry11),
    .candidate    (hit_candidate1),
    .tree_state   (tree_state1),
    .tree_gen     (tree_gen1),
    .learn_enable (learn_enable),
    .learn_valid  (learn_valid),
    .learn_tree   (learn_tree),
    .learn_gen    (learn_gen),
    .learn_iq     (learn_iq),
    .learn_qgen   (learn_qgen),
    .avoid        (write_learn0 & (hit_set0 == hit_set1)),
    .avoid_way    (write_way0),
    .assign_valid (assign_valid1),
    .assign_queue (assign_queue1),
    .mark         (mark1),
    .learn_try    (learn_try1),
    .write        (write1),
    .write_learn  (write_learn1),
    .write_way    (write_way1),
    .write_entry  (write_entry1)
  );

  // Decide installs and scrubs carried on lane 0
  wire [1:0]  scrub_done;
  wire        install_write;
  wire        install_way;
  wire [58:0] install_entry;
  wire [1:0]  install_status;
  wire [1:0]  scrub_write;
  wire [58:0] scrub_entry0;
  wire [58:0] scrub_entry1;

  cie_slice_maintain maintain (
    .kind           (hit_kind0),
    .sig            (hit_sig0),
    .egress         (hit_egress0),
    .entry0         (hit_entry00),
    .entry1         (hit_entry01),
    .candidate      (hit_candidate0),
    .tree_state     (tree_state0),
    .tree_gen       (tree_gen0),
    .install_tree   (install_tree),
    .install_tgen   (install_tgen),
    .install_iq     (install_iq),
    .install_qgen   (install_qgen),
    .scrub_done     (scrub_done),
    .install_write  (install_write),
    .install_way    (install_way),
    .install_entry  (install_entry),
    .install_status (install_status),
    .scrub_write    (scrub_write),
    .scrub_entry0   (scrub_entry0),
    .scrub_entry1   (scrub_entry1)
  );

  // Check and admit the writes
  wire [1:0]  learn_drop;
  wire        report;
  wire [54:0] report_data;
  wire        install_done;
  wire        install_retry;
  wire [1:0]  install_result;
  wire        scrub_result;
  wire        scrub_advance;
  wire [1:0]  scrub_accepted;

  cie_slice_update update (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .kind0          (hit_kind0),
    .set0           (hit_set0),
    .learn_try0     (learn_try0),
    .write0         (write0),
    .write_learn0   (write_learn0),
    .write_way0     (write_way0),
    .write_entry0   (write_entry0),
    .install_write  (install_write),
    .install_way    (install_way),
    .install_entry  (install_entry),
    .install_status (install_status),
    .scrub_write    (scrub_write),
    .scrub_entry0   (scrub_entry0),
    .scrub_entry1   (scrub_entry1),
    .set1           (hit_set1),
    .learn_try1     (learn_try1),
    .write1         (write1),
    .write_learn1   (write_learn1),
    .write_way1     (write_way1),
    .write_entry1   (write_entry1),
    .room_one       (room_one),
    .room_two       (room_two),
    .push_a         (push_a),
    .push_a_set     (push_a_set),
    .push_a_way     (push_a_way),
    .push_a_entry   (push_a_entry),
    .push_b         (push_b),
    .push_b_set     (push_b_set),
    .push_b_way     (push_b_way),
    .push_b_entry   (push_b_entry),
    .learn_drop     (learn_drop),
    .report         (report),
    .report_data    (report_data),
    .install_done   (install_done),
    .install_retry  (install_retry),
    .install_result (install_result),
    .scrub_result   (scrub_result),
    .scrub_advance  (scrub_advance),
    .scrub_accepted (scrub_accepted)
  );

  // Commands and markers
  wire       install_wait;
  wire       marker_wait;
  wire [7:0] marker;
  wire       marker_pop;
  wire       marker_go;

  cie_slice_commands commands (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .activate       (activate),
    .drain          (drain),
    .check          (check),
    .learn          (command_learn),
    .tree           (command_tree),
    .tgen           (command_tgen),
    .egress         (command_egress),
    .iq             (command_iq),
    .qgen           (command_qgen),
    .assigned       (assigned),
    .install_wait   (install_wait),
    .install_set    (install_set),
    .install_sig    (install_sig),
    .install_tree   (install_tree),
    .install_tgen   (install_tgen),
    .install_egress (install_egress),
    .install_iq     (install_iq),
    .install_qgen   (install_qgen),
    .install_issue  (use_install),
    .install_done   (install_done),
    .install_retry  (install_retry),
    .install_status (install_result),
    .marker_wait    (marker_wait),
    .marker         (marker),
    .marker_tree    (marker_tree),
    .marker_pop     (marker_pop),
    .ack_valid      (ack_valid),
    .ack_data       (ack_data)
  );

  // Slots and scrubber
  wire scrub_request;
  wire scrub_due_next;
  wire pass_wait;
  wire pass_done;

  cie_slice_slots slots (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .buffer_busy    (buffer_busy),
    .buffer_settled (buffer_settled),
    .install_wait   (install_wait & buffer_not_full),
    .scrub_request  (scrub_request),
    .scrub_due_next (scrub_due_next),
    .marker_wait    (marker_wait),
    .desc_ready     (desc_ready_q),
    .use_install    (use_install),
    .use_write      (use_write),
    .use_scrub      (use_scrub),
    .clearing       (clearing),
    .clear_set      (clear_set),
    .ready          (stat_ready)
  );

  cie_slice_scrub scrub (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .enable    (scrub_enable),
    .gap       (scrub_gap),
    .issue     (use_scrub),
    .result    (scrub_result),
    .advance   (scrub_advance),
    .accepted  (scrub_accepted),
    .pass_wait (pass_wait),
    .request   (scrub_request),
    .due_next  (scrub_due_next),
    .set       (scrub_set),
    .done      (scrub_done),
    .pass_done (pass_done)
  );

  cie_slice_reports reports (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .push       (report),
    .push_data  (report_data),
    .pass_done  (pass_done),
    .pass_wait  (pass_wait),
    .drop       (learn_drop),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_ready  (rpt_ready),
    .learn_drop (stat_learn_drop)
  );

  // Register the queue assignments. A waiting marker fills an empty lane 1.
  reg [1:0]  qa_valid_q;
  reg [31:0] qa_queue_q;

  // A final marker frees its tree as it leaves, so that later decisions
  // give the normal queue. It waits while a tree-state command changes a
  // tree, because lookups forward one change per cycle.
  assign marker_go = marker_wait & ~(marker[6] & ~marker[7] & (activate | drain | check));
  assign marker_pop = ~assign_valid1 & marker_go;
  assign marker_final_gone = marker_pop & marker[6] & ~marker[7];

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      qa_valid_q <= 2'b00;
    end
    else begin
      qa_valid_q <= {assign_valid1 | marker_go, assign_valid0};
    end
  end

  always @(posedge clk_core) begin
    qa_queue_q[15:0] <= assign_valid0 ? assign_queue0 : 16'd0;
    if (assign_valid1) begin
      qa_queue_q[31:16] <= assign_queue1;
    end
    else if (marker_go) begin
      qa_queue_q[31:16] <= {1'b1, marker[7], marker[5:0], port_q, marker[6], 5'd0};
    end
    else begin
      qa_queue_q[31:16] <= 16'd0;
    end
  end

  assign desc_ready = desc_ready_q;
  assign qa_valid = qa_valid_q;
  assign qa_queue = qa_queue_q;
  assign scan_out = 1'b0;

endmodule
