// Command and acknowledge crossbar

module cie_xbar (
    input  wire         clk,
    input  wire         logic_reset_n,
    input  wire         tm_cmd_valid,
    input  wire [3:0]   tm_cmd_dest,
    input  wire [71:0]  tm_cmd_data,
    output reg  [3:0]   slice_cmd_valid,
    output reg  [71:0]  slice_cmd_data,
    input  wire [3:0]   slice_ack_valid,
    input  wire [63:0]  slice_ack_data,
    output reg  [3:0]   tm_ack_valid,
    output reg  [63:0]  tm_ack_data,
    input  wire [3:0]   slice_rpt_valid,
    output wire [3:0]   slice_rpt_ready,
    input  wire [223:0] slice_rpt_data,
    output wire         tm_rpt_valid,
    input  wire         tm_rpt_ready,
    output wire [57:0]  tm_rpt_data
);

    // Fields that the partitions hold at zero are not registered, since their
    // views give those pins no timing arc.
    localparam [71:0] CMD_FIELDS = {19'h7ffff, 5'h00, 48'hffffffffffff};
    localparam [63:0] ACK_FIELDS = {4{16'hffd8}};

    reg  [1:0]  grant;
    reg  [55:0] granted_data;
    wire        stage_ready;

    // Register commands and acknowledgments
    always @(posedge clk) begin
        if (!logic_reset_n) begin
            slice_cmd_valid <= 4'd0;
            tm_ack_valid <= 4'd0;
        end else begin
            slice_cmd_valid <= {4{tm_cmd_valid}} & tm_cmd_dest;
            tm_ack_valid <= slice_ack_valid;
        end
        slice_cmd_data <= tm_cmd_data & CMD_FIELDS;
        tm_ack_data <= slice_ack_data & ACK_FIELDS;
    end

    // Find the next requesting slice in round-robin order
    wire [1:0] after1 = grant + 2'd1;
    wire [1:0] after2 = grant + 2'd2;
    wire [1:0] after3 = grant + 2'd3;
    wire       granted_valid = slice_rpt_valid[grant];
    wire       advance = ~granted_valid | stage_ready;

    wire [1:0] grant_next = slice_rpt_valid[after1] ? after1 :
                            slice_rpt_valid[after2] ? after2 :
                            slice_rpt_valid[after3] ? after3 : grant;

    // Move the grant after each report or from an idle slice
    always @(posedge clk) begin
        if (!logic_reset_n) begin
            grant <= 2'd0;
        end else if (advance) begin
            grant <= grant_next;
        end
    end

    // Select the granted report
    always @(*) begin
        case (grant)
            2'd0: granted_data = slice_rpt_data[55:0];
            2'd1: granted_data = slice_rpt_data[111:56];
            2'd2: granted_data = slice_rpt_data[167:112];
            default: granted_data = slice_rpt_data[223:168];
        endcase
    end

    // Register the reports with a registered ready
    cie_skid #(
        .WIDTH (58)
    ) u_report (
        .clk       (clk),
        .reset_n   (logic_reset_n),
        .accept    (1'b1),
        .in_valid  (granted_valid),
        .in_ready  (stage_ready),
        .in_data   ({grant, granted_data}),
        .out_valid (tm_rpt_valid),
        .out_ready (tm_rpt_ready),
        .out_data  (tm_rpt_data)
    );

    // Open the ready of the granted slice only
    assign slice_rpt_ready[0] = stage_ready & (grant == 2'd0);
    assign slice_rpt_ready[1] = stage_ready & (grant == 2'd1);
    assign slice_rpt_ready[2] = stage_ready & (grant == 2'd2);
    assign slice_rpt_ready[3] = stage_ready & (grant == 2'd3);

endmodule
