// Status crossing

module cie_status_crossing #(
    parameter WIDTH = 63
) (
    input  wire             core_clk,
    input  wire             core_reset_n,
    input  wire             core_logic_reset_n,
    input  wire             core_reset_done,
    input  wire [WIDTH-1:0] core_status,
    input  wire             fab_clk,
    input  wire             fab_reset_n,
    input  wire             fab_logic_reset_n,
    output wire [WIDTH-1:0] fab_status
);

    // Core side
    reg             loaded;
    reg             request;
    reg [WIDTH-1:0] hold;
    wire            ack_seen;

    // Fabric side
    reg             ack;
    reg             core_ready;
    reg [WIDTH-2:0] fields;
    wire            request_seen;
    wire            alive_seen;

    cie_sync u_ack_sync (
        .clk      (core_clk),
        .reset_n  (core_reset_n),
        .data_in  (ack),
        .data_out (ack_seen)
    );

    cie_sync u_request_sync (
        .clk      (fab_clk),
        .reset_n  (fab_reset_n),
        .data_in  (request),
        .data_out (request_seen)
    );

    cie_sync u_alive_sync (
        .clk      (fab_clk),
        .reset_n  (fab_reset_n),
        .data_in  (core_reset_done),
        .data_out (alive_seen)
    );

    wire start = core_logic_reset_n & ~loaded & ~request & ~ack_seen;

    // Run the four-phase request
    always @(posedge core_clk) begin
        if (!core_logic_reset_n) begin
            loaded <= 1'b0;
            request <= 1'b0;
        end else begin
            loaded <= start;
            if (loaded) begin
                request <= 1'b1;
            end else if (ack_seen) begin
                request <= 1'b0;
            end
        end
    end

    // Hold the status while it crosses
    // No reset here: a core reset leaves the value in place for a transfer
    // that the fabric side may still be taking.
    always @(posedge core_clk) begin
        if (start) begin
            hold <= core_status;
        end
    end

    wire capture = fab_logic_reset_n & request_seen & ~ack;

    // Acknowledge each transfer
    always @(posedge fab_clk) begin
        if (!fab_logic_reset_n) begin
            ack <= 1'b0;
        end else if (capture) begin
            ack <= 1'b1;
        end else if (!request_seen) begin
            ack <= 1'b0;
        end
    end

    // Take the status
    always @(posedge fab_clk) begin
        if (!fab_logic_reset_n) begin
            fields <= {(WIDTH-1){1'b0}};
        end else if (capture) begin
            fields <= hold[WIDTH-1:1];
        end
    end

    // Clear the core ready while the core is in reset
    always @(posedge fab_clk) begin
        if (!fab_logic_reset_n | !alive_seen) begin
            core_ready <= 1'b0;
        end else if (capture) begin
            core_ready <= hold[0];
        end
    end

    assign fab_status = {fields, core_ready};

endmodule
