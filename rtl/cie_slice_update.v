// Entry checks and buffer admission
module cie_slice_update (
  input  wire        clk,
  input  wire        rst_n,

  // lane 0 decision, which also carries install and scrub lookups
  input  wire [1:0]  kind0,
  input  wire [7:0]  set0,
  input  wire        learn_try0,
  input  wire        write0,
  input  wire        write_learn0,
  input  wire        write_way0,
  input  wire [58:0] write_entry0,
  input  wire        install_write,
  input  wire        install_way,
  input  wire [58:0] install_entry,
  input  wire [1:0]  install_status,
  input  wire [1:0]  scrub_write,
  input  wire [58:0] scrub_entry0,
  input  wire [58:0] scrub_entry1,

  // lane 1 decision
  input  wire [7:0]  set1,
  input  wire        learn_try1,
  input  wire        write1,
  input  wire        write_learn1,
  input  wire        write_way1,
  input  wire [58:0] write_entry1,

  // buffer room, excluding the two entries kept for installs
  input  wire        room_one,
  input  wire        room_two,

  // entries entering the buffer
  output wire        push_a,
  output wire [7:0]  push_a_set,
  output wire        push_a_way,
  output wire [58:0] push_a_entry,
  output wire        push_b,
  output wire [7:0]  push_b_set,
  output wire        push_b_way,
  output wire [58:0] push_b_entry,

  // outcomes
  output wire [1:0]  learn_drop,
  output wire        report,
  output wire [54:0] report_data,
  output wire        install_done,
  output wire        install_retry,
  output wire [1:0]  install_result,
  output wire        scrub_result,
  output wire        scrub_advance,
  output wire [1:0]  scrub_accepted
);

  localparam [1:0] KIND_INSTALL = 2'd2;
  localparam [1:0] KIND_SCRUB   = 2'd3;

  wire is_install;
  wire is_scrub;

  assign is_install = kind0 == KIND_INSTALL;
  assign is_scrub = kind0 == KIND_SCRUB;

  // Register this cycle's two write requests. Write A comes from lane 0, an
  // install or way 0 of a scrub, write B from lane 1 or way 1 of a scrub.
  reg        install_q;
  reg        scrub_q;
  reg [1:0]  install_status_q;
  reg        try_a;
  reg        request_a;
  reg        learn_a;
  reg [7:0]  set_a;
  reg        way_a;
  reg [58:0] entry_a;
  reg        try_b;
  reg        request_b;
  reg        learn_b;
  reg [7:0]  set_b;
  reg        way_b;
  reg [58:0] entry_b;

  always @(posedge clk) begin
    if (!rst_n) begin
      install_q <= 1'b0;
      scrub_q <= 1'b0;
      try_a <= 1'b0;
      request_a <= 1'b0;
      try_b <= 1'b0;
      request_b <= 1'b0;
    end
    else begin
      install_q <= is_install;
      scrub_q <= is_scrub;
      try_a <= learn_try0;
      request_a <= is_install ? install_write : (is_scrub ? scrub_write[0] : write0);
      try_b <= learn_try1;
      request_b <= is_scrub ? scrub_write[1] : write1;
    end
  end

  always @(posedge clk) begin
    install_status_q <= install_status;
    learn_a <= write_learn0;
    set_a <= set0;
    way_a <= is_install ? install_way : (~is_scrub & write_way0);
    entry_a <= is_install ? install_entry : (is_scrub ? scrub_entry0 : write_entry0);
    learn_b <= write_learn1;
    set_b <= is_scrub ? set0 : set1;
    way_b <= is_scrub | write_way1;
    entry_b <= is_scrub ? scrub_entry1 : write_entry1;
  end

  // Entries that entered in the last three cycles, after the search of
  // the lookups whose writes are checked now
  reg [2:0]  recent_a;
  reg [23:0] recent_a_set;
  reg [2:0]  recent_a_way;
  reg [2:0]  recent_b;
  reg [23:0] recent_b_set;
  reg [2:0]  recent_b_way;

  function newer;
    input [7:0] set;
    input       way;
    input       any_way;
    input [2:0]  valid_a;
    input [23:0] sets_a;
    input [2:0]  ways_a;
    input [2:0]  valid_b;
    input [23:0] sets_b;
    input [2:0]  ways_b;
    integer n;
    begin
      newer = 1'b0;
      for (n = 0; n < 3; n = n + 1) begin
        if (valid_a[n] && sets_a[8*n +: 8] == set && (any_way || ways_a[n] == way)) begin
          newer = 1'b1;
        end
        if (valid_b[n] && sets_b[8*n +: 8] == set && (any_way || ways_b[n] == way)) begin
          newer = 1'b1;
        end
      end
    end
  endfunction

  // Drop a refresh or scrub write that meets a newer entry of its set and
  // way, and a learn that meets a newer entry of its set in either way, since
  // that entry can hold the same flow. Lane 1 also gives way to lane 0 on the
  // same set and way. An install meeting any newer entry of its set looks the
  // set up again.
  wire conflict_a;
  wire conflict_b;
  wire retry;

  assign conflict_a = newer(set_a, way_a, learn_a, recent_a, recent_a_set, recent_a_way,
                            recent_b, recent_b_set, recent_b_way);
  assign conflict_b = newer(set_b, way_b, learn_b, recent_a, recent_a_set, recent_a_way,
                            recent_b, recent_b_set, recent_b_way)
                    | (request_a & (set_a == set_b) & (way_a == way_b));
  assign retry = install_q & newer(set_a, 1'b0, 1'b1, recent_a, recent_a_set, recent_a_way,
                                   recent_b, recent_b_set, recent_b_way);

  // Admit at most one learn in any four cycles
  reg [1:0] learn_wait;
  wire      token;
  wire      accept_a;
  wire      accept_b;
  wire      learned_a;
  wire      learned_b;

  assign token = learn_wait == 2'd0;
  assign accept_a = install_q ? (request_a & ~retry)
                              : (request_a & ~conflict_a & room_one & (~learn_a | token));
  assign learned_a = accept_a & learn_a;
  assign accept_b = request_b & ~conflict_b & (accept_a ? room_two : room_one)
                  & (~learn_b | (token & ~learned_a));
  assign learned_b = accept_b & learn_b;

  always @(posedge clk) begin
    if (!rst_n) begin
      learn_wait <= 2'd0;
    end
    else if (learned_a || learned_b) begin
      learn_wait <= 2'd3;
    end
    else if (!token) begin
      learn_wait <= learn_wait - 2'd1;
    end
  end

  // Keep the history of entered writes
  always @(posedge clk) begin
    if (!rst_n) begin
      recent_a <= 3'd0;
      recent_b <= 3'd0;
    end
    else begin
      recent_a <= {recent_a[1:0], accept_a};
      recent_b <= {recent_b[1:0], accept_b};
    end
  end

  always @(posedge clk) begin
    recent_a_set <= {recent_a_set[15:0], set_a};
    recent_a_way <= {recent_a_way[1:0], way_a};
    recent_b_set <= {recent_b_set[15:0], set_b};
    recent_b_way <= {recent_b_way[1:0], way_b};
  end

  assign push_a = accept_a;
  assign push_a_set = set_a;
  assign push_a_way = way_a;
  assign push_a_entry = entry_a;
  assign push_b = accept_b;
  assign push_b_set = set_b;
  assign push_b_way = way_b;
  assign push_b_entry = entry_b;

  // Count learns that did not enter
  assign learn_drop[0] = try_a & ~learned_a;
  assign learn_drop[1] = try_b & ~learned_b;

  // Report the learned flow, with its tree, set and signature
  assign report = learned_a | learned_b;
  assign report_data = learned_a ? {entry_a[17:11], set_a, entry_a[57:18]}
                                 : {entry_b[17:11], set_b, entry_b[57:18]};

  assign install_done = install_q & ~retry;
  assign install_retry = retry;
  assign install_result = install_status_q;

  // Move the scrubber on once every needed write has entered
  assign scrub_result = scrub_q;
  assign scrub_accepted = {accept_b, accept_a};
  assign scrub_advance = (~request_a | accept_a) & (~request_b | accept_b);

endmodule
