// Drop and marker counters

module cie_event_counters (
    input  wire        clk,
    input  wire        logic_reset_n,
    input  wire [3:0]  learn_drop,
    input  wire        stale_marker,
    input  wire        cim_drop,
    output reg  [15:0] learn_drops,
    output reg  [15:0] stale_markers,
    output reg  [15:0] cim_drops
);

    // Add up the four slices' pulses
    wire [2:0]  learn_count = {2'd0, learn_drop[0]} + {2'd0, learn_drop[1]} +
                              {2'd0, learn_drop[2]} + {2'd0, learn_drop[3]};
    wire [16:0] learn_sum = {1'b0, learn_drops} + {14'd0, learn_count};

    // Count and saturate
    always @(posedge clk) begin
        if (!logic_reset_n) begin
            learn_drops <= 16'd0;
            stale_markers <= 16'd0;
            cim_drops <= 16'd0;
        end else begin
            learn_drops <= learn_sum[16] ? 16'hFFFF : learn_sum[15:0];
            if (stale_marker & (stale_markers != 16'hFFFF)) begin
                stale_markers <= stale_markers + 16'd1;
            end
            if (cim_drop & (cim_drops != 16'hFFFF)) begin
                cim_drops <= cim_drops + 16'd1;
            end
        end
    end

endmodule
