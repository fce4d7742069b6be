// Returned marker tracking

module cie_tm_drain (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire [3:0]   drn_valid,
    input  wire [63:0]  drn_data,
    input  wire [31:0]  queue_state,
    input  wire [31:0]  queue_gen,
    input  wire [191:0] queue_part,
    input  wire         retry_valid,
    input  wire [3:0]   retry_queue,
    output wire [63:0]  marker_accept,
    output wire [7:0]   marker_code,
    output wire [63:0]  marker_return,
    output wire [7:0]   marker_gen,
    output reg          stat_stale_marker
);

    localparam [1:0] Q_PURGING = 2'd1;
    localparam [1:0] Q_DRAINING = 2'd3;

    localparam [2:0] P_MARKER = 3'd2;
    localparam [2:0] P_CHECK = 3'd4;
    localparam [2:0] P_FINAL = 3'd6;

    localparam [1:0] K_DRAIN = 2'd2;
    localparam [1:0] K_PURGE = 2'd3;

    localparam [1:0] M_DRAIN = 2'd0;
    localparam [1:0] M_FINAL = 2'd1;
    localparam [1:0] M_PURGE = 2'd2;

    wire [3:0]  stale;
    reg  [2:0]  stale_count;
    reg  [15:0] owed;
    integer     port_index;

    genvar port;
    genvar slot;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port
            localparam [1:0] PORT = port;

            reg        in_valid;
            reg [10:0] in_data;
            reg        valid;
            reg [15:0] target;
            reg        purge;
            reg        drain;
            reg        last;
            reg [1:0]  gen;
            reg        ignored;

            wire [1:0] in_kind = in_data[10:9];
            wire [1:0] in_egress = in_data[8:7];
            wire [1:0] in_iq = in_data[6:5];
            wire [1:0] in_sender = in_data[2:1];
            wire       in_known = (in_egress == PORT) & ((in_kind == K_DRAIN) | (in_kind == K_PURGE));

            // Capture the returned marker
            always @(posedge clk_core) begin
                if (!rst_core_n) begin
                    in_valid <= 1'b0;
                end else begin
                    in_valid <= drn_valid[port];
                end
                in_data <= drn_data[16*port+5 +: 11];
            end

            // Decode it to one queue and sender
            always @(posedge clk_core) begin
                if (!rst_core_n) begin
                    valid <= 1'b0;
                    target <= 16'd0;
                end else begin
                    valid <= in_valid;
                    target <= (in_valid & in_known) ? (16'd1 << {in_iq, in_sender}) : 16'd0;
                end
                purge <= in_kind == K_PURGE;
                drain <= (in_kind == K_DRAIN) & ~in_data[0];
                last <= (in_kind == K_DRAIN) & in_data[0];
                gen <= in_data[4:3];
            end

            // Accept it where the queue and the sender's part expect it
            for (slot = 0; slot < 16; slot = slot + 1) begin : g_slot
                localparam integer QUEUE = 4 * port + slot / 4;
                localparam integer SLICE = slot % 4;
                localparam [3:0] QUEUE_ID = 4 * port + slot / 4;

                wire [1:0] state = queue_state[2*QUEUE +: 2];
                wire [2:0] part = queue_part[12*QUEUE+3*SLICE +: 3];
                wire       clash = retry_valid & (retry_queue == QUEUE_ID);
                wire       wanted = (purge & (state == Q_PURGING) & (part == P_MARKER))
                                  | (drain & (state == Q_DRAINING) & (part == P_MARKER))
                                  | (last & (state == Q_DRAINING) & ((part == P_CHECK) | (part == P_FINAL)));

                assign marker_accept[4*QUEUE+SLICE] = target[slot] & (gen == queue_gen[2*QUEUE +: 2]) & wanted & ~clash;
            end

            assign marker_code[2*port +: 2] = purge ? M_PURGE : (last ? M_FINAL : M_DRAIN);
            assign marker_return[16*port +: 16] = target;
            assign marker_gen[2*port +: 2] = gen;

            // Flag a marker that no part took
            always @(posedge clk_core) begin
                if (!rst_core_n) begin
                    ignored <= 1'b0;
                end else begin
                    ignored <= valid & ~(|marker_accept[16*port +: 16]);
                end
            end

            assign stale[port] = ignored;
        end
    endgenerate

    // Count the ignored markers of the cycle
    always @(*) begin
        stale_count = 3'd0;
        for (port_index = 0; port_index < 4; port_index = port_index + 1) begin
            stale_count = stale_count + {2'd0, stale[port_index]};
        end
    end

    // Spread them into one pulse per cycle. Stale markers can return on all
    // four ports in every cycle, so the count owed has the width of
    // STALE_MARKERS and saturates with it at 0xFFFF.
    wire        pulse = (owed != 16'd0) | (stale != 4'd0);
    wire [3:0]  change = {1'b0, stale_count} - {3'd0, pulse};
    wire [16:0] owed_next = {1'b0, owed} + {{13{change[3]}}, change};

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            owed <= 16'd0;
            stat_stale_marker <= 1'b0;
        end else begin
            owed <= owed_next[16] ? 16'hFFFF : owed_next[15:0];
            stat_stale_marker <= pulse;
        end
    end

endmodule
