// Queue decision of one lane
module cie_slice_decide (
  // hit register
  input  wire [1:0]  kind,
  input  wire [39:0] sig,
  input  wire [1:0]  egress,
  input  wire [2:0]  tc,
  input  wire [58:0] entry0,
  input  wire [58:0] entry1,
  input  wire [1:0]  candidate,

  // state of each way's tree
  input  wire [3:0]  tree_state,
  input  wire [3:0]  tree_gen,

  // learn registers
  input  wire        learn_enable,
  input  wire [3:0]  learn_valid,
  input  wire [27:0] learn_tree,
  input  wire [7:0]  learn_gen,
  input  wire [7:0]  learn_iq,
  input  wire [7:0]  learn_qgen,

  // way taken by the other lane's learn into this set
  input  wire        avoid,
  input  wire        avoid_way,

  output wire        assign_valid,
  output wire [15:0] assign_queue,
  output wire [1:0]  mark,
  output wire        learn_try,
  output wire        write,
  output wire        write_learn,
  output wire        write_way,
  output wire [58:0] write_entry
);

  localparam [1:0] KIND_DESC = 2'd1;
  localparam [1:0] TREE_FREE = 2'd0;

  wire is_desc;

  assign is_desc = kind == KIND_DESC;

  // Classify both ways
  wire valid0;
  wire valid1;
  wire live0;
  wire live1;
  wire dead0;
  wire dead1;
  wire usable0;
  wire usable1;

  assign valid0 = entry0[58];
  assign valid1 = entry1[58];
  assign live0 = valid0 & (tree_state[1:0] != TREE_FREE) & (tree_gen[1:0] == entry0[10:9]);
  assign live1 = valid1 & (tree_state[3:2] != TREE_FREE) & (tree_gen[3:2] == entry1[10:9]);
  assign dead0 = valid0 & ~live0;
  assign dead1 = valid1 & ~live1;
  assign usable0 = ~live0;
  assign usable1 = ~live1;

  // Take the live way whose signature and egress match
  wire        hit0;
  wire        hit;
  wire        hit_way;
  wire [58:0] hit_entry;

  assign hit0 = candidate[0] & live0;
  assign hit = hit0 | (candidate[1] & live1);
  assign hit_way = ~hit0;
  assign hit_entry = hit0 ? entry0 : entry1;

  // Choose a way for a new entry: invalid first, then the older dead way
  wire older1;
  wire rule_way;
  wire free_way;
  wire free_found;

  assign older1 = entry1[1:0] > entry0[1:0];
  assign rule_way = valid0 & (~valid1 | (dead1 & (~dead0 | older1)));
  assign free_way = avoid ? ~avoid_way : rule_way;
  assign free_found = avoid ? (avoid_way ? usable0 : usable1) : (usable0 | usable1);

  // Form the queue assignment
  assign assign_valid = is_desc;
  assign assign_queue = hit ? {2'd1, hit_entry[7:6], hit_entry[5:4], hit_entry[3:2], 8'd0}
                            : {2'd0, egress, tc, 9'd0};
  assign mark[0] = is_desc & hit0;
  assign mark[1] = is_desc & ~hit0 & candidate[1] & live1;

  // Select the learn register of the egress port
  wire       port_learn;
  wire [6:0] port_tree;
  wire [1:0] port_gen;
  wire [1:0] port_iq;
  wire [1:0] port_qgen;

  assign port_learn = learn_valid[egress];
  assign port_tree = learn_tree[7*egress +: 7];
  assign port_gen = learn_gen[2*egress +: 2];
  assign port_iq = learn_iq[2*egress +: 2];
  assign port_qgen = learn_qgen[2*egress +: 2];

  // Request a learn on a miss, a refresh on a hit with a nonzero age
  wire        refresh;
  wire [58:0] learn_entry;
  wire [58:0] refresh_entry;

  assign learn_try = is_desc & ~hit & learn_enable & port_learn;
  assign refresh = is_desc & hit & (hit_entry[1:0] != 2'd0);
  assign learn_entry = {1'b1, sig, port_tree, port_gen, 1'b0, egress, port_iq, port_qgen, 2'd0};
  assign refresh_entry = {hit_entry[58:2], 2'd0};

  assign write_learn = learn_try & free_found;
  assign write = refresh | write_learn;
  assign write_way = refresh ? hit_way : free_way;
  assign write_entry = refresh ? refresh_entry : learn_entry;

endmodule
