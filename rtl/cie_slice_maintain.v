// Install and scrub decisions
module cie_slice_maintain (
  // lane-0 hit register
  input  wire [1:0]  kind,
  input  wire [39:0] sig,
  input  wire [1:0]  egress,
  input  wire [58:0] entry0,
  input  wire [58:0] entry1,
  input  wire [1:0]  candidate,

  // state of each way's tree
  input  wire [3:0]  tree_state,
  input  wire [3:0]  tree_gen,

  // install command
  input  wire [6:0]  install_tree,
  input  wire [1:0]  install_tgen,
  input  wire [1:0]  install_iq,
  input  wire [1:0]  install_qgen,

  // ways already scrubbed in this set
  input  wire [1:0]  scrub_done,

  output wire        install_write,
  output wire        install_way,
  output wire [58:0] install_entry,
  output wire [1:0]  install_status,
  output wire [1:0]  scrub_write,
  output wire [58:0] scrub_entry0,
  output wire [58:0] scrub_entry1
);

  localparam [1:0] KIND_INSTALL = 2'd2;
  localparam [1:0] KIND_SCRUB   = 2'd3;
  localparam [1:0] TREE_FREE    = 2'd0;

  wire is_install;
  wire is_scrub;

  assign is_install = kind == KIND_INSTALL;
  assign is_scrub = kind == KIND_SCRUB;

  // Classify both ways
  wire valid0;
  wire valid1;
  wire live0;
  wire live1;
  wire dead0;
  wire dead1;

  assign valid0 = entry0[58];
  assign valid1 = entry1[58];
  assign live0 = valid0 & (tree_state[1:0] != TREE_FREE) & (tree_gen[1:0] == entry0[10:9]);
  assign live1 = valid1 & (tree_state[3:2] != TREE_FREE) & (tree_gen[3:2] == entry1[10:9]);
  assign dead0 = valid0 & ~live0;
  assign dead1 = valid1 & ~live1;

  // Leave a flow that hits, else take a way as a learn would
  wire hit;
  wire free_found;
  wire older1;

  assign hit = (candidate[0] & live0) | (candidate[1] & live1);
  assign free_found = ~live0 | ~live1;
  assign older1 = entry1[1:0] > entry0[1:0];

  assign install_write = is_install & ~hit & free_found;
  assign install_way = valid0 & (~valid1 | (dead1 & (~dead0 | older1)));
  assign install_entry = {1'b1, sig, install_tree, install_tgen, 1'b1, egress, install_iq, install_qgen, 2'd0};
  assign install_status = hit ? 2'd1 : (free_found ? 2'd0 : 2'd2);

  // Invalidate dead entries and age live ones
  assign scrub_write[0] = is_scrub & ~scrub_done[0] & (dead0 | (live0 & (entry0[1:0] != 2'd3)));
  assign scrub_write[1] = is_scrub & ~scrub_done[1] & (dead1 | (live1 & (entry1[1:0] != 2'd3)));
  assign scrub_entry0 = dead0 ? 59'd0 : {entry0[58:2], entry0[1:0] + 2'd1};
  assign scrub_entry1 = dead1 ? 59'd0 : {entry1[58:2], entry1[1:0] + 2'd1};

endmodule
