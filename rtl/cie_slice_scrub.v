// Age scrubber
module cie_slice_scrub (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        enable,
  input  wire [15:0] gap,

  // read issued in a slot, and its outcome when its writes enter the buffer
  input  wire        issue,
  input  wire        result,
  input  wire        advance,
  input  wire [1:0]  accepted,

  // a completed-pass report is still waiting
  input  wire        pass_wait,

  output wire        request,
  output wire        due_next,
  output wire [7:0]  set,
  output wire [1:0]  done,
  output wire        pass_done
);

  reg [15:0] since;
  reg        busy;
  reg [7:0]  set_q;
  reg [1:0]  done_q;

  // Count cycles since the last read, and register the comparison with
  // the gap for the slot request
  reg         reached;
  wire [15:0] since_next;

  assign since_next = issue ? 16'd1 : (since == 16'hffff ? since : since + 16'd1);

  always @(posedge clk) begin
    if (!rst_n) begin
      since <= 16'd0;
      reached <= 1'b0;
    end
    else begin
      since <= since_next;
      reached <= since_next >= gap;
    end
  end

  // Move to the next set once every needed write has entered. Ways whose
  // write entered are skipped when the set is read again.
  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      set_q <= 8'd0;
      done_q <= 2'b00;
    end
    else begin
      if (issue) begin
        busy <= 1'b1;
      end
      else if (result) begin
        busy <= 1'b0;
      end
      if (result && advance) begin
        set_q <= set_q + 8'd1;
        done_q <= 2'b00;
      end
      else if (result) begin
        done_q <= done_q | accepted;
      end
    end
  end

  // Ask for the next slot while a read is still in flight. Its outcome is
  // known before that slot, so reads can follow at the slot rate.
  assign request = enable & ~pass_wait & reached;

  // Tell whether a read may use a slot in the next cycle
  assign due_next = enable & ~pass_wait & ~pass_done & (~busy | result) & (since_next >= gap);
  assign set = set_q;
  assign done = done_q;
  assign pass_done = result & advance & (set_q == 8'd255);

endmodule
