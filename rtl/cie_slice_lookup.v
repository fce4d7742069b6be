// Lookup pipeline of one lane
module cie_slice_lookup (
  input  wire        clk,
  input  wire        rst_n,

  // hash cycle
  input  wire [1:0]  kind,
  input  wire [7:0]  set,
  input  wire [39:0] sig,
  input  wire [1:0]  egress,
  input  wire [2:0]  tc,

  // compare cycle
  input  wire [58:0] copy0,
  input  wire [58:0] copy1,
  input  wire [1:0]  found,
  input  wire [58:0] word0,
  input  wire [58:0] word1,

  // tree state of both ways, read in the compare cycle
  output wire [13:0] read_tree,
  input  wire [3:0]  read_state,
  input  wire [3:0]  read_gen,

  // tree-state change made at the last clock edge
  input  wire        changed,
  input  wire [6:0]  changed_tree,
  input  wire [1:0]  changed_state,
  input  wire        changed_gen_valid,
  input  wire [1:0]  changed_gen,

  // hit register
  output reg  [1:0]  hit_kind,
  output reg  [7:0]  hit_set,
  output reg  [39:0] hit_sig,
  output reg  [1:0]  hit_egress,
  output reg  [2:0]  hit_tc,
  output reg  [58:0] hit_entry0,
  output reg  [58:0] hit_entry1,
  output reg  [1:0]  hit_candidate,
  output wire [3:0]  tree_state,
  output wire [3:0]  tree_gen
);

  reg [1:0]  read_kind;
  reg [7:0]  read_set;
  reg [39:0] read_sig;
  reg [1:0]  read_egress;
  reg [2:0]  read_tc;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_kind <= 2'd0;
      hit_kind <= 2'd0;
    end
    else begin
      read_kind <= kind;
      hit_kind <= read_kind;
    end
  end

  always @(posedge clk) begin
    read_set <= set;
    read_sig <= sig;
    read_egress <= egress;
    read_tc <= tc;
  end

  // Override the SRAM word with the newest buffer entry
  wire [58:0] newest0;
  wire [58:0] newest1;
  wire [1:0]  candidate;

  assign newest0 = found[0] ? copy0 : word0;
  assign newest1 = found[1] ? copy1 : word1;

  // Compare signature and egress port
  assign candidate[0] = newest0[58] & (newest0[57:18] == read_sig) & (newest0[7:6] == read_egress);
  assign candidate[1] = newest1[58] & (newest1[57:18] == read_sig) & (newest1[7:6] == read_egress);

  assign read_tree = {newest1[17:11], newest0[17:11]};

  reg [3:0] state_q;
  reg [3:0] gen_q;

  always @(posedge clk) begin
    state_q <= read_state;
    gen_q <= read_gen;
    hit_set <= read_set;
    hit_sig <= read_sig;
    hit_egress <= read_egress;
    hit_tc <= read_tc;
    hit_entry0 <= newest0;
    hit_entry1 <= newest1;
    hit_candidate <= candidate;
  end

  // Apply the command that changed a tree at the last edge, after the read
  wire [1:0] same_tree;

  assign same_tree[0] = changed & (hit_entry0[17:11] == changed_tree);
  assign same_tree[1] = changed & (hit_entry1[17:11] == changed_tree);
  assign tree_state[1:0] = same_tree[0] ? changed_state : state_q[1:0];
  assign tree_state[3:2] = same_tree[1] ? changed_state : state_q[3:2];
  assign tree_gen[1:0] = (same_tree[0] & changed_gen_valid) ? changed_gen : gen_q[1:0];
  assign tree_gen[3:2] = (same_tree[1] & changed_gen_valid) ? changed_gen : gen_q[3:2];

endmodule
