// Reset control of one clock domain

module cie_reset_ctrl #(
    parameter PARTITIONS = 1
) (
    input  wire                  clk,
    input  wire                  reset_pin_n,
    input  wire                  test_mode,
    output wire                  reset_n,
    output wire                  logic_reset_n,
    output wire                  reset_done,
    output reg  [PARTITIONS-1:0] partition_reset_n
);

    reg delay1;
    reg delay2;

    // Synchronize the pin
    cie_reset_sync u_sync (
        .clk         (clk),
        .reset_pin_n (reset_pin_n),
        .test_mode   (test_mode),
        .reset_n     (reset_n)
    );

    // Delay the release behind the synchronizers
    // The logic leaves reset two cycles after the two-flop synchronizers of
    // this domain, so that they hold settled values when it first reads them.
    always @(posedge clk) begin
        delay1 <= reset_n;
        delay2 <= delay1;
    end

    assign logic_reset_n = reset_n & delay2;
    assign reset_done = delay2;

    // Register the reset near each partition
    // Released on the same edge as logic_reset_n and asserted one cycle later.
    always @(posedge clk) begin
        partition_reset_n <= {PARTITIONS{reset_n & delay1}};
    end

endmodule
