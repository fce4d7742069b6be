// Configuration snapshot crossing

module cie_config_crossing #(
    parameter WIDTH = 232,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             fab_clk,
    input  wire             fab_reset_n,
    input  wire             fab_logic_reset_n,
    input  wire [WIDTH-1:0] fab_config,
    input  wire             fab_commit,
    output wire             fab_busy,
    input  wire             core_clk,
    input  wire             core_reset_n,
    input  wire             core_logic_reset_n,
    output reg  [WIDTH-1:0] core_config,
    output wire             core_valid
);

    // Fabric side
    reg             loaded;
    reg             request;
    reg             pending;
    reg [1:0]       reset_age;
    reg [WIDTH-1:0] shadow;
    wire            ack_seen;
    wire            want_seen;

    // Core side
    reg             ack;
    reg             want;
    wire            request_seen;

    cie_sync u_ack_sync (
        .clk      (fab_clk),
        .reset_n  (fab_reset_n),
        .data_in  (ack),
        .data_out (ack_seen)
    );

    cie_sync u_want_sync (
        .clk      (fab_clk),
        .reset_n  (fab_reset_n),
        .data_in  (want),
        .data_out (want_seen)
    );

    cie_sync u_request_sync (
        .clk      (core_clk),
        .reset_n  (core_reset_n),
        .data_in  (request),
        .data_out (request_seen)
    );

    wire idle = ~loaded & ~request & ~ack_seen;
    wire start = fab_logic_reset_n & idle & (pending | fab_commit | want_seen);
    wire start_commit = start & (pending | fab_commit);

    // Run the four-phase request
    // The shadow is loaded one cycle before the request rises, so a request
    // never leaves with a shadow that changed on the same edge.
    always @(posedge fab_clk) begin
        if (!fab_logic_reset_n) begin
            loaded <= 1'b0;
            request <= 1'b0;
            pending <= 1'b0;
        end else begin
            loaded <= start;
            if (loaded) begin
                request <= 1'b1;
            end else if (ack_seen) begin
                request <= 1'b0;
            end
            if (start) begin
                pending <= 1'b0;
            end else if (fab_commit) begin
                pending <= 1'b1;
            end
        end
    end

    // Count the first cycles of a fabric reset
    always @(posedge fab_clk) begin
        if (fab_logic_reset_n) begin
            reset_age <= 2'd0;
        end else if (reset_age != 2'd3) begin
            reset_age <= reset_age + 2'd1;
        end
    end

    // Copy the registers into the shadow
    // Only a commit copies them, so a core that asks again after its own reset
    // gets the last committed values. A fabric reset drops the request at once
    // while the core can still take the shadow for up to three core cycles, so
    // the shadow takes the registers' reset values only from the fourth reset cycle.
    wire shadow_load = start_commit | (~fab_logic_reset_n & (reset_age == 2'd3));

    always @(posedge fab_clk) begin
        if (shadow_load) begin
            shadow <= fab_config;
        end
    end

    assign fab_busy = loaded | request | ack_seen | pending;

    wire capture = core_logic_reset_n & request_seen & ~ack;

    // Acknowledge and ask again after a core reset
    always @(posedge core_clk) begin
        if (!core_logic_reset_n) begin
            ack <= 1'b0;
            want <= 1'b1;
        end else begin
            if (capture) begin
                ack <= 1'b1;
                want <= 1'b0;
            end else if (!request_seen) begin
                ack <= 1'b0;
            end
        end
    end

    // Take the snapshot as one unit
    always @(posedge core_clk) begin
        if (!core_logic_reset_n) begin
            core_config <= RESET_VALUE;
        end else if (capture) begin
            core_config <= shadow;
        end
    end

    assign core_valid = ~want;

endmodule
