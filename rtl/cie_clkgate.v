// Clock gate

module cie_clkgate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clock
);

    reg enable_latch;

    // Latch the enable while the clock is low
    always @(clk or enable or test_enable) begin
        if (!clk) begin
            enable_latch = enable | test_enable;
        end
    end

    assign gated_clock = clk & enable_latch;

endmodule
