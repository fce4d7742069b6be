// Register FIFO

module cie_tm_fifo #(
    parameter WIDTH = 8,
    parameter ADDR_BITS = 1
) (
    input  wire             clk_core,
    input  wire             rst_core_n,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire [WIDTH-1:0] head,
    output wire [ADDR_BITS:0] count
);

    localparam DEPTH = 1 << ADDR_BITS;

    reg [WIDTH-1:0]     store [0:DEPTH-1];
    reg [ADDR_BITS-1:0] write_ptr;
    reg [ADDR_BITS-1:0] read_ptr;
    reg [ADDR_BITS:0]   used;

    // Move the pointers
    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            write_ptr <= {ADDR_BITS{1'b0}};
            read_ptr <= {ADDR_BITS{1'b0}};
            used <= {(ADDR_BITS+1){1'b0}};
        end else begin
            if (push) begin
                write_ptr <= write_ptr + 1'b1;
            end
            if (pop) begin
                read_ptr <= read_ptr + 1'b1;
            end
            if (push && !pop) begin
                used <= used + 1'b1;
            end else if (pop && !push) begin
                used <= used - 1'b1;
            end
        end
    end

    // Write the entry
    always @(posedge clk_core) begin
        if (push) begin
            store[write_ptr] <= push_data;
        end
    end

    assign head = store[read_ptr];
    assign count = used;

endmodule
