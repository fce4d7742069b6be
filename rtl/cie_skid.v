// Skid buffer with registered ready

module cie_skid #(
    parameter WIDTH = 64
) (
    input  wire             clk,
    input  wire             reset_n,
    input  wire             accept,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    reg             ready_reg;
    reg             main_valid;
    reg [WIDTH-1:0] main_data;
    reg             skid_valid;
    reg [WIDTH-1:0] skid_data;

    wire push = in_valid & ready_reg;
    wire main_load = ~main_valid | out_ready;
    wire skid_valid_next = ~main_load & (skid_valid | push);

    // Update the valid flags and the ready
    always @(posedge clk) begin
        if (!reset_n) begin
            ready_reg <= 1'b0;
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            ready_reg <= accept & ~skid_valid_next;
            skid_valid <= skid_valid_next;
            if (main_load) begin
                main_valid <= skid_valid | push;
            end
        end
    end

    // Move the data
    always @(posedge clk) begin
        if (main_load) begin
            main_data <= skid_valid ? skid_data : in_data;
        end
        if (!skid_valid) begin
            skid_data <= in_data;
        end
    end

    assign in_ready = ready_reg;
    assign out_valid = main_valid;
    assign out_data = main_data;

endmodule
