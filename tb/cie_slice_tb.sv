// Port slice testbench
`timescale 1ns/1ps
module cie_slice_tb;

  // Clock and reset
  real period_ns;
  reg  clk;
  reg  rst_n;

  initial begin
    period_ns = 1.176;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.3f ns", period_ns);
    end
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Design under test
  localparam [1:0] PORT = 2'd2;

  reg  [1:0]   desc_valid;
  wire [1:0]   desc_ready;
  reg  [255:0] desc_data;
  wire [1:0]   qa_valid;
  wire [31:0]  qa_queue;
  reg          cmd_valid;
  reg  [71:0]  cmd_data;
  wire         ack_valid;
  wire [15:0]  ack_data;
  wire         rpt_valid;
  reg          rpt_ready;
  wire [55:0]  rpt_data;
  reg          cfg_learn;
  reg          cfg_scrub;
  reg  [15:0]  cfg_scrub_gap;
  wire         stat_learn_drop;
  wire         stat_ready;
  wire         scan_out;

  cie_slice dut (
    .clk_core        (clk),
    .rst_core_n      (rst_n),
    .port_id         (PORT),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .qa_valid        (qa_valid),
    .qa_queue        (qa_queue),
    .cmd_valid       (cmd_valid),
    .cmd_data        (cmd_data),
    .ack_valid       (ack_valid),
    .ack_data        (ack_data),
    .rpt_valid       (rpt_valid),
    .rpt_ready       (rpt_ready),
    .rpt_data        (rpt_data),
    .cfg_learn       (cfg_learn),
    .cfg_scrub       (cfg_scrub),
    .cfg_scrub_gap   (cfg_scrub_gap),
    .stat_learn_drop (stat_learn_drop),
    .stat_ready      (stat_ready),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (1'b0),
    .scan_out        (scan_out)
  );

  // Command codes and queue kinds
  localparam [2:0] OP_ACTIVATE = 3'd1;
  localparam [2:0] OP_DRAIN    = 3'd2;
  localparam [2:0] OP_CHECK    = 3'd3;
  localparam [2:0] OP_INSTALL  = 3'd4;
  localparam [2:0] OP_PURGE    = 3'd5;

  integer errors;
  integer cyc;
  reg     random_mode;
  integer in_reset;
  integer ready_cycle;

  task automatic fail(input [8*96-1:0] text);
    begin
      errors = errors + 1;
      $display("ERROR cycle %0d: %0s", cyc, text);
    end
  endtask

  // Flow hash of the specification
  function automatic [47:0] flow_hash(input [103:0] tuple);
    reg [47:0] a;
    reg [47:0] b;
    reg [47:0] c;
    begin
      a = tuple[47:0];
      b = tuple[95:48];
      c = {40'd0, tuple[103:96]};
      flow_hash = a ^ ((b << 19) | (b >> 29)) ^ ((c << 11) | (c >> 37));
    end
  endfunction

  function automatic [15:0] normal_queue(input [1:0] egress, input [2:0] tc);
    normal_queue = {2'd0, egress, tc, 9'd0};
  endfunction

  function automatic [15:0] isolation_queue(input [1:0] egress, input [1:0] iq, input [1:0] qgen);
    isolation_queue = {2'd1, egress, iq, qgen, 8'd0};
  endfunction

  function automatic [103:0] random_tuple();
    random_tuple = {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Descriptor records
  localparam RECORDS = 65536;

  reg [103:0] d_tuple  [0:RECORDS-1];
  reg [1:0]   d_egress [0:RECORDS-1];
  reg [2:0]   d_tc     [0:RECORDS-1];
  integer     d_flow   [0:RECORDS-1];
  reg [15:0]  d_result [0:RECORDS-1];
  reg         d_done   [0:RECORDS-1];
  integer     d_accept [0:RECORDS-1];
  integer     next_id;

  // Lane queues of the driver
  integer lane_fifo [0:1][0:255];
  integer lane_head [0:1];
  integer lane_tail [0:1];

  // Results expected four cycles after acceptance
  integer expect_id    [0:1][0:7];
  reg     expect_valid [0:1][0:7];

  // Observed events
  integer accepted [0:1];
  integer markers;
  reg [15:0] marker_word [0:4095];
  integer    marker_cycle [0:4095];
  integer reports;
  reg [55:0] report_word [0:4095];
  integer    report_cycle [0:4095];
  integer passes;
  integer drops;
  integer acks;
  reg [15:0] last_ack;
  reg [15:0] ack_log [0:255];
  integer    last_ack_cycle;
  integer    command_cycle;
  integer    last_slot;
  integer    slots;

  // Queue a descriptor on a lane
  task automatic push_desc(input integer lane, input [103:0] tuple, input [1:0] egress,
                           input [2:0] tc, input integer flow, output integer id);
    begin
      id = next_id;
      next_id = (next_id + 1) % RECORDS;
      d_tuple[id] = tuple;
      d_egress[id] = egress;
      d_tc[id] = tc;
      d_flow[id] = flow;
      d_done[id] = 1'b0;
      lane_fifo[lane][lane_tail[lane]] = id;
      lane_tail[lane] = (lane_tail[lane] + 1) % 256;
    end
  endtask

  task automatic wait_id(input integer id);
    integer guard;
    begin
      guard = 0;
      while (!d_done[id] && guard < 2000) begin
        @(negedge clk);
        guard = guard + 1;
      end
      if (!d_done[id]) begin
        fail("descriptor never answered");
      end
    end
  endtask

  task automatic lookup(input integer lane, input [103:0] tuple, input [1:0] egress,
                        input [2:0] tc, output [15:0] queue);
    integer id;
    begin
      push_desc(lane, tuple, egress, tc, -1, id);
      wait_id(id);
      queue = d_result[id];
    end
  endtask

  task automatic idle(input integer cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Send one command and wait for its acknowledgment
  task automatic command(input [2:0] op, input learn, input [6:0] tree, input [1:0] tgen,
                         input [1:0] egress, input [1:0] iq, input [1:0] qgen,
                         input [103:0] tuple, output [2:0] status);
    integer prior;
    integer guard;
    reg [47:0] hash;
    begin
      hash = flow_hash(tuple);
      @(negedge clk);
      prior = acks;
      cmd_valid = 1'b1;
      cmd_data = {op, learn, tree, tgen, egress, iq, qgen, 5'd0, hash[7:0], hash[47:8]};
      @(negedge clk);
      cmd_valid = 1'b0;
      cmd_data = 72'd0;
      guard = 0;
      while (acks == prior && guard < 1000) begin
        @(negedge clk);
        guard = guard + 1;
      end
      status = last_ack[5:3];
      if (acks == prior) begin
        fail("command never acknowledged");
      end
      else if (last_ack[15:13] != op || last_ack[12:6] != tree || last_ack[2:0] != 3'd0) begin
        fail("acknowledgment fields");
      end
      else if (op != OP_INSTALL && last_ack_cycle != command_cycle + 2) begin
        fail("tree-state acknowledgment not in the cycle after capture");
      end
    end
  endtask

  task automatic activate(input [6:0] tree, input [1:0] tgen, input learn, input [1:0] egress,
                          input [1:0] iq, input [1:0] qgen);
    reg [2:0] status;
    begin
      command(OP_ACTIVATE, learn, tree, tgen, egress, iq, qgen, 104'd0, status);
    end
  endtask

  task automatic tree_op(input [2:0] op, input [6:0] tree, input [1:0] egress, input [1:0] iq,
                         input [1:0] qgen, output [2:0] status);
    command(op, 1'b0, tree, 2'd0, egress, iq, qgen, 104'd0, status);
  endtask

  task automatic install(input [6:0] tree, input [1:0] tgen, input [1:0] egress, input [1:0] iq,
                         input [1:0] qgen, input [103:0] tuple, output [2:0] status);
    command(OP_INSTALL, 1'b0, tree, tgen, egress, iq, qgen, tuple, status);
  endtask

  // Draw a tuple whose set is the given one
  task automatic tuple_in_set(input [7:0] set, output [103:0] tuple);
    reg [47:0] hash;
    begin
      tuple = random_tuple();
      hash = flow_hash(tuple);
      while (hash[7:0] != set) begin
        tuple = random_tuple();
        hash = flow_hash(tuple);
      end
    end
  endtask

  task automatic expect_queue(input [15:0] got, input [15:0] want, input [8*64-1:0] what);
    begin
      if (got !== want) begin
        errors = errors + 1;
        $display("ERROR cycle %0d: %0s: queue %h, expected %h", cyc, what, got, want);
      end
    end
  endtask

  // Reset and wait for the table clear
  task automatic reset_slice(input integer length);
    integer start;
    integer guard;
    begin
      @(negedge clk);
      rst_n = 1'b0;
      in_reset = 1;
      repeat (length) @(negedge clk);
      lane_head[0] = lane_tail[0];
      lane_head[1] = lane_tail[1];
      rst_n = 1'b1;
      start = cyc;
      guard = 0;
      while (!(desc_ready[0] && stat_ready) && guard < 600) begin
        @(negedge clk);
        guard = guard + 1;
      end
      if (guard < 256 || guard > 260) begin
        errors = errors + 1;
        $display("ERROR cycle %0d: ready %0d cycles after reset, expected 256 to 260", cyc, guard);
      end
      else begin
        $display("cycle %0d: table clear done, ready after %0d cycles", cyc, guard);
      end
    end
  endtask

  // Monitor the outputs at every rising edge
  integer l;
  integer result_id [0:1];
  integer reset_cycles;
  integer slot_index;
  integer id;
  reg [15:0] word;

  always @(posedge clk) begin
    cyc = cyc + 1;
    slot_index = cyc % 8;

    // No control output may be unknown once reset has acted
    if (in_reset == 0 || !rst_n) begin
      if ((^{desc_ready, qa_valid, ack_valid, rpt_valid, stat_learn_drop, stat_ready, scan_out}) === 1'bx) begin
        fail("unknown control output");
      end
      if (qa_valid[0] && (^qa_queue[15:0]) === 1'bx) fail("unknown queue on lane 0");
      if (qa_valid[1] && (^qa_queue[31:16]) === 1'bx) fail("unknown queue on lane 1");
      if (ack_valid && (^ack_data) === 1'bx) fail("unknown acknowledgment");
      if (rpt_valid && (^rpt_data) === 1'bx) fail("unknown report");
    end
    if (desc_ready[0] !== desc_ready[1]) fail("lane ready bits differ");
    if (scan_out !== 1'b0) fail("scan_out not tied low");

    if (!rst_n) begin
      in_reset = 0;
      reset_cycles = reset_cycles + 1;
      for (l = 0; l < 2; l = l + 1) begin
        for (id = 0; id < 8; id = id + 1) begin
          expect_valid[l][id] = 1'b0;
        end
      end
      last_slot = -100;
      ready_cycle = -1;
      if (desc_ready !== 2'b00 && reset_cycles > 1) fail("ready during reset");
    end
    else begin
      reset_cycles = 0;
      // Check each lane against the descriptor accepted four cycles ago
      result_id[0] = -1;
      result_id[1] = -1;
      for (l = 0; l < 2; l = l + 1) begin
        word = l == 0 ? qa_queue[15:0] : qa_queue[31:16];
        if (expect_valid[l][slot_index]) begin
          id = expect_id[l][slot_index];
          expect_valid[l][slot_index] = 1'b0;
          if (!qa_valid[l]) begin
            fail("assignment missing four cycles after acceptance");
          end
          else begin
            d_result[id] = word;
            d_done[id] = 1'b1;
            result_id[l] = id;
            if (random_mode) random_result(id, word);
            if (word[15:14] == 2'd0) begin
              if (word !== normal_queue(d_egress[id], d_tc[id])) fail("normal queue fields");
            end
            else if (word[15:14] == 2'd1) begin
              if (word[7:0] !== 8'd0) fail("isolation queue low bits");
            end
            else begin
              fail("marker in place of an assignment");
            end
          end
        end
        else if (qa_valid[l]) begin
          if (l == 0) begin
            fail("unexpected assignment on lane 0");
          end
          else if (word[15] !== 1'b1 || word[7:6] !== PORT || word[4:0] !== 5'd0
                   || (word[14] && word[5])) begin
            fail("marker fields");
          end
          else begin
            if (random_mode) random_marker(word);
            marker_word[markers % 4096] = word;
            marker_cycle[markers % 4096] = cyc;
            markers = markers + 1;
          end
        end
        else if (l == 0 && qa_queue[15:0] !== 16'd0) begin
          fail("queue bits without valid");
        end
      end

      // Both lanes agree on one flow in one cycle
      if (result_id[0] >= 0 && result_id[1] >= 0 && d_flow[result_id[0]] >= 0
          && d_flow[result_id[0]] == d_flow[result_id[1]]
          && (d_result[result_id[0]][15:14] !== d_result[result_id[1]][15:14]
              || (d_result[result_id[0]][15:14] == 2'd1 && d_result[result_id[0]] !== d_result[result_id[1]]))) begin
        fail("lanes disagree on one flow");
      end

      // Acknowledgments, reports and drops
      if (ack_valid) begin
        acks = acks + 1;
        last_ack = ack_data;
        ack_log[acks % 256] = ack_data;
        last_ack_cycle = cyc;
        if (random_mode) random_ack(ack_data);
      end
      if (cmd_valid) begin
        command_cycle = cyc;
      end
      if (rpt_valid && rpt_ready) begin
        if (rpt_data[55]) begin
          passes = passes + 1;
          if (rpt_data[54:0] !== 55'd0) fail("pass report fields");
        end
        else begin
          if (random_mode) random_report(rpt_data);
          report_word[reports % 4096] = rpt_data;
          report_cycle[reports % 4096] = cyc;
          reports = reports + 1;
        end
      end
      if (stat_learn_drop) begin
        drops = drops + 1;
      end

      // Slots: ready low one cycle ahead, at most one in any four cycles
      if (stat_ready && ready_cycle < 0 && desc_ready[0]) begin
        ready_cycle = cyc;
      end
      if (ready_cycle >= 0 && !desc_ready[0]) begin
        if (cyc - last_slot < 4) fail("two slots within four cycles");
        last_slot = cyc;
        slots = slots + 1;
      end
      if (!stat_ready && desc_ready[0]) fail("ready prior the table clear");

      // Accept descriptors and schedule their results
      for (l = 0; l < 2; l = l + 1) begin
        if (desc_valid[l] && desc_ready[l]) begin
          id = lane_fifo[l][lane_head[l]];
          lane_head[l] = (lane_head[l] + 1) % 256;
          d_accept[id] = cyc;
          expect_id[l][(cyc + 4) % 8] = id;
          expect_valid[l][(cyc + 4) % 8] = 1'b1;
          accepted[l] = accepted[l] + 1;
        end
      end
    end

    // Drive the head of each lane queue
    for (l = 0; l < 2; l = l + 1) begin
      if (lane_head[l] != lane_tail[l] && rst_n) begin
        id = lane_fifo[l][lane_head[l]];
        desc_valid[l] <= 1'b1;
        desc_data[128*l +: 128] <= {19'd0, d_tc[id], d_egress[id], d_tuple[id]};
      end
      else begin
        desc_valid[l] <= 1'b0;
        desc_data[128*l +: 128] <= {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // Report helpers
  function automatic integer reports_of(input [103:0] tuple);
    integer n;
    integer count;
    reg [47:0] hash;
    begin
      hash = flow_hash(tuple);
      count = 0;
      for (n = 0; n < reports && n < 4096; n = n + 1) begin
        if (report_word[n][47:0] == {hash[7:0], hash[47:8]}) begin
          count = count + 1;
        end
      end
      reports_of = count;
    end
  endfunction

  // Directed tests
  task automatic learn_flow(input [103:0] tuple, input [1:0] egress, input [15:0] queue);
    reg [15:0] got;
    begin
      lookup(0, tuple, egress, 3'd0, got);
      expect_queue(got, normal_queue(egress, 3'd0), "first packet of a new flow");
      idle(6);
      lookup(0, tuple, egress, 3'd0, got);
      expect_queue(got, queue, "learned flow");
    end
  endtask

  task automatic wait_marker(input integer prior, input [15:0] want, input [8*64-1:0] what);
    integer guard;
    begin
      guard = 0;
      while (markers == prior && guard < 100) begin
        @(negedge clk);
        guard = guard + 1;
      end
      if (markers == prior) begin
        errors = errors + 1;
        $display("ERROR cycle %0d: %0s: no marker", cyc, what);
      end
      else begin
        expect_queue(marker_word[prior % 4096], want, what);
      end
    end
  endtask

  task automatic test_learn_and_hit();
    reg [103:0] flow;
    reg [103:0] other;
    reg [15:0]  got;
    reg [47:0]  hash;
    integer     n;
    integer     misses;
    integer     prior;
    integer     ids [0:15];
    begin
      $display("cycle %0d: test learn and hit", cyc);
      activate(7'd5, 2'd1, 1'b1, 2'd2, 2'd1, 2'd3);
      flow = random_tuple();
      hash = flow_hash(flow);
      prior = reports;
      lookup(0, flow, 2'd2, 3'd4, got);
      expect_queue(got, normal_queue(2'd2, 3'd4), "miss of a new flow");
      idle(4);
      if (reports != prior + 1) fail("learned flow not reported once");
      if (report_word[prior % 4096] !== {1'b0, 7'd5, hash[7:0], hash[47:8]}) fail("report fields");
      lookup(0, flow, 2'd2, 3'd4, got);
      expect_queue(got, isolation_queue(2'd2, 2'd1, 2'd3), "hit on lane 0");
      lookup(1, flow, 2'd2, 3'd6, got);
      expect_queue(got, isolation_queue(2'd2, 2'd1, 2'd3), "hit on lane 1");

      // Egress ports without a learn register, and learning disabled
      other = random_tuple();
      lookup(0, other, 2'd1, 3'd0, got);
      expect_queue(got, normal_queue(2'd1, 3'd0), "egress without learn register");
      lookup(1, flow, 2'd1, 3'd7, got);
      expect_queue(got, normal_queue(2'd1, 3'd7), "same tuple on another egress");
      cfg_learn = 1'b0;
      idle(2);
      other = random_tuple();
      lookup(0, other, 2'd2, 3'd1, got);
      idle(6);
      lookup(0, other, 2'd2, 3'd1, got);
      expect_queue(got, normal_queue(2'd2, 3'd1), "learning disabled");
      if (reports_of(other) != 0) fail("report with learning disabled");
      cfg_learn = 1'b1;
      idle(2);

      // A burst of one new flow on both lanes is learned once
      other = random_tuple();
      prior = drops;
      for (n = 0; n < 8; n = n + 1) begin
        push_desc(0, other, 2'd2, 3'd5, -1, ids[2*n]);
        push_desc(1, other, 2'd2, 3'd5, -1, ids[2*n+1]);
      end
      misses = 0;
      for (n = 0; n < 16; n = n + 1) begin
        wait_id(ids[n]);
        if (d_result[ids[n]][15:14] == 2'd0) begin
          misses = misses + 1;
        end
        if (n >= 2 && d_result[ids[n]][15:14] == 2'd0 && d_result[ids[n-2]][15:14] == 2'd1) begin
          fail("flow missed after a hit");
        end
      end
      idle(12);
      if (reports_of(other) != 1) fail("burst not reported once");
      if (drops - prior != misses - 1) begin
        errors = errors + 1;
        $display("ERROR: burst with %0d misses gave %0d drops", misses, drops - prior);
      end
      if (misses < 2 || misses > 12) fail("burst miss count");
      $display("cycle %0d: burst of 16 had %0d misses and %0d drops", cyc, misses, drops - prior);
    end
  endtask

  task automatic test_way_choice();
    reg [103:0] a;
    reg [103:0] b;
    reg [103:0] c;
    reg [103:0] d;
    reg [103:0] e;
    reg [15:0]  got;
    reg [2:0]   status;
    integer     prior;
    begin
      $display("cycle %0d: test way choice", cyc);
      reset_slice(8);
      activate(7'd10, 2'd1, 1'b1, 2'd0, 2'd0, 2'd1);
      tuple_in_set(8'h40, a);
      tuple_in_set(8'h40, b);
      tuple_in_set(8'h40, c);
      learn_flow(a, 2'd0, isolation_queue(2'd0, 2'd0, 2'd1));
      learn_flow(b, 2'd0, isolation_queue(2'd0, 2'd0, 2'd1));

      // A third flow finds both ways live
      prior = drops;
      lookup(0, c, 2'd0, 3'd2, got);
      expect_queue(got, normal_queue(2'd0, 3'd2), "third flow of a full set");
      idle(6);
      lookup(1, c, 2'd0, 3'd2, got);
      expect_queue(got, normal_queue(2'd0, 3'd2), "third flow still misses");
      idle(4);
      if (drops - prior != 2) fail("full-set learns not dropped and counted");
      if (reports_of(c) != 0) fail("report of a dropped learn");
      lookup(0, a, 2'd0, 3'd0, got);
      expect_queue(got, isolation_queue(2'd0, 2'd0, 2'd1), "live way 0 kept");
      lookup(1, b, 2'd0, 3'd0, got);
      expect_queue(got, isolation_queue(2'd0, 2'd0, 2'd1), "live way 1 kept");

      // Free the tree, then learn into a dead way: equal ages take way 0
      tree_op(OP_DRAIN, 7'd10, 2'd0, 2'd0, 2'd1, status);
      tree_op(OP_CHECK, 7'd10, 2'd0, 2'd0, 2'd1, status);
      if (status != 3'd1) fail("check after an idle drain");
      lookup(0, a, 2'd0, 3'd3, got);
      expect_queue(got, normal_queue(2'd0, 3'd3), "entry of a free tree");
      activate(7'd11, 2'd1, 1'b1, 2'd0, 2'd2, 2'd2);
      learn_flow(c, 2'd0, isolation_queue(2'd0, 2'd2, 2'd2));

      // Revive the old tree with its generation: way 1 survived, way 0 did not
      activate(7'd10, 2'd1, 1'b0, 2'd0, 2'd0, 2'd1);
      lookup(0, b, 2'd0, 3'd0, got);
      expect_queue(got, isolation_queue(2'd0, 2'd0, 2'd1), "dead way 1 kept");
      lookup(0, a, 2'd0, 3'd1, got);
      expect_queue(got, normal_queue(2'd0, 3'd1), "dead way 0 replaced");
      lookup(1, c, 2'd0, 3'd0, got);
      expect_queue(got, isolation_queue(2'd0, 2'd2, 2'd2), "new entry in way 0");

      // An invalid way is taken prior a dead one
      tuple_in_set(8'h41, d);
      tuple_in_set(8'h41, e);
      learn_flow(d, 2'd0, isolation_queue(2'd0, 2'd2, 2'd2));
      tree_op(OP_DRAIN, 7'd11, 2'd0, 2'd2, 2'd2, status);
      tree_op(OP_CHECK, 7'd11, 2'd0, 2'd2, 2'd2, status);
      activate(7'd12, 2'd1, 1'b1, 2'd0, 2'd3, 2'd0);
      learn_flow(e, 2'd0, isolation_queue(2'd0, 2'd3, 2'd0));
      activate(7'd11, 2'd1, 1'b0, 2'd0, 2'd2, 2'd2);
      lookup(0, d, 2'd0, 3'd0, got);
      expect_queue(got, isolation_queue(2'd0, 2'd2, 2'd2), "dead way kept while a way was invalid");
      lookup(1, e, 2'd0, 3'd0, got);
      expect_queue(got, isolation_queue(2'd0, 2'd3, 2'd0), "learn into the invalid way");

      // An old generation counts as dead, in either way
      activate(7'd12, 2'd2, 1'b0, 2'd0, 2'd3, 2'd0);
      lookup(0, e, 2'd0, 3'd5, got);
      expect_queue(got, normal_queue(2'd0, 3'd5), "way 1 entry of an old generation");
      activate(7'd11, 2'd3, 1'b0, 2'd0, 2'd2, 2'd2);
      lookup(1, d, 2'd0, 3'd5, got);
      expect_queue(got, normal_queue(2'd0, 3'd5), "way 0 entry of an old generation");
    end
  endtask

  task automatic test_both_lanes();
    reg [103:0] p;
    reg [103:0] q;
    reg [103:0] r;
    reg [15:0]  got;
    integer     id0;
    integer     id1;
    integer     prior;
    begin
      $display("cycle %0d: test both lanes in one set", cyc);
      reset_slice(8);
      activate(7'd20, 2'd2, 1'b1, 2'd1, 2'd1, 2'd0);
      tuple_in_set(8'h77, p);
      tuple_in_set(8'h77, q);

      // Two new flows of one set in one cycle: lane 1 waits for admission
      prior = drops;
      @(negedge clk);
      push_desc(0, p, 2'd1, 3'd0, -1, id0);
      push_desc(1, q, 2'd1, 3'd0, -1, id1);
      wait_id(id0);
      wait_id(id1);
      if (d_accept[id0] != d_accept[id1]) fail("lanes not accepted together");
      expect_queue(d_result[id0], normal_queue(2'd1, 3'd0), "lane 0 new flow");
      expect_queue(d_result[id1], normal_queue(2'd1, 3'd0), "lane 1 new flow");
      idle(8);
      if (reports_of(p) != 1 || reports_of(q) != 0) fail("lane 0 learn first");
      if (drops - prior != 1) fail("lane 1 learn not dropped");
      lookup(1, q, 2'd1, 3'd0, got);
      idle(8);
      lookup(1, p, 2'd1, 3'd0, got);
      expect_queue(got, isolation_queue(2'd1, 2'd1, 2'd0), "lane 0 flow on lane 1");
      lookup(0, q, 2'd1, 3'd0, got);
      expect_queue(got, isolation_queue(2'd1, 2'd1, 2'd0), "lane 1 flow in the other way");

      // One new flow on both lanes in one cycle is learned once
      r = random_tuple();
      prior = drops;
      @(negedge clk);
      push_desc(0, r, 2'd1, 3'd2, -1, id0);
      push_desc(1, r, 2'd1, 3'd2, -1, id1);
      wait_id(id1);
      idle(8);
      if (reports_of(r) != 1) fail("flow on both lanes not reported once");
      if (drops - prior != 1) fail("second lane learn not dropped");
      @(negedge clk);
      push_desc(0, r, 2'd1, 3'd2, -1, id0);
      push_desc(1, r, 2'd1, 3'd2, -1, id1);
      wait_id(id1);
      expect_queue(d_result[id0], isolation_queue(2'd1, 2'd1, 2'd0), "flow on both lanes, lane 0");
      expect_queue(d_result[id1], isolation_queue(2'd1, 2'd1, 2'd0), "flow on both lanes, lane 1");
    end
  endtask

  task automatic test_install();
    reg [103:0] flow;
    reg [103:0] a;
    reg [103:0] b;
    reg [103:0] c;
    reg [15:0]  got;
    reg [2:0]   status;
    reg         seen_hit;
    integer     first_hit;
    integer     ids [0:39];
    integer     n;
    begin
      $display("cycle %0d: test install and lookups of one set", cyc);
      reset_slice(8);
      activate(7'd30, 2'd1, 1'b0, 2'd3, 2'd2, 2'd1);
      flow = random_tuple();
      lookup(0, flow, 2'd3, 3'd2, got);
      expect_queue(got, normal_queue(2'd3, 3'd2), "flow prior install");

      // Stream the flow while it is installed
      for (n = 0; n < 40; n = n + 1) begin
        push_desc(n % 2, flow, 2'd3, 3'd2, -1, ids[n]);
      end
      idle(3);
      install(7'd30, 2'd1, 2'd3, 2'd2, 2'd1, flow, status);
      if (status != 3'd0) fail("install status");
      seen_hit = 1'b0;
      first_hit = 1 << 30;
      for (n = 0; n < 40; n = n + 1) begin
        wait_id(ids[n]);
        if (d_result[ids[n]] == isolation_queue(2'd3, 2'd2, 2'd1)) begin
          seen_hit = 1'b1;
          if (d_accept[ids[n]] < first_hit) first_hit = d_accept[ids[n]];
        end
        else if (d_result[ids[n]] != normal_queue(2'd3, 3'd2)) begin
          fail("install stream result");
        end
      end
      for (n = 0; n < 40; n = n + 1) begin
        if (d_accept[ids[n]] >= first_hit && d_result[ids[n]] != isolation_queue(2'd3, 2'd2, 2'd1)) begin
          fail("lookup missed after a hit on the installed flow");
        end
      end
      if (!seen_hit) fail("installed flow never hit");
      if (d_result[ids[0]] != normal_queue(2'd3, 3'd2)) fail("stream hit prior the install");
      install(7'd30, 2'd1, 2'd3, 2'd2, 2'd1, flow, status);
      if (status != 3'd1) fail("install of a hitting flow");

      // A set with two live ways refuses an install
      activate(7'd31, 2'd1, 1'b1, 2'd3, 2'd0, 2'd0);
      tuple_in_set(8'h05, a);
      tuple_in_set(8'h05, b);
      tuple_in_set(8'h05, c);
      learn_flow(a, 2'd3, isolation_queue(2'd3, 2'd0, 2'd0));
      learn_flow(b, 2'd3, isolation_queue(2'd3, 2'd0, 2'd0));
      install(7'd30, 2'd1, 2'd3, 2'd2, 2'd1, c, status);
      if (status != 3'd2) fail("install into a full set");
      lookup(0, c, 2'd3, 3'd0, got);
      expect_queue(got, normal_queue(2'd3, 3'd0), "refused install");

      // An install replaces a dead entry
      activate(7'd31, 2'd2, 1'b1, 2'd3, 2'd0, 2'd0);
      install(7'd30, 2'd1, 2'd3, 2'd2, 2'd1, c, status);
      if (status != 3'd0) fail("install into a dead way");
      lookup(1, c, 2'd3, 3'd0, got);
      expect_queue(got, isolation_queue(2'd3, 2'd2, 2'd1), "install over a dead entry");
    end
  endtask

  task automatic test_markers();
    reg [103:0] flow;
    reg [103:0] other;
    reg [15:0]  got;
    reg [2:0]   status;
    integer     prior;
    integer     n;
    integer     ids [0:59];
    begin
      $display("cycle %0d: test drain, check and purge markers", cyc);
      reset_slice(8);
      activate(7'd40, 2'd3, 1'b1, 2'd2, 2'd3, 2'd2);
      flow = random_tuple();
      learn_flow(flow, 2'd2, isolation_queue(2'd2, 2'd3, 2'd2));

      // Drain while lane 1 is busy: the marker takes a slot's hole
      for (n = 0; n < 60; n = n + 1) begin
        other = random_tuple();
        push_desc(1, other, 2'd0, 3'd1, -1, ids[n]);
      end
      idle(6);
      prior = markers;
      tree_op(OP_DRAIN, 7'd40, 2'd2, 2'd3, 2'd2, status);
      if (status != 3'd0) fail("drain status");
      wait_marker(prior, {2'd2, 2'd2, 2'd3, 2'd2, PORT, 1'b0, 5'd0}, "drain marker");
      if (marker_cycle[prior % 4096] - last_ack_cycle > 12) fail("drain marker late");
      wait_id(ids[59]);

      // A draining tree keeps its flows isolated
      lookup(0, flow, 2'd2, 3'd0, got);
      expect_queue(got, isolation_queue(2'd2, 2'd3, 2'd2), "flow of a draining tree");
      prior = markers;
      tree_op(OP_CHECK, 7'd40, 2'd2, 2'd3, 2'd2, status);
      if (status != 3'd2) fail("check after an isolated assignment");
      wait_marker(prior, {2'd2, 2'd2, 2'd3, 2'd2, PORT, 1'b1, 5'd0}, "final marker");
      lookup(1, flow, 2'd2, 3'd3, got);
      expect_queue(got, normal_queue(2'd2, 3'd3), "flow of a freed tree");
      idle(8);
      if (reports_of(flow) != 1) fail("learn after drain");

      // Drain and check with nothing assigned between them
      activate(7'd41, 2'd0, 1'b1, 2'd1, 2'd0, 2'd3);
      other = random_tuple();
      learn_flow(other, 2'd1, isolation_queue(2'd1, 2'd0, 2'd3));
      prior = markers;
      tree_op(OP_DRAIN, 7'd41, 2'd1, 2'd0, 2'd3, status);
      wait_marker(prior, {2'd2, 2'd1, 2'd0, 2'd3, PORT, 1'b0, 5'd0}, "second drain marker");
      prior = markers;
      tree_op(OP_CHECK, 7'd41, 2'd1, 2'd0, 2'd3, status);
      if (status != 3'd1) fail("check with no assignment");
      idle(20);
      if (markers != prior) fail("marker after a clean check");
      lookup(0, other, 2'd1, 3'd0, got);
      expect_queue(got, normal_queue(2'd1, 3'd0), "flow after a clean check");

      // Purge
      prior = markers;
      tree_op(OP_PURGE, 7'd3, 2'd1, 2'd2, 2'd1, status);
      if (status != 3'd0) fail("purge status");
      wait_marker(prior, {2'd3, 2'd1, 2'd2, 2'd1, PORT, 1'b0, 5'd0}, "purge marker");
    end
  endtask

  task automatic wait_passes(input integer count);
    integer start;
    integer guard;
    begin
      start = passes;
      guard = 0;
      while (passes < start + count && guard < 20000) begin
        @(negedge clk);
        guard = guard + 1;
      end
      if (passes < start + count) fail("scrub pass not reported");
    end
  endtask

  task automatic test_refresh_and_scrub();
    reg [103:0] a;
    reg [103:0] b;
    reg [103:0] c;
    reg [15:0]  got;
    reg [2:0]   status;
    begin
      $display("cycle %0d: test refresh and scrub", cyc);
      reset_slice(8);
      activate(7'd50, 2'd1, 1'b1, 2'd0, 2'd1, 2'd1);
      tuple_in_set(8'h90, a);
      tuple_in_set(8'h90, b);
      tuple_in_set(8'h90, c);
      learn_flow(a, 2'd0, isolation_queue(2'd0, 2'd1, 2'd1));
      learn_flow(b, 2'd0, isolation_queue(2'd0, 2'd1, 2'd1));

      // Age both entries with one pass, then refresh the first
      cfg_scrub_gap = 16'd0;
      cfg_scrub = 1'b1;
      wait_passes(1);
      cfg_scrub = 1'b0;
      lookup(0, a, 2'd0, 3'd0, got);
      expect_queue(got, isolation_queue(2'd0, 2'd1, 2'd1), "aged entry still hits");
      idle(12);

      // The older dead way is replaced first
      tree_op(OP_DRAIN, 7'd50, 2'd0, 2'd1, 2'd1, status);
      tree_op(OP_CHECK, 7'd50, 2'd0, 2'd1, 2'd1, status);
      activate(7'd51, 2'd1, 1'b1, 2'd0, 2'd2, 2'd1);
      learn_flow(c, 2'd0, isolation_queue(2'd0, 2'd2, 2'd1));
      activate(7'd50, 2'd1, 1'b0, 2'd0, 2'd1, 2'd1);
      lookup(0, a, 2'd0, 3'd0, got);
      expect_queue(got, isolation_queue(2'd0, 2'd1, 2'd1), "refreshed entry kept");
      lookup(1, b, 2'd0, 3'd4, got);
      expect_queue(got, normal_queue(2'd0, 3'd4), "older entry replaced");

      // Scrub invalidates dead entries and keeps live ones
      tree_op(OP_DRAIN, 7'd50, 2'd0, 2'd1, 2'd1, status);
      tree_op(OP_CHECK, 7'd50, 2'd0, 2'd1, 2'd1, status);
      cfg_scrub_gap = 16'd2;
      cfg_scrub = 1'b1;
      wait_passes(2);
      cfg_scrub = 1'b0;
      activate(7'd50, 2'd1, 1'b0, 2'd0, 2'd1, 2'd1);
      lookup(0, a, 2'd0, 3'd6, got);
      expect_queue(got, normal_queue(2'd0, 3'd6), "dead entry scrubbed");
      lookup(1, c, 2'd0, 3'd0, got);
      expect_queue(got, isolation_queue(2'd0, 2'd2, 2'd1), "live entry survives scrub");
    end
  endtask

  task automatic test_reports();
    integer n;
    integer prior;
    integer start;
    integer id;
    reg [103:0] flow;
    begin
      $display("cycle %0d: test report queue", cyc);
      reset_slice(8);
      activate(7'd70, 2'd1, 1'b1, 2'd2, 2'd0, 2'd0);

      // Hold the reports back: four are queued, one waits in the output
      // register and the rest are dropped
      rpt_ready = 1'b0;
      prior = reports;
      for (n = 0; n < 10; n = n + 1) begin
        flow = random_tuple();
        push_desc(0, flow, 2'd2, 3'd0, -1, id);
        idle(5);
      end
      wait_id(id);
      idle(10);
      if (!rpt_valid) fail("no report waiting");
      rpt_ready = 1'b1;
      idle(20);
      if (reports - prior != 5) begin
        errors = errors + 1;
        $display("ERROR: %0d reports passed a full queue, expected 5", reports - prior);
      end

      // A completed pass waits for the ready, behind a waiting flow report
      rpt_ready = 1'b0;
      flow = random_tuple();
      push_desc(0, flow, 2'd2, 3'd0, -1, id);
      wait_id(id);
      idle(4);
      if (!rpt_valid) fail("flow report not waiting");
      cfg_scrub_gap = 16'd0;
      cfg_scrub = 1'b1;
      start = passes;
      idle(1300);
      rpt_ready = 1'b1;
      idle(4);
      cfg_scrub = 1'b0;
      if (passes != start + 1) fail("pass report lost while the ready was low");
      if (reports_of(flow) != 1) fail("flow report lost ahead of a pass");
    end
  endtask

  task automatic test_slot_rate();
    integer n;
    integer id;
    integer first;
    integer last;
    integer before_reports;
    integer before_drops;
    integer before_slots;
    integer first_id;
    reg [103:0] flow;
    begin
      $display("cycle %0d: test slot rate under learn and scrub load", cyc);
      reset_slice(8);
      activate(7'd80, 2'd1, 1'b1, 2'd0, 2'd0, 2'd0);
      activate(7'd81, 2'd1, 1'b1, 2'd1, 2'd1, 2'd0);
      activate(7'd82, 2'd1, 1'b1, 2'd2, 2'd2, 2'd0);
      activate(7'd83, 2'd1, 1'b1, 2'd3, 2'd3, 2'd0);
      cfg_scrub_gap = 16'd0;
      cfg_scrub = 1'b1;
      before_reports = reports;
      before_drops = drops;
      before_slots = slots;
      @(negedge clk);
      for (n = 0; n < 400; n = n + 1) begin
        flow = random_tuple();
        push_desc(n % 2, flow, flow[1:0], 3'd0, -1, id);
        if (n == 0) first_id = id;
      end
      wait_id(id);
      first = d_accept[first_id];
      last = d_accept[id] + 1;
      idle(20);
      cfg_scrub = 1'b0;
      $display("cycle %0d: 400 descriptors in %0d cycles, %0d slots, %0d learns, %0d drops", cyc,
               last - first, slots - before_slots, reports - before_reports, drops - before_drops);
      if ((last - first) * 3 > 200 * 4 + 3) fail("lookups below 75% of cycles");
      if (reports - before_reports + drops - before_drops > 400) fail("more learns and drops than misses");
      if ((reports - before_reports) * 4 > (last - first) + 8) fail("learns above the slot rate");
    end
  endtask

  task automatic test_reset_mid_traffic();
    reg [103:0] flow;
    reg [15:0]  got;
    reg [2:0]   status;
    integer     n;
    integer     id;
    integer     prior;
    begin
      $display("cycle %0d: test reset in mid-traffic", cyc);
      reset_slice(8);
      activate(7'd60, 2'd1, 1'b1, 2'd3, 2'd1, 2'd1);
      flow = random_tuple();
      learn_flow(flow, 2'd3, isolation_queue(2'd3, 2'd1, 2'd1));
      for (n = 0; n < 40; n = n + 1) begin
        push_desc(n % 2, random_tuple(), 2'd3, 3'd0, -1, id);
      end
      idle(7);
      reset_slice(8);

      // The table and tree state are cleared
      activate(7'd60, 2'd1, 1'b0, 2'd3, 2'd1, 2'd1);
      lookup(0, flow, 2'd3, 3'd1, got);
      expect_queue(got, normal_queue(2'd3, 3'd1), "entry after reset");

      // Commands in the first cycle after reset
      @(negedge clk);
      rst_n = 1'b0;
      in_reset = 1;
      repeat (8) @(negedge clk);
      prior = markers;
      n = acks;
      rst_n = 1'b1;
      cmd_valid = 1'b1;
      cmd_data = {OP_PURGE, 1'b0, 7'd0, 2'd0, 2'd2, 2'd3, 2'd0, 53'd0};
      @(negedge clk);
      cmd_valid = 1'b0;
      idle(2);
      if (acks != n + 1 || last_ack != {OP_PURGE, 7'd0, 6'd0}) fail("purge in the first cycle after reset");
      wait_marker(prior, {2'd3, 2'd2, 2'd3, 2'd0, PORT, 1'b0, 5'd0}, "purge during the table clear");
      if (stat_ready) fail("clear ended early");
      activate(7'd61, 2'd2, 1'b1, 2'd0, 2'd2, 2'd3);
      while (!desc_ready[0]) @(negedge clk);
      flow = random_tuple();
      learn_flow(flow, 2'd0, isolation_queue(2'd0, 2'd2, 2'd3));
    end
  endtask


  // Hit a draining tree in the very cycle in which its check is decided
  task automatic test_check_race();
    reg [103:0] flow;
    reg [2:0]   status;
    integer     tries;
    integer     id;
    integer     prior;
    integer     tree;
    reg         done;
    begin
      $display("cycle %0d: test check in the cycle of an isolated assignment", cyc);
      reset_slice(8);
      done = 1'b0;
      for (tries = 0; tries < 8 && !done; tries = tries + 1) begin
        tree = 90 + tries;
        activate(tree, 2'd1, 1'b1, 2'd1, 2'd2, 2'd0);
        flow = random_tuple();
        learn_flow(flow, 2'd1, isolation_queue(2'd1, 2'd2, 2'd0));
        prior = markers;
        tree_op(OP_DRAIN, tree, 2'd1, 2'd2, 2'd0, status);
        wait_marker(prior, {2'd2, 2'd1, 2'd2, 2'd0, PORT, 1'b0, 5'd0}, "drain marker");
        idle(3);

        // The lookup is accepted two cycles before the check is captured
        @(negedge clk);
        push_desc(0, flow, 2'd1, 3'd0, -1, id);
        idle(2);
        prior = markers;
        command(OP_CHECK, 1'b0, tree, 2'd0, 2'd1, 2'd2, 2'd0, 104'd0, status);
        wait_id(id);
        if (d_accept[id] == command_cycle - 2) begin
          done = 1'b1;
          expect_queue(d_result[id], isolation_queue(2'd1, 2'd2, 2'd0), "assignment beside the check");
          if (status != 3'd2) fail("check missed the assignment of its own cycle");
          wait_marker(prior, {2'd2, 2'd1, 2'd2, 2'd0, PORT, 1'b1, 5'd0}, "final marker");
        end
        else if (status == 3'd2) begin
          wait_marker(prior, {2'd2, 2'd1, 2'd2, 2'd0, PORT, 1'b1, 5'd0}, "final marker");
        end
      end
      if (!done) fail("check race never lined up");
    end
  endtask

  // Install into sets where a lane learns at every offset around it
  task automatic test_install_race();
    reg [103:0] installed;
    reg [103:0] learned;
    reg [15:0]  got;
    reg [2:0]   status;
    integer     offset;
    integer     id;
    integer     n;
    integer     raced;
    begin
      $display("cycle %0d: test install against learns of one set", cyc);
      raced = 0;
      reset_slice(8);
      activate(7'd100, 2'd1, 1'b1, 2'd3, 2'd0, 2'd2);
      activate(7'd101, 2'd1, 1'b0, 2'd3, 2'd1, 2'd3);
      for (offset = 0; offset < 16; offset = offset + 1) begin
        tuple_in_set(8'h10 + offset, installed);
        tuple_in_set(8'h10 + offset, learned);
        fork
          install(7'd101, 2'd1, 2'd3, 2'd1, 2'd3, installed, status);
          begin
            idle(offset);
            for (n = 0; n < 3; n = n + 1) begin
              push_desc(0, learned, 2'd3, 3'd0, -1, id);
            end
            wait_id(id);
          end
        join
        idle(8);
        if (status != 3'd0) fail("install status in an empty set");

        // A learned flow stays; one dropped against the install is learned
        // by its next packet
        if (reports_of(learned) == 0) begin
          lookup(0, learned, 2'd3, 3'd0, got);
          idle(8);
        end
        else begin
          raced = raced + 1;
        end
        lookup(1, installed, 2'd3, 3'd0, got);
        expect_queue(got, isolation_queue(2'd3, 2'd1, 2'd3), "installed flow beside a learn");
        lookup(1, learned, 2'd3, 3'd0, got);
        expect_queue(got, isolation_queue(2'd3, 2'd0, 2'd2), "learned flow beside an install");
      end
      $display("cycle %0d: %0d of 16 learns entered beside the install", cyc, raced);
    end
  endtask

  // Learns of one flow around its own install, at every offset: the lanes
  // search before the install's entry enters and check after it
  task automatic test_learn_beside_install();
    reg [103:0] flow;
    reg [103:0] other;
    reg [15:0]  got;
    reg [2:0]   status;
    integer     pattern;
    integer     offset;
    integer     id0;
    integer     id1;
    integer     prior;
    integer     misses;
    integer     learned;
    integer     lined_up;
    integer     lined_up_beside;
    integer     id2;
    reg [103:0] dead;
    reg [103:0] live;
    reg [103:0] beside;
    begin
      $display("cycle %0d: test learns of a flow beside its own install", cyc);
      lined_up_beside = 0;
      reset_slice(8);
      activate(7'd110, 2'd2, 1'b1, 2'd3, 2'd1, 2'd2);
      lined_up = 0;
      for (pattern = 0; pattern < 3; pattern = pattern + 1) begin
        for (offset = 0; offset < 16; offset = offset + 1) begin
          tuple_in_set(8'h20 + 16 * pattern + offset, flow);
          tuple_in_set(8'h20 + 16 * pattern + offset, other);

          // Pattern 2 sends a flow of another set on lane 1, whose way 0 is
          // dead and way 1 live
          if (pattern == 2) begin
            tuple_in_set(8'h80 + offset, dead);
            tuple_in_set(8'h80 + offset, live);
            tuple_in_set(8'h80 + offset, beside);
            activate(7'd111, 2'd1, 1'b1, 2'd2, 2'd0, 2'd1);
            learn_flow(dead, 2'd2, isolation_queue(2'd2, 2'd0, 2'd1));
            learn_flow(live, 2'd3, isolation_queue(2'd3, 2'd1, 2'd2));
            tree_op(OP_DRAIN, 7'd111, 2'd2, 2'd0, 2'd1, status);
            tree_op(OP_CHECK, 7'd111, 2'd2, 2'd0, 2'd1, status);
            idle(10);
          end
          prior = drops;
          id0 = -1;
          id2 = -1;
          fork
            install(7'd110, 2'd2, 2'd3, 2'd1, 2'd2, flow, status);
            begin
              idle(offset);
              if (pattern != 1) begin
                push_desc(0, flow, 2'd3, 3'd0, -1, id0);
              end
              if (pattern == 2) begin
                push_desc(1, beside, 2'd3, 3'd0, -1, id2);
                wait_id(id2);
              end
              else begin
                push_desc(1, flow, 2'd3, 3'd0, -1, id1);
                wait_id(id1);
              end
            end
          join
          idle(10);

          // Lane 1 takes the dead way of its own set whenever lane 0's learn
          // does not enter
          if (pattern == 2) begin
            if (d_result[id2][15:14] == 2'd0 && reports_of(beside) != 1 - reports_of(flow)) begin
              errors = errors + 1;
              $display("ERROR cycle %0d: offset %0d: lane 1 learn beside a lane 0 learn of another set: %0d and %0d reports",
                       cyc, offset, reports_of(flow), reports_of(beside));
            end
            if (d_result[id2][15:14] == 2'd0 && reports_of(flow) == 0 && d_result[id0][15:14] == 2'd0) lined_up_beside = lined_up_beside + 1;
            if (d_result[id2][15:14] == 2'd0) prior = prior + 1 - reports_of(beside);
            id1 = id0;
            id0 = -1;
          end

          // Every miss learns once or is dropped and counted
          misses = 0;
          if (id0 >= 0 && d_result[id0][15:14] == 2'd0) misses = misses + 1;
          if (d_result[id1][15:14] == 2'd0) misses = misses + 1;
          learned = reports_of(flow);
          if (status == 3'd0 && learned != 0) begin
            errors = errors + 1;
            $display("ERROR cycle %0d: offset %0d, pattern %0d: a learn entered beside the install that wrote the flow, two live entries",
                     cyc, offset, pattern);
          end
          if (status == 3'd1 && learned != 1) fail("install found the flow hitting, but no learn entered");
          if (status == 3'd2) fail("install into a set with a free way refused");
          if (drops - prior != misses - learned) begin
            errors = errors + 1;
            $display("ERROR cycle %0d: offset %0d: %0d misses, %0d learns, %0d drops counted", cyc, offset,
                     misses, learned, drops - prior);
          end
          if (status == 3'd0 && misses > 0) lined_up = lined_up + 1;

          // The flow holds one way, so another flow of the set learns
          lookup(pattern % 2, flow, 2'd3, 3'd0, got);
          expect_queue(got, isolation_queue(2'd3, 2'd1, 2'd2), "flow after its install");
          learn_flow(other, 2'd3, isolation_queue(2'd3, 2'd1, 2'd2));
        end
      end
      $display("cycle %0d: %0d of 48 offsets had a lane miss beside an install that wrote, %0d a lane 1 learn beside a dropped lane 0 learn",
               cyc, lined_up, lined_up_beside);
      if (lined_up == 0) fail("no lookup searched beside an install");
      if (lined_up_beside == 0) fail("no lane 1 learn beside a dropped lane 0 learn");
    end
  endtask

  // Drain sent again to a slice that freed the tree after a final marker,
  // while the flow has moved on to a second tree through the other way
  task automatic test_drain_after_final();
    reg [103:0] flow;
    reg [15:0]  got;
    reg [2:0]   status;
    integer     prior;
    begin
      $display("cycle %0d: test drain of a tree that the slice has freed", cyc);
      reset_slice(8);
      activate(7'd44, 2'd2, 1'b1, 2'd1, 2'd2, 2'd0);
      flow = random_tuple();
      learn_flow(flow, 2'd1, isolation_queue(2'd1, 2'd2, 2'd0));
      prior = markers;
      tree_op(OP_DRAIN, 7'd44, 2'd1, 2'd2, 2'd0, status);
      wait_marker(prior, {2'd2, 2'd1, 2'd2, 2'd0, PORT, 1'b0, 5'd0}, "first drain marker");
      lookup(1, flow, 2'd1, 3'd5, got);
      expect_queue(got, isolation_queue(2'd1, 2'd2, 2'd0), "flow of the draining tree");
      prior = markers;
      tree_op(OP_CHECK, 7'd44, 2'd1, 2'd2, 2'd0, status);
      if (status != 3'd2) fail("check after an isolated assignment");
      wait_marker(prior, {2'd2, 2'd1, 2'd2, 2'd0, PORT, 1'b1, 5'd0}, "final marker");
      lookup(0, flow, 2'd1, 3'd5, got);
      expect_queue(got, normal_queue(2'd1, 3'd5), "flow of the freed tree");

      // Learn the flow into way 1 for a second tree on the same port
      activate(7'd45, 2'd3, 1'b1, 2'd1, 2'd3, 2'd1);
      learn_flow(flow, 2'd1, isolation_queue(2'd1, 2'd3, 2'd1));

      // The drain comes again with the next queue generation. The freed
      // tree stays free, so way 0 stays dead and the flow keeps way 1.
      prior = markers;
      command(OP_DRAIN, 1'b0, 7'd44, 2'd2, 2'd1, 2'd2, 2'd1, 104'd0, status);
      if (status != 3'd0) fail("drain of a freed tree");
      wait_marker(prior, {2'd2, 2'd1, 2'd2, 2'd1, PORT, 1'b0, 5'd0}, "drain marker of a freed tree");
      lookup(0, flow, 2'd1, 3'd5, got);
      expect_queue(got, isolation_queue(2'd1, 2'd3, 2'd1), "flow of the second tree after a drain of the freed one");
      lookup(1, flow, 2'd1, 3'd5, got);
      expect_queue(got, isolation_queue(2'd1, 2'd3, 2'd1), "flow of the second tree on lane 1");
      idle(8);
      if (reports_of(flow) != 2) fail("flow learned again after the drain of the freed tree");

      // Answer the check with status 1 and no final marker
      prior = markers;
      tree_op(OP_CHECK, 7'd44, 2'd1, 2'd2, 2'd1, status);
      if (status != 3'd1) fail("check of a freed tree after its drain sent again");
      idle(12);
      if (markers != prior) fail("marker after the check of a freed tree");
      lookup(1, flow, 2'd1, 3'd5, got);
      expect_queue(got, isolation_queue(2'd1, 2'd3, 2'd1), "flow after the second check");

      // Release the second tree
      prior = markers;
      tree_op(OP_DRAIN, 7'd45, 2'd1, 2'd3, 2'd1, status);
      wait_marker(prior, {2'd2, 2'd1, 2'd3, 2'd1, PORT, 1'b0, 5'd0}, "drain marker of the second tree");
      lookup(0, flow, 2'd1, 3'd5, got);
      expect_queue(got, isolation_queue(2'd1, 2'd3, 2'd1), "flow of the second tree while it drains");
      prior = markers;
      tree_op(OP_CHECK, 7'd45, 2'd1, 2'd3, 2'd1, status);
      if (status != 3'd2) fail("check of the second tree after an isolated assignment");
      wait_marker(prior, {2'd2, 2'd1, 2'd3, 2'd1, PORT, 1'b1, 5'd0}, "final marker of the second tree");
      lookup(0, flow, 2'd1, 3'd5, got);
      expect_queue(got, normal_queue(2'd1, 3'd5), "flow after both trees are freed");
    end
  endtask

  // A tree-state command in the cycles around an install's acknowledgment
  task automatic test_command_beside_install();
    reg [103:0] flow;
    reg [15:0]  got;
    integer     offset;
    integer     prior;
    integer     sent;
    integer     guard;
    integer     n;
    reg [47:0]  hash;
    reg         seen_install;
    reg         seen_activate;
    begin
      $display("cycle %0d: test tree-state commands beside an install", cyc);
      reset_slice(8);
      activate(7'd112, 2'd1, 1'b0, 2'd0, 2'd3, 2'd1);
      for (offset = 1; offset < 14; offset = offset + 1) begin
        flow = random_tuple();
        hash = flow_hash(flow);
        prior = acks;
        @(negedge clk);
        cmd_valid = 1'b1;
        cmd_data = {OP_INSTALL, 1'b0, 7'd112, 2'd1, 2'd0, 2'd3, 2'd1, 5'd0, hash[7:0], hash[47:8]};
        @(negedge clk);
        cmd_valid = 1'b0;
        cmd_data = 72'd0;
        idle(offset - 1);
        cmd_valid = 1'b1;
        cmd_data = {OP_ACTIVATE, 1'b0, 7'd113, 2'd3, 2'd2, 2'd0, 2'd0, 53'd0};
        @(negedge clk);
        sent = command_cycle;
        cmd_valid = 1'b0;
        cmd_data = 72'd0;
        guard = 0;
        while (acks < prior + 2 && guard < 100) begin
          @(negedge clk);
          guard = guard + 1;
        end
        idle(4);
        if (acks != prior + 2) begin
          errors = errors + 1;
          $display("ERROR cycle %0d: offset %0d: %0d acknowledgments for an install and an activate", cyc, offset, acks - prior);
        end
        seen_install = 1'b0;
        seen_activate = 1'b0;
        for (n = prior + 1; n <= acks && n <= prior + 2; n = n + 1) begin
          if (ack_log[n % 256] == {OP_INSTALL, 7'd112, 3'd0, 3'd0}) seen_install = 1'b1;
          if (ack_log[n % 256] == {OP_ACTIVATE, 7'd113, 3'd0, 3'd0}) seen_activate = 1'b1;
        end
        if (!seen_install || !seen_activate) begin
          errors = errors + 1;
          $display("ERROR cycle %0d: offset %0d: acknowledgments %h %h", cyc, offset, ack_log[(prior + 1) % 256], ack_log[(prior + 2) % 256]);
        end
        lookup(offset % 2, flow, 2'd0, 3'd0, got);
        expect_queue(got, isolation_queue(2'd0, 2'd3, 2'd1), "flow installed beside an activate");
      end
    end
  endtask

  // The scrub gap counts up to its largest value and stays there
  task automatic test_scrub_gap_limit();
    integer slots_before;
    integer guard;
    begin
      $display("cycle %0d: test scrub after a long pause", cyc);
      reset_slice(8);
      cfg_scrub = 1'b0;
      cfg_scrub_gap = 16'hffff;
      idle(65600);
      slots_before = slots;
      cfg_scrub = 1'b1;
      guard = 0;
      while (slots == slots_before && guard < 40) begin
        @(negedge clk);
        guard = guard + 1;
      end
      if (slots == slots_before) fail("no scrub read after a pause longer than SCRUB_GAP");
      idle(200);
      if (slots != slots_before + 1) fail("a second scrub read within SCRUB_GAP");
      cfg_scrub = 1'b0;
      cfg_scrub_gap = 16'd0;
    end
  endtask

  // A tree index used again while the scrub clear of its last set waits in
  // the buffer: the lookup takes the buffer copy, never the old SRAM copy
  task automatic test_reuse_with_pending_clear();
    reg [103:0] a;
    reg [103:0] b;
    reg [15:0]  got;
    reg [2:0]   status;
    integer     start;
    integer     id;
    integer     guard;
    begin
      $display("cycle %0d: test tree reuse while a scrub clear is pending", cyc);
      reset_slice(8);
      activate(7'd120, 2'd1, 1'b1, 2'd0, 2'd1, 2'd2);
      tuple_in_set(8'hff, a);
      tuple_in_set(8'hff, b);
      learn_flow(a, 2'd0, isolation_queue(2'd0, 2'd1, 2'd2));
      learn_flow(b, 2'd0, isolation_queue(2'd0, 2'd1, 2'd2));
      tree_op(OP_DRAIN, 7'd120, 2'd0, 2'd1, 2'd2, status);
      tree_op(OP_CHECK, 7'd120, 2'd0, 2'd1, 2'd2, status);
      if (status != 3'd1) fail("check after an idle drain");

      // Activate the index again, with its old generation, as the pass ends
      cfg_scrub_gap = 16'd0;
      cfg_scrub = 1'b1;
      start = passes;
      guard = 0;
      while (passes == start && guard < 4000) begin
        @(negedge clk);
        guard = guard + 1;
      end
      cfg_scrub = 1'b0;
      if (passes == start) fail("scrub pass not reported");
      push_desc(0, b, 2'd0, 3'd6, -1, id);
      activate(7'd120, 2'd1, 1'b1, 2'd0, 2'd1, 2'd2);
      wait_id(id);
      expect_queue(d_result[id], normal_queue(2'd0, 3'd6), "entry cleared by the scrubber, beside the activate");
      lookup(1, a, 2'd0, 3'd6, got);
      expect_queue(got, normal_queue(2'd0, 3'd6), "entry cleared by the scrubber");
      idle(8);
      lookup(0, a, 2'd0, 3'd6, got);
      expect_queue(got, isolation_queue(2'd0, 2'd1, 2'd2), "flow learned again after the index returned");
    end
  endtask

  // A scrub pass while both lanes learn and refresh in most cycles: the
  // writes that enter between two scrub reads belong to no scrub read, so
  // the pass still judges both ways of every set and clears every dead
  // entry. Every even set holds two dead entries, and the lanes learn into
  // odd sets alone; after one pass the tree comes back with its generation
  // and none of the dead entries may hit.
  function automatic [103:0] tuple_in_odd_set();
    reg [103:0] tuple;
    reg [47:0]  hash;
    begin
      tuple = random_tuple();
      hash = flow_hash(tuple);
      while (!hash[0]) begin
        tuple = random_tuple();
        hash = flow_hash(tuple);
      end
      tuple_in_odd_set = tuple;
    end
  endfunction

  task automatic test_scrub_beside_writes();
    reg [103:0] old_flow [0:255];
    reg [103:0] new_flow [0:15];
    reg [103:0] flow;
    reg [2:0]   status;
    integer     n;
    integer     l;
    integer     id;
    integer     last_id [0:1];
    integer     start;
    integer     guard;
    integer     before_reports;
    integer     before_slots;
    integer     hits;
    integer     ids [0:255];
    begin
      $display("cycle %0d: test scrub pass beside learns and refreshes", cyc);
      reset_slice(8);
      activate(7'd90, 2'd1, 1'b1, 2'd1, 2'd1, 2'd1);
      for (n = 0; n < 128; n = n + 1) begin
        tuple_in_set({n[6:0], 1'b0}, old_flow[2*n]);
        tuple_in_set({n[6:0], 1'b0}, old_flow[2*n+1]);
        learn_flow(old_flow[2*n], 2'd1, isolation_queue(2'd1, 2'd1, 2'd1));
        learn_flow(old_flow[2*n+1], 2'd1, isolation_queue(2'd1, 2'd1, 2'd1));
      end
      tree_op(OP_DRAIN, 7'd90, 2'd1, 2'd1, 2'd1, status);
      tree_op(OP_CHECK, 7'd90, 2'd1, 2'd1, 2'd1, status);
      if (status != 3'd1) fail("check after an idle drain");

      // Flows of another tree and port: new ones learn, known ones hit and,
      // once aged, refresh
      activate(7'd91, 2'd2, 1'b1, 2'd2, 2'd2, 2'd0);
      for (n = 0; n < 16; n = n + 1) begin
        new_flow[n] = tuple_in_odd_set();
        learn_flow(new_flow[n], 2'd2, isolation_queue(2'd2, 2'd2, 2'd0));
      end

      cfg_scrub_gap = 16'd0;
      cfg_scrub = 1'b1;
      start = passes;
      before_reports = reports;
      before_slots = slots;
      last_id[0] = -1;
      last_id[1] = -1;
      guard = 0;
      while (passes == start && guard < 20000) begin
        @(negedge clk);
        guard = guard + 1;
        for (l = 0; l < 2; l = l + 1) begin
          if ((lane_tail[l] - lane_head[l] + 256) % 256 < 2) begin
            if ($urandom % 2 == 0) begin
              flow = tuple_in_odd_set();
            end
            else begin
              flow = new_flow[$urandom % 16];
            end
            push_desc(l, flow, 2'd2, 3'd0, -1, id);
            last_id[l] = id;
          end
        end
      end
      cfg_scrub = 1'b0;
      if (passes == start) fail("scrub pass not reported beside lane writes");
      if (last_id[0] >= 0) wait_id(last_id[0]);
      if (last_id[1] >= 0) wait_id(last_id[1]);
      idle(12);
      $display("cycle %0d: pass of %0d cycles beside %0d learns, %0d slots", cyc, guard,
               reports - before_reports, slots - before_slots);
      if (reports - before_reports < 64) fail("too few learns beside the scrub pass");

      // The dead entries were cleared in the pass
      activate(7'd90, 2'd1, 1'b0, 2'd1, 2'd1, 2'd1);
      for (n = 0; n < 256; n = n + 1) begin
        push_desc(n % 2, old_flow[n], 2'd1, 3'd3, -1, ids[n]);
      end
      hits = 0;
      for (n = 0; n < 256; n = n + 1) begin
        wait_id(ids[n]);
        if (d_result[ids[n]] !== normal_queue(2'd1, 3'd3)) begin
          hits = hits + 1;
        end
      end
      if (hits != 0) begin
        errors = errors + 1;
        $display("ERROR cycle %0d: %0d of 256 dead entries survived a scrub pass beside lane writes", cyc, hits);
      end
    end
  endtask

  // A scrub write dropped beside a refresh: the set is read again and the
  // way whose write entered is not aged a second time. Set 0x20 holds flow
  // A in way 0 at age 1 and flow B in way 1 at age 0 when a pass starts; one
  // packet of A, at one of 14 offsets around the scrub read of the set,
  // refreshes A. As the packet moves later, its refresh enters before the
  // scrub read (ages 1 and 1), drops the scrub's way-0 write (B aged once
  // to 1, A read again to 1), is dropped itself (ages 2 and 1), or follows
  // the scrub's writes (ages 0 and 1). A later learn into the dead set takes
  // the way of the higher age, way 0 on a tie, so the way it replaces is 0
  // up to some offset and 1 from there on. A B aged twice to 2 would take
  // way 1 at an offset before one that takes way 0.
  task automatic test_scrub_retry_ages_once();
    reg [103:0] a;
    reg [103:0] b;
    reg [103:0] c;
    reg [15:0]  got;
    reg [2:0]   status;
    reg [13:0]  replaced;
    integer     offset;
    integer     before_slots;
    integer     guard;
    integer     id;
    integer     n;
    reg         a_kept;
    reg         b_kept;
    begin
      $display("cycle %0d: test scrub read again after a dropped write", cyc);
      for (offset = 0; offset < 14; offset = offset + 1) begin
        reset_slice(8);
        activate(7'd100, 2'd1, 1'b1, 2'd0, 2'd1, 2'd1);
        tuple_in_set(8'h20, a);
        tuple_in_set(8'h20, b);
        tuple_in_set(8'h20, c);
        learn_flow(a, 2'd0, isolation_queue(2'd0, 2'd1, 2'd1));
        learn_flow(b, 2'd0, isolation_queue(2'd0, 2'd1, 2'd1));

        // One pass ages both, and a hit refreshes B
        cfg_scrub_gap = 16'd0;
        cfg_scrub = 1'b1;
        wait_passes(1);
        cfg_scrub = 1'b0;
        lookup(1, b, 2'd0, 3'd0, got);
        expect_queue(got, isolation_queue(2'd0, 2'd1, 2'd1), "aged entry B hits");
        idle(12);

        // The second pass: one packet of A near the read of set 0x20
        before_slots = slots;
        cfg_scrub = 1'b1;
        guard = 0;
        while (slots - before_slots < 31 && guard < 2000) begin
          @(negedge clk);
          guard = guard + 1;
        end
        if (slots - before_slots < 31) fail("scrub reads of the second pass missing");
        idle(offset);
        push_desc(0, a, 2'd0, 3'd1, -1, id);
        wait_passes(1);
        cfg_scrub = 1'b0;
        wait_id(id);
        expect_queue(d_result[id], isolation_queue(2'd0, 2'd1, 2'd1), "aged entry A hits");
        idle(12);

        // Kill both entries, learn C into the set, and revive the tree
        tree_op(OP_DRAIN, 7'd100, 2'd0, 2'd1, 2'd1, status);
        tree_op(OP_CHECK, 7'd100, 2'd0, 2'd1, 2'd1, status);
        activate(7'd101, 2'd1, 1'b1, 2'd0, 2'd2, 2'd1);
        learn_flow(c, 2'd0, isolation_queue(2'd0, 2'd2, 2'd1));
        activate(7'd100, 2'd1, 1'b0, 2'd0, 2'd1, 2'd1);
        lookup(0, a, 2'd0, 3'd2, got);
        a_kept = got === isolation_queue(2'd0, 2'd1, 2'd1);
        lookup(1, b, 2'd0, 3'd2, got);
        b_kept = got === isolation_queue(2'd0, 2'd1, 2'd1);
        if (a_kept == b_kept) fail("learn into a dead set did not replace exactly one way");
        replaced[offset] = a_kept;
      end
      $write("cycle %0d: way replaced at offsets 0 to 13:", cyc);
      for (n = 0; n < 14; n = n + 1) $write(" %0d", replaced[n]);
      $write("\n");
      if (replaced[0] !== 1'b0 || replaced[13] !== 1'b1) fail("offsets do not span the scrub read");
      for (n = 1; n < 14; n = n + 1) begin
        if (replaced[n - 1] === 1'b1 && replaced[n] === 1'b0) begin
          errors = errors + 1;
          $display("ERROR cycle %0d: way 1 replaced at offset %0d and way 0 at %0d: a way aged twice in one pass",
                   cyc, n - 1, n);
        end
      end
    end
  endtask

  // Every tree index through activate, drain and check, with hits on each
  // lane and way, so that every state, generation and assignment bit is used
  task automatic test_every_tree();
    reg [103:0] a;
    reg [103:0] b;
    reg [15:0]  got;
    reg [15:0]  queue;
    reg [2:0]   status;
    reg [1:0]   e;
    reg [1:0]   g;
    reg [1:0]   q;
    reg [1:0]   qg;
    integer     t;
    integer     c;
    integer     prior;
    begin
      $display("cycle %0d: test every tree index", cyc);
      reset_slice(8);
      for (t = 0; t < 128; t = t + 1) begin
        e = t % 4;
        g = (t / 4) % 4;
        q = (t / 16) % 4;
        qg = (t / 64) + 2 * (t % 2);
        queue = isolation_queue(e, q, qg);
        activate(t, g, 1'b1, e, q, qg);
        tuple_in_set(t, a);
        tuple_in_set(t, b);
        learn_flow(a, e, queue);
        learn_flow(b, e, queue);
        lookup(1, a, e, 3'd0, got);
        expect_queue(got, queue, "way 0 on lane 1, active tree");
        lookup(1, b, e, 3'd0, got);
        expect_queue(got, queue, "way 1 on lane 1, active tree");

        // Hit one lane and way while the tree drains, or none at last
        for (c = 0; c < 5; c = c + 1) begin
          prior = markers;
          tree_op(OP_DRAIN, t, e, q, qg, status);
          wait_marker(prior, {2'd2, e, q, qg, PORT, 1'b0, 5'd0}, "drain marker");
          if (c < 4) begin
            lookup(c / 2, (c % 2) ? b : a, e, 3'd1, got);
            expect_queue(got, queue, "flow of a draining tree");
          end
          prior = markers;
          tree_op(OP_CHECK, t, e, q, qg, status);
          if (c < 4) begin
            if (status != 3'd2) begin
              errors = errors + 1;
              $display("ERROR cycle %0d: tree %0d: check after a hit on lane %0d way %0d gave status %0d", cyc, t, c / 2, c % 2, status);
            end
            wait_marker(prior, {2'd2, e, q, qg, PORT, 1'b1, 5'd0}, "final marker");
            idle(2);
            activate(t, g, 1'b1, e, q, qg);
          end
          else if (status != 3'd1) begin
            errors = errors + 1;
            $display("ERROR cycle %0d: tree %0d: check with no hit gave status %0d", cyc, t, status);
          end
        end
        lookup(0, b, e, 3'd2, got);
        expect_queue(got, normal_queue(e, 3'd2), "way 1 on lane 0, freed tree");
        lookup(1, a, e, 3'd2, got);
        expect_queue(got, normal_queue(e, 3'd2), "way 0 on lane 1, freed tree");
      end
    end
  endtask

  // An activate of another tree leaves a learn register's generation, and
  // an activate of its own tree renews it
  task automatic test_learn_generation();
    reg [103:0] a;
    reg [103:0] b;
    reg [15:0]  got;
    integer     idle_slots;
    begin
      $display("cycle %0d: test learn register generation", cyc);
      reset_slice(8);
      activate(7'd5, 2'd1, 1'b1, 2'd2, 2'd1, 2'd0);
      activate(7'd6, 2'd2, 1'b0, 2'd2, 2'd2, 2'd0);
      activate(7'd7, 2'd3, 1'b1, 2'd1, 2'd3, 2'd0);
      a = random_tuple();
      learn_flow(a, 2'd2, isolation_queue(2'd2, 2'd1, 2'd0));
      activate(7'd5, 2'd0, 1'b1, 2'd3, 2'd1, 2'd0);
      b = random_tuple();
      learn_flow(b, 2'd2, isolation_queue(2'd2, 2'd1, 2'd0));
      lookup(1, a, 2'd2, 3'd3, got);
      expect_queue(got, normal_queue(2'd2, 3'd3), "entry of the old generation");

      // The buffer drains and the slots stop once the slice is idle
      idle(40);
      idle_slots = slots;
      idle(100);
      if (slots != idle_slots) fail("update slots in an idle slice");
    end
  endtask

  // Every learn that does not enter gives one stat_learn_drop pulse, also
  // when both lanes drop learns in every cycle for long
  task automatic learn_drop_stream(input integer pairs);
    reg [103:0] flow;
    integer     l;
    integer     n;
    integer     id;
    integer     pushed;
    integer     first_id;
    integer     quiet;
    integer     guard;
    integer     prior_drops;
    integer     prior_reports;
    integer     learns;
    integer     expected;
    integer     cycles;
    begin
      prior_drops = drops;
      prior_reports = reports;
      cycles = cyc;
      pushed = 0;
      first_id = next_id;

      // Keep both lanes fed with new flows of the learning port
      while (pushed < 2 * pairs) begin
        @(negedge clk);
        for (l = 0; l < 2; l = l + 1) begin
          if (pushed < 2 * pairs && (lane_tail[l] - lane_head[l] + 256) % 256 < 4) begin
            flow = random_tuple();
            push_desc(l, flow, 2'd2, 3'd0, -1, id);
            pushed = pushed + 1;
          end
        end
      end
      wait_id(id);
      cycles = cyc - cycles;

      // Check that every new flow missed
      for (n = 0; n < pushed; n = n + 1) begin
        id = (first_id + n) % RECORDS;
        if (d_result[id] !== normal_queue(2'd2, 3'd0)) begin
          fail("new flow of a learn stream did not miss");
        end
      end

      // Wait until the owed pulses have all left
      quiet = 0;
      guard = 0;
      while (quiet < 16 && guard < 4000) begin
        @(negedge clk);
        quiet = stat_learn_drop ? 0 : quiet + 1;
        guard = guard + 1;
      end
      if (guard >= 4000) fail("learn drop pulses never stopped");

      learns = reports - prior_reports;
      expected = pushed - learns;
      $display("cycle %0d: %0d new flows in %0d cycles, %0d learned, %0d drop pulses, %0d expected",
               cyc, pushed, cycles, learns, drops - prior_drops, expected);
      if (drops - prior_drops != expected) begin
        errors = errors + 1;
        $display("ERROR cycle %0d: %0d learn drops counted, expected %0d", cyc, drops - prior_drops, expected);
      end
    end
  endtask

  // Two learns drop in every cycle against a full set, so the count owed
  // grows by one a cycle until it saturates at 65535
  task automatic learn_drop_saturation(input integer pairs);
    reg [103:0] a;
    reg [103:0] b;
    reg [103:0] c;
    integer     l;
    integer     id;
    integer     pushed;
    integer     start;
    integer     seen;
    integer     entered;
    integer     total;
    integer     owed;
    integer     modelled;
    integer     quiet;
    integer     guard;
    integer     prior_drops;
    reg         saturated;
    begin
      // Fill one set of the learning port with two live flows
      tuple_in_set(8'h5a, a);
      tuple_in_set(8'h5a, b);
      tuple_in_set(8'h5a, c);
      learn_flow(a, 2'd2, isolation_queue(2'd2, 2'd1, 2'd2));
      learn_flow(b, 2'd2, isolation_queue(2'd2, 2'd1, 2'd2));
      idle(40);

      // Send a third flow of the set on both lanes, and model the count owed
      prior_drops = drops;
      seen = 0;
      start = accepted[0] + accepted[1];
      owed = 0;
      modelled = 0;
      saturated = 1'b0;
      pushed = 0;
      while (pushed < 2 * pairs || owed != 0 || lane_head[0] != lane_tail[0] || lane_head[1] != lane_tail[1]) begin
        @(negedge clk);
        entered = accepted[0] + accepted[1] - start - seen;
        seen = seen + entered;
        total = owed + entered;
        if (total != 0) begin
          modelled = modelled + 1;
          total = total - 1;
        end
        owed = total > 65535 ? 65535 : total;
        for (l = 0; l < 2; l = l + 1) begin
          if (pushed < 2 * pairs && (lane_tail[l] - lane_head[l] + 256) % 256 < 4) begin
            push_desc(l, c, 2'd2, 3'd0, -1, id);
            pushed = pushed + 1;
          end
        end
        if (owed == 65535 && !saturated) begin
          $display("cycle %0d: %0d learns dropped so far, 65535 pulses owed", cyc, seen);
          saturated = 1'b1;
        end
      end
      expect_queue(d_result[id], normal_queue(2'd2, 3'd0), "third flow of a full set");

      // Wait until the owed pulses have all left
      quiet = 0;
      guard = 0;
      while (quiet < 16 && guard < 4000) begin
        @(negedge clk);
        quiet = stat_learn_drop ? 0 : quiet + 1;
        guard = guard + 1;
      end
      if (guard >= 4000) fail("learn drop pulses never stopped");

      $display("cycle %0d: %0d learns dropped against a full set, %0d drop pulses, %0d expected",
               cyc, seen, drops - prior_drops, modelled);
      if (drops - prior_drops != modelled) begin
        errors = errors + 1;
        $display("ERROR cycle %0d: %0d learn drops counted, expected %0d", cyc, drops - prior_drops, modelled);
      end
    end
  endtask

  task automatic test_learn_drop_count();
    begin
      $display("cycle %0d: test learn drop count on both lanes", cyc);
      reset_slice(8);
      cfg_scrub = 1'b0;
      cfg_learn = 1'b1;
      activate(7'd90, 2'd1, 1'b1, 2'd2, 2'd1, 2'd2);
      learn_drop_stream(4);
      learn_drop_stream(24);
      learn_drop_stream(300);
      learn_drop_stream(1500);
      reset_slice(8);
      activate(7'd90, 2'd1, 1'b1, 2'd2, 2'd1, 2'd2);
      learn_drop_saturation(66000);
    end
  endtask

  task automatic run_directed();
    test_learn_and_hit();
    test_way_choice();
    test_both_lanes();
    test_install();
    test_markers();
    test_refresh_and_scrub();
    test_reports();
    test_slot_rate();
    test_check_race();
    test_install_race();
    test_learn_beside_install();
    test_drain_after_final();
    test_command_beside_install();
    test_scrub_gap_limit();
    test_reuse_with_pending_clear();
    test_scrub_beside_writes();
    test_scrub_retry_ages_once();
    test_learn_generation();
    test_every_tree();
    test_reset_mid_traffic();
    test_learn_drop_count();
  endtask

  // Random traffic against a model of the table as the tree manager sees it
  localparam FLOWS = 32;
  localparam RECS = 8;

  reg [103:0] f_tuple  [0:FLOWS-1];
  reg [1:0]   f_egress [0:FLOWS-1];
  reg [47:0]  f_hash   [0:FLOWS-1];
  integer     r_count  [0:FLOWS-1];
  reg [6:0]   r_tree   [0:FLOWS-1][0:RECS-1];
  reg [1:0]   r_gen    [0:FLOWS-1][0:RECS-1];
  reg [5:0]   r_queue  [0:FLOWS-1][0:RECS-1];
  integer     r_since  [0:FLOWS-1][0:RECS-1];
  integer     t_state  [0:127];
  reg [1:0]   t_gen    [0:127];
  reg [5:0]   t_queue  [0:127];
  integer     t_uses   [0:127];
  reg         t_local  [0:127];
  reg         q_open   [0:63];
  integer     q_last_iso   [0:63];
  integer     q_drain_mark [0:63];
  integer     q_final_mark [0:63];
  reg [2:0]   pc_op;
  reg [6:0]   pc_tree;
  reg [1:0]   pc_gen;
  reg [5:0]   pc_queue;
  reg         pc_learn;
  integer     pc_flow;
  integer     random_end;
  integer     random_checked;
  integer     random_hits;

  function automatic integer flow_of(input [47:0] set_sig);
    integer n;
    begin
      flow_of = -1;
      for (n = 0; n < FLOWS; n = n + 1) begin
        if ({f_hash[n][7:0], f_hash[n][47:8]} == set_sig) flow_of = n;
      end
    end
  endfunction

  function automatic live_record(input integer f, input integer r);
    live_record = t_state[r_tree[f][r]] != 0 && t_gen[r_tree[f][r]] == r_gen[f][r];
  endfunction

  task automatic add_record(input integer f, input [6:0] tree);
    integer r;
    begin
      r = r_count[f] % RECS;
      r_tree[f][r] = tree;
      r_gen[f][r] = t_gen[tree];
      r_queue[f][r] = t_queue[tree];
      r_since[f][r] = cyc;
      r_count[f] = r_count[f] + 1;
    end
  endtask

  // Check a flow's assignment against the model
  task automatic random_result(input integer id, input [15:0] word);
    integer f;
    integer r;
    reg     legal;
    reg     owed;
    begin
      f = d_flow[id];
      if (f >= 0) begin
        random_checked = random_checked + 1;
        legal = 1'b0;
        owed = 1'b0;
        for (r = 0; r < RECS && r < r_count[f]; r = r + 1) begin
          if (live_record(f, r)) begin
            if (word[15:14] == 2'd1 && r_queue[f][r] == word[13:8]) legal = 1'b1;
            if (d_accept[id] >= r_since[f][r]) owed = 1'b1;
          end
        end
        if (word[15:14] == 2'd1) begin
          random_hits = random_hits + 1;
          if (!legal) fail("isolated assignment without a live entry");
          if (!q_open[word[13:8]]) fail("isolated assignment to a closed queue");
          q_last_iso[word[13:8]] = cyc;
        end
        else if (owed) begin
          fail("established flow missed");
        end
      end
    end
  endtask

  task automatic random_report(input [55:0] word);
    integer f;
    reg [6:0] tree;
    begin
      f = flow_of(word[47:0]);
      tree = word[54:48];
      if (f < 0) begin
        fail("report of an unknown flow");
      end
      else if (t_state[tree] == 0 || !t_local[tree] || t_queue[tree][5:4] != f_egress[f]) begin
        fail("report into an unexpected tree");
      end
      else begin
        add_record(f, tree);
      end
    end
  endtask

  task automatic random_marker(input [15:0] word);
    begin
      if (word[15:14] == 2'd2 && !word[5]) q_drain_mark[word[13:8]] = cyc;
      if (word[15:14] == 2'd2 && word[5]) begin
        q_final_mark[word[13:8]] = cyc;
        close_queue(word[13:8]);
      end
    end
  endtask

  // Free the tree that owns a queue when its final marker leaves
  task automatic close_queue(input [5:0] queue);
    integer n;
    begin
      q_open[queue] = 1'b0;
      for (n = 0; n < 128; n = n + 1) begin
        if (t_state[n] != 0 && t_queue[n] == queue) t_state[n] = 0;
      end
    end
  endtask

  // Apply an acknowledged command to the model
  task automatic random_ack(input [15:0] word);
    integer f;
    integer r;
    reg     hit;
    begin
      case (pc_op)
        OP_ACTIVATE: begin
          t_state[pc_tree] = 1;
          t_gen[pc_tree] = pc_gen;
          t_queue[pc_tree] = pc_queue;
          t_local[pc_tree] = pc_learn;
          q_open[pc_queue] = 1'b1;
        end
        OP_DRAIN: begin
          if (t_state[pc_tree] != 0) t_state[pc_tree] = 2;
        end
        OP_CHECK: begin
          // After status 2 the tree stays open until its final marker leaves
          if (word[5:3] != 3'd2) begin
            t_state[pc_tree] = 0;
            q_open[pc_queue] = 1'b0;
          end
          if (word[5:3] == 3'd1 && q_last_iso[pc_queue] > q_drain_mark[pc_queue]) begin
            fail("clean check after an isolated assignment");
          end
        end
        OP_INSTALL: begin
          if (word[5:3] == 3'd0) begin
            add_record(pc_flow, pc_tree);
          end
          else if (word[5:3] == 3'd1) begin
            f = pc_flow;
            hit = 1'b0;
            for (r = 0; r < RECS && r < r_count[f]; r = r + 1) begin
              if (live_record(f, r)) hit = 1'b1;
            end
            if (!hit) fail("install hit without a live entry");
          end
        end
        default: begin
        end
      endcase
    end
  endtask

  // Tree manager stand-in
  task automatic random_command(input [2:0] op, input [6:0] tree, input learn, input [5:0] queue,
                                input integer flow, output [2:0] status);
    reg [103:0] tuple;
    begin
      pc_op = op;
      pc_tree = tree;
      pc_gen = t_gen[tree];
      pc_queue = queue;
      pc_learn = learn;
      pc_flow = flow;
      tuple = flow >= 0 ? f_tuple[flow] : 104'd0;
      if (op == OP_ACTIVATE) begin
        pc_gen = t_uses[tree][1:0];
      end
      command(op, learn, tree, pc_gen, queue[5:4], queue[3:2], queue[1:0], tuple, status);
    end
  endtask

  task automatic wait_queue_marker(input [5:0] queue, input final_marker, input integer since);
    integer guard;
    begin
      guard = 0;
      while ((final_marker ? q_final_mark[queue] : q_drain_mark[queue]) < since && guard < 300) begin
        @(negedge clk);
        guard = guard + 1;
      end
      if (guard >= 300) fail("marker of a released tree missing");
    end
  endtask

  integer next_tree;

  task automatic pick_tree(output integer tree);
    integer n;
    begin
      tree = -1;
      for (n = 0; n < 128 && tree < 0; n = n + 1) begin
        if (t_state[(next_tree + n) % 128] == 0 && t_uses[(next_tree + n) % 128] < 3) begin
          tree = (next_tree + n) % 128;
        end
      end
      next_tree = (next_tree + 7) % 128;
    end
  endtask

  task automatic pick_queue(input [1:0] egress, output integer queue);
    integer n;
    integer start;
    begin
      queue = -1;
      start = $urandom % 16;
      for (n = 0; n < 16 && queue < 0; n = n + 1) begin
        if (!q_open[{egress, 4'd0} + (start + n) % 16]) queue = {egress, 4'd0} + (start + n) % 16;
      end
    end
  endtask

  task automatic random_manager();
    integer choice;
    integer tree;
    integer queue;
    integer k;
    integer f;
    integer since;
    reg [1:0] egress;
    reg [2:0] status;
    begin
      while (cyc < random_end) begin
        choice = $urandom % 100;
        egress = $urandom % 4;
        if (choice < 45) begin
          // Activate a locally rooted tree, or a downstream one with installs
          pick_tree(tree);
          pick_queue(egress, queue);
          if (tree >= 0 && queue >= 0) begin
            t_uses[tree] = t_uses[tree] + 1;
            random_command(OP_ACTIVATE, tree, choice < 30, queue, -1, status);
            if (choice >= 30) begin
              for (k = 0; k < 3; k = k + 1) begin
                f = $urandom % FLOWS;
                if (f_egress[f] == egress) begin
                  random_command(OP_INSTALL, tree, 1'b0, queue, f, status);
                end
              end
            end
          end
        end
        else if (choice < 80) begin
          // Release a live tree
          tree = -1;
          for (k = 0; k < 128 && tree < 0; k = k + 1) begin
            if (t_state[(k + choice * 3) % 128] == 1) tree = (k + choice * 3) % 128;
          end
          if (tree >= 0) begin
            queue = t_queue[tree];
            since = cyc;
            random_command(OP_DRAIN, tree, 1'b0, queue, -1, status);
            wait_queue_marker(queue, 1'b0, since);
            idle($urandom % 40);
            since = cyc;
            random_command(OP_CHECK, tree, 1'b0, queue, -1, status);
            if (status == 3'd2) begin
              wait_queue_marker(queue, 1'b1, since);
            end
            else if (status != 3'd1) begin
              fail("check status");
            end
          end
        end
        else if (choice < 85) begin
          pick_queue(egress, queue);
          if (queue >= 0) begin
            random_command(OP_PURGE, 7'd0, 1'b0, queue, -1, status);
          end
        end
        else begin
          cfg_scrub = ($urandom % 4) != 0;
          cfg_scrub_gap = $urandom % 12;
          cfg_learn = ($urandom % 10) != 0;
        end
        idle(10 + $urandom % 120);
      end
    end
  endtask

  task automatic random_traffic();
    integer l;
    integer f;
    integer id;
    integer load;
    begin
      load = 85;
      while (cyc < random_end) begin
        @(negedge clk);
        if ($urandom % 500 == 0) begin
          load = 40 + $urandom % 61;
        end
        f = $urandom % FLOWS;
        if ($urandom % 10 == 0 && (lane_tail[0] - lane_head[0] + 256) % 256 < 2
            && (lane_tail[1] - lane_head[1] + 256) % 256 < 2) begin
          push_desc(0, f_tuple[f], f_egress[f], 3'd1, f, id);
          push_desc(1, f_tuple[f], f_egress[f], 3'd2, f, id);
        end
        else begin
          for (l = 0; l < 2; l = l + 1) begin
            f = $urandom % FLOWS;
            if ((lane_tail[l] - lane_head[l] + 256) % 256 < 2 && $urandom % 100 < load) begin
              push_desc(l, f_tuple[f], f_egress[f], $urandom % 8, f, id);
            end
          end
        end
      end
    end
  endtask

  task automatic run_random();
    integer n;
    integer r;
    integer length;
    integer start_accepted;
    integer start_cycle;
    reg [7:0] sets [0:7];
    begin
      length = 20000;
      if ($value$plusargs("cycles=%d", length)) begin
        $display("random run of %0d cycles", length);
      end
      for (n = 0; n < 8; n = n + 1) begin
        sets[n] = $urandom;
      end
      for (n = 0; n < FLOWS; n = n + 1) begin
        tuple_in_set(sets[n % 8], f_tuple[n]);
        f_egress[n] = $urandom % 4;
        f_hash[n] = flow_hash(f_tuple[n]);
        r_count[n] = 0;
      end
      for (n = 0; n < 128; n = n + 1) begin
        t_state[n] = 0;
        t_gen[n] = 2'd0;
        t_uses[n] = 0;
        t_local[n] = 1'b0;
        t_queue[n] = 6'd0;
      end
      for (n = 0; n < 64; n = n + 1) begin
        q_open[n] = 1'b0;
        q_last_iso[n] = -1;
        q_drain_mark[n] = -1;
        q_final_mark[n] = -1;
      end
      next_tree = 0;
      random_checked = 0;
      random_hits = 0;
      cfg_scrub = 1'b1;
      cfg_scrub_gap = 16'd4;
      random_mode = 1'b1;
      random_end = cyc + length;
      start_accepted = accepted[0] + accepted[1];
      start_cycle = cyc;
      fork
        random_manager();
        random_traffic();
      join
      idle(40);
      random_mode = 1'b0;
      $display("cycle %0d: %0d flow assignments checked, %0d isolated, %0d lookups per 100 lane cycles",
               cyc, random_checked, random_hits,
               (accepted[0] + accepted[1] - start_accepted) * 50 / (cyc - start_cycle));
      if (random_hits < random_checked / 20) fail("too few hits to be a test");
    end
  endtask

  // Main sequence
  reg [8*32-1:0] test_name;
  integer seed;

  initial begin
    errors = 0;
    cyc = 0;
    reset_cycles = 0;
    random_mode = 1'b0;
    in_reset = 1;
    ready_cycle = -1;
    next_id = 0;
    lane_head[0] = 0;
    lane_head[1] = 0;
    lane_tail[0] = 0;
    lane_tail[1] = 0;
    accepted[0] = 0;
    accepted[1] = 0;
    markers = 0;
    reports = 0;
    passes = 0;
    drops = 0;
    acks = 0;
    slots = 0;
    last_slot = -100;
    last_ack = 16'd0;
    last_ack_cycle = 0;
    command_cycle = 0;
    rst_n = 1'b0;
    desc_valid = 2'b00;
    desc_data = 256'd0;
    cmd_valid = 1'b0;
    cmd_data = 72'd0;
    rpt_ready = 1'b1;
    cfg_learn = 1'b1;
    cfg_scrub = 1'b0;
    cfg_scrub_gap = 16'd0;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "directed";
    end

    reset_slice(8);
    if (test_name == "directed") begin
      run_directed();
    end
    else if (test_name == "random") begin
      run_random();
    end
    else begin
      fail("unknown test");
    end

    idle(20);
    $display("accepted %0d + %0d descriptors, %0d slots, %0d markers, %0d reports, %0d passes, %0d drops",
             accepted[0], accepted[1], slots, markers, reports, passes, drops);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2000000.0);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
