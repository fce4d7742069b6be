// Reset synchronizer

module cie_reset_sync (
    input  wire clk,
    input  wire reset_pin_n,
    input  wire test_mode,
    output wire reset_n
);

    reg stage1;
    reg stage2;

    // Assert at once, release on the second edge
    always @(posedge clk or negedge reset_pin_n) begin
        if (!reset_pin_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Follow the pin in test mode
    assign reset_n = test_mode ? reset_pin_n : stage2;

endmodule
