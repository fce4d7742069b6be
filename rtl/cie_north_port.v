// North CIM ports

module cie_north_port (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         logic_reset_n,
    input  wire [3:0]   tm_tx_valid,
    output wire [3:0]   tm_tx_ready,
    input  wire [255:0] tm_tx_data,
    output wire [3:0]   cim_tx_valid,
    input  wire [3:0]   cim_tx_ready,
    output wire [255:0] cim_tx_data,
    input  wire [3:0]   cim_rx_valid,
    output wire [3:0]   cim_rx_ready,
    input  wire [255:0] cim_rx_data,
    output wire [3:0]   tm_rx_valid,
    input  wire [3:0]   tm_rx_ready,
    output wire [255:0] tm_rx_data
);

    wire [3:0] rx_ready_reg;

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port
            // Buffer the transmit side
            cie_skid #(
                .WIDTH (64)
            ) u_tx (
                .clk       (clk),
                .reset_n   (logic_reset_n),
                .accept    (1'b1),
                .in_valid  (tm_tx_valid[port]),
                .in_ready  (tm_tx_ready[port]),
                .in_data   (tm_tx_data[64*port +: 64]),
                .out_valid (cim_tx_valid[port]),
                .out_ready (cim_tx_ready[port]),
                .out_data  (cim_tx_data[64*port +: 64])
            );

            // Buffer the receive side
            cie_skid #(
                .WIDTH (64)
            ) u_rx (
                .clk       (clk),
                .reset_n   (logic_reset_n),
                .accept    (1'b1),
                .in_valid  (cim_rx_valid[port]),
                .in_ready  (rx_ready_reg[port]),
                .in_data   (cim_rx_data[64*port +: 64]),
                .out_valid (tm_rx_valid[port]),
                .out_ready (tm_rx_ready[port]),
                .out_data  (tm_rx_data[64*port +: 64])
            );
        end
    endgenerate

    // Drop the ready when the reset pin falls
    assign cim_rx_ready = rx_ready_reg & {4{reset_n}};

endmodule
