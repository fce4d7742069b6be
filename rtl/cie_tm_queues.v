// Isolation queue state

module cie_tm_queues (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire [15:0]  cfg_marker_timeout,
    input  wire [15:0]  cfg_root_timeout,
    input  wire         act_valid,
    input  wire [2:0]   act_kind,
    input  wire [3:0]   act_queue,
    input  wire [6:0]   act_tree,
    input  wire [1:0]   act_tgen,
    input  wire         act_local,
    input  wire [11:0]  act_name,
    input  wire [3:0]   act_mask,
    input  wire         act_check,
    input  wire [63:0]  marker_accept,
    input  wire [7:0]   marker_code,
    input  wire [63:0]  marker_return,
    input  wire [7:0]   marker_gen,
    input  wire [3:0]   check_queue,
    input  wire [3:0]   check_ack,
    input  wire [3:0]   check_clear,
    output wire [31:0]  queue_state,
    output wire [31:0]  queue_gen,
    output wire [111:0] queue_tree,
    output wire [31:0]  queue_tgen,
    output wire [15:0]  queue_local,
    output wire [191:0] queue_name,
    output wire [191:0] queue_part,
    output wire [15:0]  queue_quiet,
    output wire [15:0]  free_due,
    output wire [15:0]  command_due,
    output wire [15:0]  retry_due,
    output wire [15:0]  root_due,
    output reg          stat_ready,
    output reg  [4:0]   stat_free_queues,
    output reg  [4:0]   stat_live_trees
);

    localparam [1:0] Q_FREE = 2'd0;
    localparam [1:0] Q_PURGING = 2'd1;
    localparam [1:0] Q_ACTIVE = 2'd2;
    localparam [1:0] Q_DRAINING = 2'd3;

    localparam [2:0] P_DONE = 3'd0;
    localparam [2:0] P_DRAIN_DUE = 3'd1;
    localparam [2:0] P_MARKER = 3'd2;
    localparam [2:0] P_CHECK_DUE = 3'd3;
    localparam [2:0] P_CHECK = 3'd4;
    localparam [2:0] P_CHECK_FINAL = 3'd5;
    localparam [2:0] P_FINAL = 3'd6;

    localparam [2:0] A_ALLOC = 3'd1;
    localparam [2:0] A_RELEASE = 3'd2;
    localparam [2:0] A_FOLLOW = 3'd3;
    localparam [2:0] A_ISSUE = 3'd5;
    localparam [2:0] A_RETRY = 3'd6;
    localparam [2:0] A_FREE = 3'd7;

    localparam [1:0] M_DRAIN = 2'd0;
    localparam [1:0] M_FINAL = 2'd1;
    localparam [1:0] M_PURGE = 2'd2;

    reg [18:0] prescale;

    reg [15:0] marker_tick;
    reg        root_tick;
    reg [15:0] marker_tick_next;
    reg        ones;
    integer    b;

    // Divide the clock for the timers: marker tick k every 16 * 2^k cycles,
    // and the root tick every 256 cycles
    always @(*) begin
        ones = ~prescale[0];
        marker_tick_next = 16'd0;
        for (b = 1; b < 19; b = b + 1) begin
            ones = ones & prescale[b];
            if (b >= 3) begin
                marker_tick_next[b-3] = ones;
            end
        end
    end

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            prescale <= 19'd0;
            marker_tick <= 16'd0;
            root_tick <= 1'b0;
        end else begin
            prescale <= prescale + 19'd1;
            marker_tick <= marker_tick_next;
            root_tick <= prescale[7:0] == 8'hfe;
        end
    end

    genvar q;
    generate
        for (q = 0; q < 16; q = q + 1) begin : g_queue
            localparam [3:0] QUEUE = q;
            localparam [1:0] PORT = QUEUE[3:2];

            reg [1:0]  state;
            reg [1:0]  gen;
            reg [6:0]  tree;
            reg [1:0]  tgen;
            reg        local_root;
            reg [11:0] name;
            reg [15:0] timer;
            reg [3:0]  backoff;
            reg [11:0] parts;
            reg [15:0] outstanding;
            reg        retry;
            reg        root;
            reg        free_ready;
            reg        command_ready;
            reg        all_done;
            reg        any_due;
            reg [11:0] parts_next;
            reg [2:0]  part;
            reg        awaiting;
            integer    s;
            integer    g;

            wire       hit = act_valid & (act_queue == QUEUE);
            wire [3:0] marker_from = marker_accept[4*q +: 4];
            wire       marker_hit = |marker_from;
            wire [1:0] marker_kind = marker_code[2*PORT +: 2];
            wire       check_hit = check_queue == QUEUE;
            wire       draining = (state == Q_DRAINING) | (state == Q_PURGING);
            wire       downstream = (state == Q_ACTIVE) & ~local_root;
            wire       tick = (draining & awaiting & marker_tick[backoff]) | (downstream & root_tick);

            // Track the markers asked for and not yet back, a bit per generation and slice.
            // Drain and final markers that return during a purge were asked for before
            // the core reset, so they clear nothing.
            wire [3:0] asked = {4{hit & (act_kind == A_ISSUE)}} & act_mask;
            wire [3:0] returned = marker_return[4*q +: 4]
                                & {4{(state != Q_PURGING) | (marker_kind == M_PURGE)}};
            wire [1:0] returned_gen = marker_gen[2*PORT +: 2];
            wire [3:0] given_back = {4{check_hit}} & check_ack & check_clear;
            wire       back = draining & (|marker_return[4*q +: 4]);
            wire [1:0] next_gen = gen + 2'd1;
            wire       next_quiet = outstanding[4*next_gen +: 4] == 4'd0;

            // Advance each slice's part of the drain
            always @(*) begin
                parts_next = parts;
                awaiting = 1'b0;
                all_done = 1'b1;
                any_due = 1'b0;
                for (s = 0; s < 4; s = s + 1) begin
                    part = parts[3*s +: 3];
                    if ((part == P_MARKER) || (part == P_FINAL)) begin
                        awaiting = 1'b1;
                    end
                    if (part != P_DONE) begin
                        all_done = 1'b0;
                    end
                    if ((part == P_DRAIN_DUE) || (part == P_CHECK_DUE)) begin
                        any_due = 1'b1;
                    end
                    if (marker_hit && marker_from[s]) begin
                        if (marker_kind == M_DRAIN) begin
                            part = P_CHECK_DUE;
                        end else if ((marker_kind == M_FINAL) && (part == P_CHECK)) begin
                            part = P_CHECK_FINAL;
                        end else begin
                            part = P_DONE;
                        end
                    end
                    if (check_hit && check_ack[s]) begin
                        if (part == P_CHECK_FINAL) begin
                            part = P_DONE;
                        end else if (part == P_CHECK) begin
                            part = check_clear[s] ? P_DONE : P_FINAL;
                        end
                    end
                    if (hit) begin
                        case (act_kind)
                            A_ALLOC: part = P_DONE;
                            A_RELEASE: part = P_DRAIN_DUE;
                            A_ISSUE: begin
                                if (act_mask[s]) begin
                                    part = act_check ? P_CHECK : P_MARKER;
                                end
                            end
                            A_RETRY: begin
                                if ((part == P_MARKER) || (part == P_FINAL)) begin
                                    part = P_DRAIN_DUE;
                                end
                            end
                            A_FREE: part = P_DONE;
                            default: ;
                        endcase
                    end
                    parts_next[3*s +: 3] = part;
                end
            end

            // Update the control state
            always @(posedge clk_core) begin
                if (!rst_core_n) begin
                    state <= Q_PURGING;
                    gen <= 2'd0;
                    parts <= {9'd0, P_DRAIN_DUE} << (3*PORT);
                    local_root <= 1'b1;
                    timer <= 16'd0;
                    backoff <= 4'd0;
                    outstanding <= 16'd0;
                    retry <= 1'b0;
                    root <= 1'b0;
                    free_ready <= 1'b0;
                    command_ready <= 1'b0;
                end else begin
                    free_ready <= (state == Q_DRAINING) & all_done;
                    command_ready <= draining & any_due;
                    parts <= parts_next;
                    if (hit) begin
                        case (act_kind)
                            A_ALLOC: state <= Q_ACTIVE;
                            A_RELEASE: state <= Q_DRAINING;
                            A_FREE: state <= Q_FREE;
                            default: state <= state;
                        endcase
                    end else if (marker_hit && (marker_kind == M_PURGE)) begin
                        state <= Q_FREE;
                    end
                    if (hit && ((act_kind == A_RETRY) || (act_kind == A_FREE))) begin
                        gen <= gen + 2'd1;
                    end
                    if (hit && (act_kind == A_ALLOC)) begin
                        local_root <= act_local;
                    end else if (hit && (act_kind == A_FOLLOW)) begin
                        local_root <= 1'b0;
                    end
                    // Restart the marker timer at every marker of the queue that
                    // returns, of any generation. A queue that was paused gives
                    // back its older markers first, and a timeout taken on them
                    // would make the current markers right behind them stale.
                    if (hit || back) begin
                        timer <= 16'd0;
                    end else if (tick && (timer != 16'hffff)) begin
                        timer <= timer + 16'd1;
                    end
                    // Double the marker timeout at each drain or purge sent again, from
                    // MARKER_TIMEOUT at the release or core reset up to 2^15 times it.
                    // A paused queue then stops taking new markers behind its current
                    // ones once the timeout outlasts its pauses, and its runs, however
                    // short, give back what it holds; a lost marker is still answered.
                    if (hit && (act_kind == A_RELEASE)) begin
                        backoff <= 4'd0;
                    end else if (hit && (act_kind == A_RETRY) && (backoff != 4'hf)) begin
                        backoff <= backoff + 4'd1;
                    end
                    for (g = 0; g < 4; g = g + 1) begin
                        outstanding[4*g +: 4] <= (outstanding[4*g +: 4]
                                                  & ~(returned & {4{returned_gen == g[1:0]}})
                                                  & ~(given_back & {4{gen == g[1:0]}}))
                                               | (asked & {4{gen == g[1:0]}});
                    end
                    retry <= ~hit & ~back & draining & awaiting & next_quiet & (timer != 16'd0) & (timer >= cfg_marker_timeout);
                    root <= ~hit & downstream & (timer != 16'd0) & (timer >= cfg_root_timeout);
                end
            end

            // Keep the owner and its root
            always @(posedge clk_core) begin
                if (hit && (act_kind == A_ALLOC)) begin
                    tree <= act_tree;
                    tgen <= act_tgen;
                end
                if (hit && ((act_kind == A_ALLOC) || (act_kind == A_FOLLOW))) begin
                    name <= act_name;
                end
            end

            assign queue_state[2*q +: 2] = state;
            assign queue_gen[2*q +: 2] = gen;
            assign queue_tree[7*q +: 7] = tree;
            assign queue_tgen[2*q +: 2] = tgen;
            assign queue_local[q] = local_root;
            assign queue_name[12*q +: 12] = name;
            assign queue_part[12*q +: 12] = parts;
            assign queue_quiet[q] = outstanding == 16'd0;
            assign free_due[q] = free_ready;
            assign command_due[q] = command_ready;
            assign retry_due[q] = retry;
            assign root_due[q] = root;
        end
    endgenerate

    // Count free queues and live trees, one port at a time first
    reg [11:0] port_free;
    reg [11:0] port_live;
    reg [3:0]  port_purging;
    integer    port;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            port_free <= 12'd0;
            port_live <= 12'd0;
            port_purging <= 4'hf;
        end else begin
            for (port = 0; port < 4; port = port + 1) begin
                port_free[3*port +: 3] <= {2'd0, queue_state[8*port +: 2] == Q_FREE}
                                        + {2'd0, queue_state[8*port+2 +: 2] == Q_FREE}
                                        + {2'd0, queue_state[8*port+4 +: 2] == Q_FREE}
                                        + {2'd0, queue_state[8*port+6 +: 2] == Q_FREE};
                port_live[3*port +: 3] <= {2'd0, queue_state[8*port+1]}
                                        + {2'd0, queue_state[8*port+3]}
                                        + {2'd0, queue_state[8*port+5]}
                                        + {2'd0, queue_state[8*port+7]};
                port_purging[port] <= (queue_state[8*port +: 2] == Q_PURGING)
                                    | (queue_state[8*port+2 +: 2] == Q_PURGING)
                                    | (queue_state[8*port+4 +: 2] == Q_PURGING)
                                    | (queue_state[8*port+6 +: 2] == Q_PURGING);
            end
        end
    end

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            stat_ready <= 1'b0;
            stat_free_queues <= 5'd0;
            stat_live_trees <= 5'd0;
        end else begin
            stat_ready <= ~(|port_purging);
            stat_free_queues <= {2'd0, port_free[2:0]} + {2'd0, port_free[5:3]}
                              + {2'd0, port_free[8:6]} + {2'd0, port_free[11:9]};
            stat_live_trees <= {2'd0, port_live[2:0]} + {2'd0, port_live[5:3]}
                             + {2'd0, port_live[8:6]} + {2'd0, port_live[11:9]};
        end
    end

endmodule
