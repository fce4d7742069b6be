// Commands, acknowledgments and markers
module cie_slice_commands (
  input  wire        clk,
  input  wire        rst_n,

  // north-edge command input
  input  wire        cmd_valid,
  input  wire [71:0] cmd_data,

  // tree-state commands
  output wire        activate,
  output wire        drain,
  output wire        check,
  output wire        learn,
  output wire [6:0]  tree,
  output wire [1:0]  tgen,
  output wire [1:0]  egress,
  output wire [1:0]  iq,
  output wire [1:0]  qgen,
  input  wire        assigned,

  // install waiting for its lookup
  output wire        install_wait,
  output wire [7:0]  install_set,
  output wire [39:0] install_sig,
  output wire [6:0]  install_tree,
  output wire [1:0]  install_tgen,
  output wire [1:0]  install_egress,
  output wire [1:0]  install_iq,
  output wire [1:0]  install_qgen,
  input  wire        install_issue,
  input  wire        install_done,
  input  wire        install_retry,
  input  wire [1:0]  install_status,

  // markers waiting for a free lane-1 cycle
  output wire        marker_wait,
  output wire [7:0]  marker,
  output wire [6:0]  marker_tree,
  input  wire        marker_pop,

  // north-edge acknowledgment output
  output wire        ack_valid,
  output wire [15:0] ack_data
);

  localparam [2:0] OP_ACTIVATE = 3'd1;
  localparam [2:0] OP_DRAIN    = 3'd2;
  localparam [2:0] OP_CHECK    = 3'd3;
  localparam [2:0] OP_INSTALL  = 3'd4;
  localparam [2:0] OP_PURGE    = 3'd5;

  // Capture the command, less its reserved bits
  reg        command_valid;
  reg [66:0] command;

  always @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end
    else begin
      command_valid <= cmd_valid;
    end
  end

  always @(posedge clk) begin
    command <= {cmd_data[71:53], cmd_data[47:0]};
  end

  wire [2:0] op;
  wire       install;
  wire       purge;

  assign op = command[66:64];
  assign activate = command_valid & (op == OP_ACTIVATE);
  assign drain = command_valid & (op == OP_DRAIN);
  assign check = command_valid & (op == OP_CHECK);
  assign install = command_valid & (op == OP_INSTALL);
  assign purge = command_valid & (op == OP_PURGE);
  assign learn = command[63];
  assign tree = command[62:56];
  assign tgen = command[55:54];
  assign egress = command[53:52];
  assign iq = command[51:50];
  assign qgen = command[49:48];

  // Hold an install until its lookup decides
  reg        install_active;
  reg        install_pending;
  reg [7:0]  install_set_q;
  reg [39:0] install_sig_q;
  reg [6:0]  install_tree_q;
  reg [1:0]  install_tgen_q;
  reg [1:0]  install_egress_q;
  reg [1:0]  install_iq_q;
  reg [1:0]  install_qgen_q;
  wire       install_load;

  assign install_load = install & ~install_active;

  always @(posedge clk) begin
    if (!rst_n) begin
      install_active <= 1'b0;
      install_pending <= 1'b0;
    end
    else begin
      if (install_load) begin
        install_active <= 1'b1;
      end
      else if (install_done) begin
        install_active <= 1'b0;
      end
      if (install_load || install_retry) begin
        install_pending <= 1'b1;
      end
      else if (install_issue) begin
        install_pending <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (install_load) begin
      install_set_q <= command[47:40];
      install_sig_q <= command[39:0];
      install_tree_q <= tree;
      install_tgen_q <= tgen;
      install_egress_q <= egress;
      install_iq_q <= iq;
      install_qgen_q <= qgen;
    end
  end

  assign install_wait = install_pending;
  assign install_set = install_set_q;
  assign install_sig = install_sig_q;
  assign install_tree = install_tree_q;
  assign install_tgen = install_tgen_q;
  assign install_egress = install_egress_q;
  assign install_iq = install_iq_q;
  assign install_qgen = install_qgen_q;

  // Queue markers: {purge, final, egress, iq, qgen}
  reg  [31:0] marker_store;
  reg  [1:0]  marker_head;
  reg  [1:0]  marker_tail;
  reg  [2:0]  marker_count;
  reg         final_q;
  wire [1:0]  marker_slot;
  wire [2:0]  marker_used;
  wire        marker_room;
  wire        marker_push;
  wire [7:0]  marker_word;

  // Write every candidate marker. A final marker is counted one cycle
  // later, when the assignment bit of its check is known, and a marker
  // written in that cycle goes behind it.
  assign marker_slot = marker_tail + {1'b0, final_q};
  assign marker_used = marker_count + {2'd0, final_q};
  assign marker_room = marker_used != 3'd4;
  assign marker_push = (drain | purge) & marker_room;
  assign marker_word = {purge, check, egress, iq, qgen};

  // Keep the tree of each marker, so that a final marker frees its tree
  // when it leaves
  reg  [27:0] marker_tree_store;

  always @(posedge clk) begin
    if ((drain || check || purge) && marker_room) begin
      marker_tree_store[7*marker_slot +: 7] <= tree;
    end
  end

  always @(posedge clk) begin
    if ((drain || check || purge) && marker_room) begin
      marker_store[8*marker_slot +: 8] <= marker_word;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      final_q <= 1'b0;
      marker_head <= 2'd0;
      marker_tail <= 2'd0;
      marker_count <= 3'd0;
    end
    else begin
      final_q <= check & assigned & marker_room;
      marker_tail <= marker_slot + {1'b0, marker_push};
      if (marker_pop) begin
        marker_head <= marker_head + 2'd1;
      end
      marker_count <= marker_used + {2'd0, marker_push} - {2'd0, marker_pop};
    end
  end

  assign marker_wait = marker_count != 3'd0;
  assign marker = marker_store[8*marker_head +: 8];
  assign marker_tree = marker_tree_store[7*marker_head +: 7];

  // Acknowledge register and tree-state commands in the next cycle. An
  // install acknowledgment that meets one waits a cycle.
  reg        ack_valid_q;
  reg [15:0] ack_data_q;
  reg        install_ack_wait;
  reg [1:0]  install_ack_status;
  wire       immediate;
  wire [2:0] immediate_status;
  wire       install_ack;

  assign immediate = command_valid & (op != OP_INSTALL);
  assign immediate_status = check ? (assigned ? 3'd2 : 3'd1) : 3'd0;
  assign install_ack = install_done | install_ack_wait;

  always @(posedge clk) begin
    if (install_done) begin
      install_ack_status <= install_status;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ack_valid_q <= 1'b0;
      install_ack_wait <= 1'b0;
    end
    else begin
      ack_valid_q <= immediate | install_ack;
      install_ack_wait <= install_ack & immediate;
    end
  end

  always @(posedge clk) begin
    if (immediate) begin
      ack_data_q <= {op, tree, immediate_status, 3'd0};
    end
    else if (install_done) begin
      ack_data_q <= {OP_INSTALL, install_tree_q, 1'b0, install_status, 3'd0};
    end
    else if (install_ack_wait) begin
      ack_data_q <= {OP_INSTALL, install_tree_q, 1'b0, install_ack_status, 3'd0};
    end
    else begin
      ack_data_q <= 16'd0;
    end
  end

  assign ack_valid = ack_valid_q;
  assign ack_data = ack_data_q;

endmodule
