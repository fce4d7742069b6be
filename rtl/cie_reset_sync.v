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

    // Follow the pin in test mode. The pin also gates the output directly: a pin held low from
    // power-up gives the flops no falling edge, so without it the output kept its power-up value
    // until the first clock edge, where the library flop clears on the level of its pin.
    assign reset_n = test_mode ? reset_pin_n : (stage2 & reset_pin_n);

endmodule
