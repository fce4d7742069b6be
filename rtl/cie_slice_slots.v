// Update slots and table clear
module cie_slice_slots (
  input  wire       clk,
  input  wire       rst_n,

  // slot requests
  input  wire       buffer_busy,
  input  wire       buffer_settled,
  input  wire       install_wait,
  input  wire       scrub_request,
  input  wire       scrub_due_next,
  input  wire       marker_wait,

  // descriptor ready, low one cycle ahead of each slot
  output wire [1:0] desc_ready,

  // use of the current slot
  output wire       use_install,
  output wire       use_write,
  output wire       use_scrub,

  // zero fill after reset
  output wire       clearing,
  output wire [7:0] clear_set,
  output wire       ready
);

  // Clear every set once after reset
  reg       clear_q;
  reg [7:0] clear_count;
  reg       ready_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 1'b1;
      clear_count <= 8'd0;
      ready_q <= 1'b0;
    end
    else begin
      if (clear_q) begin
        clear_count <= clear_count + 8'd1;
      end
      if (clear_q && clear_count == 8'd255) begin
        clear_q <= 1'b0;
      end
      ready_q <= ~clear_q;
    end
  end

  // Announce a slot two cycles ahead, at most one in any four cycles
  reg  [1:0] spacing;
  reg        announced;
  reg  [1:0] ready_pins;
  wire       request;
  wire       announce;

  assign request = buffer_busy | install_wait | scrub_request | marker_wait;
  assign announce = request & (spacing == 2'd3) & ~clear_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      spacing <= 2'd3;
      announced <= 1'b0;
      ready_pins <= 2'b00;
    end
    else begin
      if (announce) begin
        spacing <= 2'd0;
      end
      else if (spacing != 2'd3) begin
        spacing <= spacing + 2'd1;
      end
      announced <= announce;
      ready_pins <= {2{~clear_q & ~announce}};
    end
  end

  // Choose the use of each slot in the cycle before it: an install lookup,
  // a buffer write or a scrub read. The choice is registered because it
  // steers the lookup address. A buffer write is passed over at most twice
  // in a row, and it waits for a slot when its entry entered at the last
  // edge.
  reg [1:0] passed;
  reg       install_q;
  reg       write_q;
  reg       scrub_q;
  wire      pick_install;

  assign pick_install = install_wait & ~(buffer_settled & (passed == 2'd2));

  always @(posedge clk) begin
    if (!rst_n) begin
      install_q <= 1'b0;
      write_q <= 1'b0;
      scrub_q <= 1'b0;
    end
    else begin
      install_q <= announced & pick_install;
      write_q <= announced & ~pick_install & buffer_settled;
      scrub_q <= announced & ~pick_install & ~buffer_settled & scrub_due_next;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      passed <= 2'd0;
    end
    else if (write_q) begin
      passed <= 2'd0;
    end
    else if (install_q && buffer_settled) begin
      passed <= passed + 2'd1;
    end
  end

  assign use_install = install_q;
  assign use_write = write_q;
  assign use_scrub = scrub_q;

  assign desc_ready = ready_pins;
  assign clearing = clear_q;
  assign clear_set = clear_count;
  assign ready = ready_q;

endmodule
