// Congestion detection

module cie_tm_detect (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire [3:0]   dep_valid,
    input  wire [127:0] dep_data,
    input  wire [79:0]  cfg_on_thr,
    input  wire [79:0]  cfg_off_thr,
    input  wire [15:0]  cfg_hold,
    output wire [3:0]   congested
);

    reg [15:0] hold_last;

    // Precompute the count of the last quiet cycle, HOLD 0 acting as 1
    always @(posedge clk_core) begin
        hold_last <= (cfg_hold == 16'd0) ? 16'd0 : cfg_hold - 16'd1;
    end

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port
            reg        sample_valid;
            reg [19:0] sample_depth;
            reg        high;
            reg        low;
            reg        active;
            reg [15:0] quiet;

            wire [15:0] quiet_next = quiet + 16'd1;

            // Capture the depth sample
            always @(posedge clk_core) begin
                if (!rst_core_n) begin
                    sample_valid <= 1'b0;
                end else begin
                    sample_valid <= dep_valid[port];
                end
                sample_depth <= dep_data[32*port +: 20];
            end

            // Compare against both thresholds
            always @(posedge clk_core) begin
                if (!rst_core_n) begin
                    high <= 1'b0;
                    low <= 1'b1;
                end else begin
                    high <= sample_valid & (sample_depth >= cfg_on_thr[20*port +: 20]);
                    low <= ~sample_valid | (sample_depth < cfg_off_thr[20*port +: 20]);
                end
            end

            // Start on a high sample, end after HOLD quiet cycles in a row
            always @(posedge clk_core) begin
                if (!rst_core_n) begin
                    active <= 1'b0;
                    quiet <= 16'd0;
                end else if (!active) begin
                    active <= high;
                    quiet <= 16'd0;
                end else if (!low) begin
                    quiet <= 16'd0;
                end else if (quiet >= hold_last) begin
                    active <= 1'b0;
                    quiet <= 16'd0;
                end else begin
                    quiet <= quiet_next;
                end
            end

            assign congested[port] = active;
        end
    endgenerate

endmodule
