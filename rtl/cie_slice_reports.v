// Flow reports and drop pulses
module cie_slice_reports (
  input  wire        clk,
  input  wire        rst_n,

  // learned flow: {tree, set, sig}
  input  wire        push,
  input  wire [54:0] push_data,

  // completed scrub pass
  input  wire        pass_done,
  output wire        pass_wait,

  // dropped learns of this cycle, one bit per lane
  input  wire [1:0]  drop,

  // north-edge report output
  output wire        rpt_valid,
  output wire [55:0] rpt_data,
  input  wire        rpt_ready,

  output wire        learn_drop
);

  // Queue flow reports, dropping those that find the queue full
  reg  [219:0] store;
  reg  [1:0]   head;
  reg  [1:0]   tail;
  reg  [2:0]   count;
  reg          pass_q;
  reg          valid_q;
  reg  [55:0]  data_q;
  wire         load;
  wire         accept;
  wire         pop;

  assign load = ~valid_q | rpt_ready;
  assign accept = push & (count != 3'd4);
  assign pop = load & ~pass_q & (count != 3'd0);

  always @(posedge clk) begin
    if (accept) begin
      store[55*tail +: 55] <= push_data;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end
    else begin
      if (accept) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + {2'd0, accept} - {2'd0, pop};
    end
  end

  // Keep a completed pass until it is loaded, ahead of flow reports
  always @(posedge clk) begin
    if (!rst_n) begin
      pass_q <= 1'b0;
    end
    else if (pass_done) begin
      pass_q <= 1'b1;
    end
    else if (load) begin
      pass_q <= 1'b0;
    end
  end

  // Load the output register when it is empty or taken
  always @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end
    else if (load) begin
      valid_q <= pass_q | (count != 3'd0);
    end
  end

  always @(posedge clk) begin
    if (load) begin
      if (pass_q) begin
        data_q <= {1'b1, 55'd0};
      end
      else if (count != 3'd0) begin
        data_q <= {1'b0, store[55*head +: 55]};
      end
      else begin
        data_q <= 56'd0;
      end
    end
  end

  assign rpt_valid = valid_q;
  assign rpt_data = data_q;
  assign pass_wait = pass_q;

  // Spread drops over cycles, one pulse each. Both lanes can drop a learn in
  // every cycle for long, so the count owed has the width of LEARN_DROPS and
  // saturates with it at 0xFFFF.
  reg  [15:0] owed;
  reg         pulse;
  wire        pulse_next;
  wire [1:0]  change;
  wire [16:0] owed_next;

  assign pulse_next = (owed != 16'd0) | (drop != 2'd0);
  assign change = {1'b0, drop[0]} + {1'b0, drop[1]} - {1'b0, pulse_next};
  assign owed_next = {1'b0, owed} + {{15{change[1]}}, change};

  always @(posedge clk) begin
    if (!rst_n) begin
      owed <= 16'd0;
      pulse <= 1'b0;
    end
    else begin
      owed <= owed_next[16] ? 16'hFFFF : owed_next[15:0];
      pulse <= pulse_next;
    end
  end

  assign learn_drop = pulse;

endmodule
