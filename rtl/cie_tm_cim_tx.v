// CIM transmit queues

module cie_tm_cim_tx (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire [3:0]   push,
    input  wire [1:0]   push_kind,
    input  wire [11:0]  push_root,
    input  wire [7:0]   push_set,
    input  wire [39:0]  push_sig,
    input  wire         receive_drop,
    output wire [3:0]   cim_tx_valid,
    input  wire [3:0]   cim_tx_ready,
    output wire [255:0] cim_tx_data,
    output reg          stat_cim_drop
);

    wire [3:0] dropped;
    reg  [3:0] dropped_reg;
    reg        receive_drop_reg;
    reg  [2:0] drop_count;
    reg  [3:0] owed;
    integer    port_index;

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port
            reg        out_valid;
            reg [61:0] out_data;

            wire [1:0]  used;
            wire [61:0] head;
            wire        load = ~out_valid & (used != 2'd0);
            wire        accept = push[port] & (used != 2'd2);

            // Hold the CIM until the port takes it
            always @(posedge clk_core) begin
                if (!rst_core_n) begin
                    out_valid <= 1'b0;
                end else if (out_valid) begin
                    out_valid <= ~cim_tx_ready[port];
                end else begin
                    out_valid <= used != 2'd0;
                end
            end

            // Load the next CIM while the output is empty
            always @(posedge clk_core) begin
                if (load) begin
                    out_data <= head;
                end
            end

            cie_tm_fifo #(
                .WIDTH     (62),
                .ADDR_BITS (1)
            ) u_fifo (
                .clk_core   (clk_core),
                .rst_core_n (rst_core_n),
                .push       (accept),
                .push_data  ({push_kind, push_root, push_set, push_sig}),
                .pop        (load),
                .head       (head),
                .count      (used)
            );

            assign dropped[port] = push[port] & ~accept;
            assign cim_tx_valid[port] = out_valid;
            assign cim_tx_data[64*port +: 64] = {out_data[61:48], 2'b00, out_data[47:0]};
        end
    endgenerate

    // Register the drops, then count them
    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            dropped_reg <= 4'd0;
            receive_drop_reg <= 1'b0;
        end else begin
            dropped_reg <= dropped;
            receive_drop_reg <= receive_drop;
        end
    end

    always @(*) begin
        drop_count = {2'd0, receive_drop_reg};
        for (port_index = 0; port_index < 4; port_index = port_index + 1) begin
            drop_count = drop_count + {2'd0, dropped_reg[port_index]};
        end
    end

    // Spread the drops into one pulse per cycle
    wire [4:0] owed_total = {1'b0, owed} + {2'd0, drop_count};
    wire       pulse = owed_total != 5'd0;
    wire [4:0] owed_left = owed_total - {4'd0, pulse};

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            owed <= 4'd0;
            stat_cim_drop <= 1'b0;
        end else begin
            owed <= owed_left[4] ? 4'd15 : owed_left[3:0];
            stat_cim_drop <= pulse;
        end
    end

endmodule
