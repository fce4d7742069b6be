// West descriptor port

module cie_west_port (
    input  wire          clk,
    input  wire          reset_n,
    input  wire          logic_reset_n,
    input  wire [3:0]    slice_stat_ready,
    input  wire          tm_stat_ready,
    input  wire          config_valid,
    output reg           engine_ready,
    input  wire [7:0]    desc_valid,
    output wire [7:0]    desc_ready,
    input  wire [1023:0] desc_data,
    output wire [7:0]    lane_valid,
    input  wire [7:0]    lane_ready,
    output wire [871:0]  lane_data
);

    localparam FIELDS = 109;

    wire [7:0] ready_reg;

    // Hold the lanes until the engine is ready
    always @(posedge clk) begin
        if (!logic_reset_n) begin
            engine_ready <= 1'b0;
        end else begin
            engine_ready <= &slice_stat_ready & tm_stat_ready & config_valid;
        end
    end

    // Buffer each lane
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            cie_skid #(
                .WIDTH (FIELDS)
            ) u_skid (
                .clk       (clk),
                .reset_n   (logic_reset_n),
                .accept    (engine_ready),
                .in_valid  (desc_valid[lane]),
                .in_ready  (ready_reg[lane]),
                .in_data   (desc_data[128*lane +: FIELDS]),
                .out_valid (lane_valid[lane]),
                .out_ready (lane_ready[lane]),
                .out_data  (lane_data[FIELDS*lane +: FIELDS])
            );
        end
    endgenerate

    // Drop the ready when the reset pin falls
    assign desc_ready = ready_reg & {8{reset_n}};

    // Ignore the reserved descriptor bits
    wire unused_reserved = &{1'b0,
                             desc_data[1023:1005], desc_data[895:877],
                             desc_data[767:749], desc_data[639:621],
                             desc_data[511:493], desc_data[383:365],
                             desc_data[255:237], desc_data[127:109]};

endmodule
