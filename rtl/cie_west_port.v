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
    localparam ENTRY = 2 * FIELDS + 2;

    wire [3:0] ready_reg;

    // Hold the lanes until the engine is ready
    always @(posedge clk) begin
        if (!logic_reset_n) begin
            engine_ready <= 1'b0;
        end else begin
            engine_ready <= &slice_stat_ready & tm_stat_ready & config_valid;
        end
    end

    // Buffer both lanes of a port as one entry with one ready. Separate
    // lane buffers can hold different numbers of entries, and a lane's
    // descriptor would then reach the slice a cycle after the other lane's
    // descriptor of the same cycle.
    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port
            wire [1:0] entry_lanes;
            wire       entry_valid;

            cie_skid #(
                .WIDTH (ENTRY)
            ) u_skid (
                .clk       (clk),
                .reset_n   (logic_reset_n),
                .accept    (engine_ready),
                .in_valid  (|desc_valid[2*port +: 2]),
                .in_ready  (ready_reg[port]),
                .in_data   ({desc_valid[2*port +: 2],
                              desc_data[256*port+128 +: FIELDS],
                              desc_data[256*port +: FIELDS]}),
                .out_valid (entry_valid),
                .out_ready (lane_ready[2*port]),
                .out_data  ({entry_lanes, lane_data[2*FIELDS*port +: 2*FIELDS]})
            );

            assign lane_valid[2*port +: 2] = entry_lanes & {2{entry_valid}};

            // Drop the ready when the reset pin falls
            assign desc_ready[2*port +: 2] = {2{ready_reg[port] & reset_n}};
        end
    endgenerate

    // The slice lowers the readies of its two lanes together
    wire unused_lane_ready = &{1'b0, lane_ready[7], lane_ready[5], lane_ready[3], lane_ready[1]};

    // Ignore the reserved descriptor bits
    wire unused_reserved = &{1'b0,
                             desc_data[1023:1005], desc_data[895:877],
                             desc_data[767:749], desc_data[639:621],
                             desc_data[511:493], desc_data[383:365],
                             desc_data[255:237], desc_data[127:109]};

endmodule
