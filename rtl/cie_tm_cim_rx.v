// CIM receive queues

module cie_tm_cim_rx (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire [3:0]   cim_rx_valid,
    output wire [3:0]   cim_rx_ready,
    input  wire [255:0] cim_rx_data,
    input  wire         head_pop,
    output wire         head_valid,
    output wire [1:0]   head_port,
    output wire [1:0]   head_kind,
    output wire [11:0]  head_root,
    output wire [7:0]   head_set,
    output wire [39:0]  head_sig
);

    wire [3:0]   waiting;
    wire [247:0] heads;
    reg  [1:0]   turn;
    reg  [1:0]   chosen;
    reg          found;
    reg  [1:0]   candidate;
    integer      step;

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port
            reg        in_valid;
            reg        in_ready;
            reg [61:0] in_data;
            reg        ready_reg;

            wire [1:0] used;
            wire       take = in_valid & in_ready;
            wire       pop = head_pop & (head_port == port);
            wire [1:0] used_next = used + {1'b0, take};

            // Capture the port
            always @(posedge clk_core) begin
                if (!rst_core_n) begin
                    in_valid <= 1'b0;
                    in_ready <= 1'b0;
                end else begin
                    in_valid <= cim_rx_valid[port];
                    in_ready <= ready_reg;
                end
                in_data <= {cim_rx_data[64*port+50 +: 14], cim_rx_data[64*port +: 48]};
            end

            // Keep room for the CIM in the input register and one more. A pop
            // frees its entry a cycle late, which keeps the pop off this path.
            always @(posedge clk_core) begin
                if (!rst_core_n) begin
                    ready_reg <= 1'b0;
                end else begin
                    ready_reg <= ({1'b0, used_next} + {2'd0, ready_reg}) <= 3'd1;
                end
            end

            cie_tm_fifo #(
                .WIDTH     (62),
                .ADDR_BITS (1)
            ) u_fifo (
                .clk_core   (clk_core),
                .rst_core_n (rst_core_n),
                .push       (take),
                .push_data  (in_data),
                .pop        (pop),
                .head       (heads[62*port +: 62]),
                .count      (used)
            );

            assign waiting[port] = used != 2'd0;
            assign cim_rx_ready[port] = ready_reg;
        end
    endgenerate

    // Pick the next waiting port in round-robin order
    always @(*) begin
        found = 1'b0;
        chosen = turn;
        for (step = 0; step < 4; step = step + 1) begin
            candidate = turn + step[1:0];
            if (!found && waiting[candidate]) begin
                found = 1'b1;
                chosen = candidate;
            end
        end
    end

    // Start after the port that was served last
    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            turn <= 2'd0;
        end else if (head_pop) begin
            turn <= chosen + 2'd1;
        end
    end

    assign head_valid = found;
    assign head_port = chosen;
    assign head_kind = heads[62*chosen+60 +: 2];
    assign head_root = heads[62*chosen+48 +: 12];
    assign head_set = heads[62*chosen+40 +: 8];
    assign head_sig = heads[62*chosen +: 40];

endmodule
