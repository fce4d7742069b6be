// East depth-sample and marker port

module cie_east_port (
    input  wire         clk,
    input  wire         logic_reset_n,
    input  wire [3:0]   dep_valid,
    input  wire [127:0] dep_data,
    input  wire [3:0]   drn_valid,
    input  wire [63:0]  drn_data,
    output reg  [3:0]   tm_dep_valid,
    output wire [127:0] tm_dep_data,
    output reg  [3:0]   tm_drn_valid,
    output reg  [63:0]  tm_drn_data
);

    reg [79:0] depth;

    // Register the samples and markers
    always @(posedge clk) begin
        if (!logic_reset_n) begin
            tm_dep_valid <= 4'd0;
            tm_drn_valid <= 4'd0;
        end else begin
            tm_dep_valid <= dep_valid;
            tm_drn_valid <= drn_valid;
        end
        depth <= {dep_data[115:96], dep_data[83:64], dep_data[51:32], dep_data[19:0]};
        tm_drn_data <= drn_data;
    end

    // Zero the ignored depth bits
    assign tm_dep_data = {12'd0, depth[79:60], 12'd0, depth[59:40],
                          12'd0, depth[39:20], 12'd0, depth[19:0]};

    wire unused_depth = &{1'b0, dep_data[127:116], dep_data[95:84],
                          dep_data[63:52], dep_data[31:20]};

endmodule
