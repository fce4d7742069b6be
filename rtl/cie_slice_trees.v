// Tree state and learn registers
module cie_slice_trees (
  input  wire        clk,
  input  wire        rst_n,

  // tree-state commands
  input  wire        activate,
  input  wire        drain,
  input  wire        check,
  input  wire        learn,
  input  wire [6:0]  tree,
  input  wire [1:0]  tgen,
  input  wire [1:0]  egress,
  input  wire [1:0]  iq,
  input  wire [1:0]  qgen,
  output wire        assigned,
  // final marker leaving, which frees its tree
  input  wire        final_gone,
  input  wire [6:0]  final_tree,

  // isolated assignments, one per lane and way, lane 0 way 0 first
  input  wire [3:0]  mark,
  input  wire [27:0] mark_tree,

  // four read ports, in the same order
  input  wire [27:0] read_tree,
  output wire [7:0]  read_state,
  output wire [7:0]  read_gen,

  // change made at the last edge
  output wire        changed,
  output wire [6:0]  changed_tree,
  output wire [1:0]  changed_state,
  output wire        changed_gen_valid,
  output wire [1:0]  changed_gen,

  // learn register per egress port
  output wire [3:0]  learn_valid,
  output wire [27:0] learn_tree,
  output wire [7:0]  learn_gen,
  output wire [7:0]  learn_iq,
  output wire [7:0]  learn_qgen
);

  localparam [1:0] TREE_FREE     = 2'd0;
  localparam [1:0] TREE_ACTIVE   = 2'd1;
  localparam [1:0] TREE_DRAINING = 2'd2;

  reg [255:0] state;
  reg [255:0] generation;
  reg [127:0] isolated;

  wire [127:0] command_select;
  wire [127:0] mark_select;
  wire [127:0] free_select;

  genvar t;
  generate
    for (t = 0; t < 128; t = t + 1) begin : decode
      localparam [6:0] INDEX = t;
      assign command_select[t] = tree == INDEX;
      assign free_select[t] = state[2*t +: 2] == TREE_FREE;
      assign mark_select[t] = (mark[0] & (mark_tree[6:0] == INDEX))
                            | (mark[1] & (mark_tree[13:7] == INDEX))
                            | (mark[2] & (mark_tree[20:14] == INDEX))
                            | (mark[3] & (mark_tree[27:21] == INDEX));
    end
  endgenerate

  // Keep a freed tree free on a drain sent again. Its entries died with its
  // final marker, and a drain that made them live again would send their
  // flows back behind that marker.
  wire command_free = |(free_select & command_select);
  wire drain_held = drain & ~command_free;

  // Update the state of the commanded tree
  integer n;
  integer m;
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= 256'd0;
    end
    else begin
      for (n = 0; n < 128; n = n + 1) begin
        if (command_select[n]) begin
          if (activate) begin
            state[2*n +: 2] <= TREE_ACTIVE;
          end
          else if (drain_held) begin
            state[2*n +: 2] <= TREE_DRAINING;
          end
          else if (check && !assigned) begin
            state[2*n +: 2] <= TREE_FREE;
          end
        end
        if (final_gone && final_tree == n[6:0]) begin
          state[2*n +: 2] <= TREE_FREE;
        end
      end
    end
  end

  always @(posedge clk) begin
    for (m = 0; m < 128; m = m + 1) begin
      if (activate && command_select[m]) begin
        generation[2*m +: 2] <= tgen;
      end
    end
  end

  // Set the assignment bit on every isolated assignment. A drain or check
  // in the same cycle wins, because its marker follows that assignment.
  always @(posedge clk) begin
    if (!rst_n) begin
      isolated <= 128'd0;
    end
    else begin
      isolated <= (isolated | mark_select) & ~({128{drain | check}} & command_select);
    end
  end

  // Count this cycle's assignments for a check of the same tree. The
  // late marks meet early index compares, to keep the path short.
  assign assigned = |(isolated & command_select)
                  | (mark[0] & (mark_tree[6:0] == tree))
                  | (mark[1] & (mark_tree[13:7] == tree))
                  | (mark[2] & (mark_tree[20:14] == tree))
                  | (mark[3] & (mark_tree[27:21] == tree));

  // Record the change for lookups that read the state before it
  reg       changed_q;
  reg [6:0] changed_tree_q;
  reg [1:0] changed_state_q;
  reg       changed_gen_valid_q;
  reg [1:0] changed_gen_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      changed_q <= 1'b0;
    end
    else begin
      changed_q <= activate | drain_held | (check & ~assigned) | final_gone;
    end
  end

  always @(posedge clk) begin
    changed_tree_q <= final_gone ? final_tree : tree;
    changed_state_q <= activate ? TREE_ACTIVE : (drain ? TREE_DRAINING : TREE_FREE);
    changed_gen_valid_q <= activate;
    changed_gen_q <= tgen;
  end

  assign changed = changed_q;
  assign changed_tree = changed_tree_q;
  assign changed_state = changed_state_q;
  assign changed_gen_valid = changed_gen_valid_q;
  assign changed_gen = changed_gen_q;

  // Read ports
  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : port
      assign read_state[2*p +: 2] = state[2*read_tree[7*p +: 7] +: 2];
      assign read_gen[2*p +: 2] = generation[2*read_tree[7*p +: 7] +: 2];
    end
  endgenerate

  // Learn registers
  reg [3:0]  lr_valid;
  reg [27:0] lr_tree;
  reg [7:0]  lr_gen;
  reg [7:0]  lr_iq;
  reg [7:0]  lr_qgen;

  integer e;
  integer f;
  always @(posedge clk) begin
    for (e = 0; e < 4; e = e + 1) begin
      if (activate && learn && egress == e[1:0]) begin
        lr_tree[7*e +: 7] <= tree;
        lr_gen[2*e +: 2] <= tgen;
        lr_iq[2*e +: 2] <= iq;
        lr_qgen[2*e +: 2] <= qgen;
      end
      else if (activate && lr_tree[7*e +: 7] == tree) begin
        lr_gen[2*e +: 2] <= tgen;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      lr_valid <= 4'd0;
    end
    else begin
      for (f = 0; f < 4; f = f + 1) begin
        if (activate && learn && egress == f[1:0]) begin
          lr_valid[f] <= 1'b1;
        end
        else if ((drain || (activate && !learn)) && lr_tree[7*f +: 7] == tree) begin
          lr_valid[f] <= 1'b0;
        end
      end
    end
  end

  assign learn_valid = lr_valid;
  assign learn_tree = lr_tree;
  assign learn_gen = lr_gen;
  assign learn_iq = lr_iq;
  assign learn_qgen = lr_qgen;

endmodule
