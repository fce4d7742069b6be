// Pending-update buffer
module cie_slice_pub #(
  parameter DEPTH = 16
) (
  input  wire        clk,
  input  wire        rst_n,

  // search in the hash cycle
  input  wire [7:0]  search_set0,
  input  wire [7:0]  search_set1,

  // newest copies in the compare cycle
  output wire [58:0] copy_lane0_way0,
  output wire [58:0] copy_lane0_way1,
  output wire [58:0] copy_lane1_way0,
  output wire [58:0] copy_lane1_way1,
  output wire [3:0]  found,

  // entries passed by the entry checks
  input  wire        push_a,
  input  wire [7:0]  push_a_set,
  input  wire        push_a_way,
  input  wire [58:0] push_a_entry,
  input  wire        push_b,
  input  wire [7:0]  push_b_set,
  input  wire        push_b_way,
  input  wire [58:0] push_b_entry,

  // oldest entry, written in an update slot
  input  wire        pop,
  output wire [7:0]  head_set,
  output wire        head_way,
  output wire [58:0] head_entry,

  // occupancy
  output wire        busy,
  output wire        settled,
  output wire        not_full,
  output wire        room_one,
  output wire        room_two
);

  function integer width_of;
    input integer value;
    integer n;
    begin
      width_of = 1;
      for (n = 1; n < 31; n = n + 1) begin
        if ((1 << n) <= value) begin
          width_of = n + 1;
        end
      end
    end
  endfunction

  localparam PTR_BITS = width_of(DEPTH - 1);
  localparam COUNT_BITS = width_of(DEPTH);
  localparam [31:0] LAST_SLOT = DEPTH - 1;
  localparam [31:0] ROOM_ONE_USED = DEPTH - 3;
  localparam [31:0] ROOM_TWO_USED = DEPTH - 4;
  localparam [31:0] ALL_USED = DEPTH;
  localparam [PTR_BITS-1:0] LAST = LAST_SLOT[PTR_BITS-1:0];
  localparam [COUNT_BITS-1:0] FULL = ALL_USED[COUNT_BITS-1:0];
  localparam [COUNT_BITS-1:0] ROOM_ONE = ROOM_ONE_USED[COUNT_BITS-1:0];
  localparam [COUNT_BITS-1:0] ROOM_TWO = ROOM_TWO_USED[COUNT_BITS-1:0];
  localparam [DEPTH-1:0] FIRST = 1;

  // Pick the newest matching entry. Entries below the tail entered after
  // those at or above it whenever the buffer has wrapped, so they win.
  function [DEPTH-1:0] newest;
    input [DEPTH-1:0] match;
    input [DEPTH-1:0] below_tail;
    reg [DEPTH-1:0] wrapped;
    reg [DEPTH-1:0] pick;
    reg [DEPTH-1:0] above;
    integer step;
    begin
      wrapped = match & below_tail;
      pick = (|wrapped) ? wrapped : match;
      above = pick;
      for (step = 1; step < DEPTH; step = step * 2) begin
        above = above | (above >> step);
      end
      newest = pick & ~(above >> 1);
    end
  endfunction

  function [58:0] gather;
    input [DEPTH-1:0] select;
    input [59*DEPTH-1:0] store;
    reg [DEPTH-1:0] column;
    integer field_bit;
    integer k;
    begin
      for (field_bit = 0; field_bit < 59; field_bit = field_bit + 1) begin
        for (k = 0; k < DEPTH; k = k + 1) begin
          column[k] = store[59*k + field_bit];
        end
        gather[field_bit] = |(column & select);
      end
    end
  endfunction

  function [PTR_BITS-1:0] next_slot;
    input [PTR_BITS-1:0] slot;
    begin
      if (slot == LAST) begin
        next_slot = {PTR_BITS{1'b0}};
      end
      else begin
        next_slot = slot + {{(PTR_BITS-1){1'b0}}, 1'b1};
      end
    end
  endfunction

  reg [DEPTH-1:0]      valid;
  reg [8*DEPTH-1:0]    sets;
  reg [DEPTH-1:0]      ways;
  reg [59*DEPTH-1:0]   entries;
  reg [PTR_BITS-1:0]   head;
  reg [PTR_BITS-1:0]   tail;
  reg [COUNT_BITS-1:0] used;

  wire [PTR_BITS-1:0] tail_plus_one;
  wire [PTR_BITS-1:0] tail_plus_two;
  wire [PTR_BITS-1:0] slot_b;
  wire [DEPTH-1:0]    load_a;
  wire [DEPTH-1:0]    load_b;
  wire [DEPTH-1:0]    unload;
  wire [DEPTH-1:0]    match_set0;
  wire [DEPTH-1:0]    match_set1;
  wire [DEPTH-1:0]    below_tail;

  assign tail_plus_one = next_slot(tail);
  assign tail_plus_two = next_slot(tail_plus_one);
  assign slot_b = push_a ? tail_plus_one : tail;
  assign below_tail = (FIRST << tail) - FIRST;

  // Decode slots and compare sets
  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : slot
      localparam [PTR_BITS-1:0] INDEX = i;
      assign load_a[i] = push_a & (tail == INDEX);
      assign load_b[i] = push_b & (slot_b == INDEX);
      assign unload[i] = pop & (head == INDEX);
      assign match_set0[i] = valid[i] & (sets[8*i +: 8] == search_set0);
      assign match_set1[i] = valid[i] & (sets[8*i +: 8] == search_set1);
    end
  endgenerate

  // Register the one-hot select of the newest entry per lane and way
  reg [DEPTH-1:0] select_lane0_way0;
  reg [DEPTH-1:0] select_lane0_way1;
  reg [DEPTH-1:0] select_lane1_way0;
  reg [DEPTH-1:0] select_lane1_way1;
  reg [3:0]       found_q;

  always @(posedge clk) begin
    select_lane0_way0 <= newest(match_set0 & ~ways, below_tail);
    select_lane0_way1 <= newest(match_set0 & ways, below_tail);
    select_lane1_way0 <= newest(match_set1 & ~ways, below_tail);
    select_lane1_way1 <= newest(match_set1 & ways, below_tail);
    found_q[0] <= |(match_set0 & ~ways);
    found_q[1] <= |(match_set0 & ways);
    found_q[2] <= |(match_set1 & ~ways);
    found_q[3] <= |(match_set1 & ways);
  end

  // Select the buffer data
  assign copy_lane0_way0 = gather(select_lane0_way0, entries);
  assign copy_lane0_way1 = gather(select_lane0_way1, entries);
  assign copy_lane1_way0 = gather(select_lane1_way0, entries);
  assign copy_lane1_way1 = gather(select_lane1_way1, entries);
  assign found = found_q;

  // Store entries
  integer k;
  always @(posedge clk) begin
    for (k = 0; k < DEPTH; k = k + 1) begin
      if (load_a[k]) begin
        sets[8*k +: 8] <= push_a_set;
        ways[k] <= push_a_way;
        entries[59*k +: 59] <= push_a_entry;
      end
      else if (load_b[k]) begin
        sets[8*k +: 8] <= push_b_set;
        ways[k] <= push_b_way;
        entries[59*k +: 59] <= push_b_entry;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= {DEPTH{1'b0}};
    end
    else begin
      valid <= (valid & ~unload) | load_a | load_b;
    end
  end

  // Advance the pointers and the count
  always @(posedge clk) begin
    if (!rst_n) begin
      head <= {PTR_BITS{1'b0}};
      tail <= {PTR_BITS{1'b0}};
      used <= {COUNT_BITS{1'b0}};
    end
    else begin
      if (pop) begin
        head <= next_slot(head);
      end
      if (push_a && push_b) begin
        tail <= tail_plus_two;
      end
      else if (push_a || push_b) begin
        tail <= tail_plus_one;
      end
      used <= used + {{(COUNT_BITS-1){1'b0}}, push_a} + {{(COUNT_BITS-1){1'b0}}, push_b} - {{(COUNT_BITS-1){1'b0}}, pop};
    end
  end

  // Stage the oldest entry for the next slot
  reg [7:0]  head_set_q;
  reg        head_way_q;
  reg [58:0] head_entry_q;

  always @(posedge clk) begin
    head_set_q <= sets[8*head +: 8];
    head_way_q <= ways[head];
    head_entry_q <= entries[59*head +: 59];
  end

  assign head_set = head_set_q;
  assign head_way = head_way_q;
  assign head_entry = head_entry_q;

  // Flag a head entry that entered before the last edge. Only such an entry
  // is chosen for a slot, so it reaches the SRAMs no earlier than two cycles
  // after it entered, when every lookup that searched before it has been
  // checked against it.
  reg settled_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      settled_q <= 1'b0;
    end
    else begin
      settled_q <= used > {{(COUNT_BITS-1){1'b0}}, pop};
    end
  end

  assign busy = used != {COUNT_BITS{1'b0}};
  assign settled = settled_q;
  assign not_full = used != FULL;
  assign room_one = used <= ROOM_ONE;
  assign room_two = used <= ROOM_TWO;

endmodule
