// Tree table

module cie_tm_table (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        request,
    input  wire        request_write,
    input  wire [6:0]  request_index,
    input  wire [63:0] request_entry,
    output wire        busy,
    output reg         read_valid,
    output reg  [6:0]  read_index,
    output reg  [63:0] read_entry
);

    reg        enable;
    reg        write;
    reg [6:0]  index;
    reg [63:0] entry;
    reg        reading;
    reg [6:0]  reading_index;

    wire [63:0] ram_data;

    // Register the SRAM pins
    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            enable <= 1'b0;
            write <= 1'b0;
        end else begin
            enable <= request;
            write <= request & request_write;
        end
        if (request) begin
            index <= request_index;
            entry <= request_entry;
        end
    end

    // Capture the read data in the cycle after the read
    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            reading <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            reading <= enable & ~write;
            read_valid <= reading;
        end
        reading_index <= index;
        read_index <= reading_index;
        if (reading) begin
            read_entry <= ram_data;
        end
    end

    cie_sram_128x64 u_sram (
        .clk   (clk_core),
        .ce    (enable),
        .we    (write),
        .addr  (index),
        .wdata (entry),
        .rdata (ram_data)
    );

    assign busy = (enable & ~write) | reading;

endmodule
