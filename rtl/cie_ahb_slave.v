// AHB-Lite slave

module cie_ahb_slave (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        logic_reset_n,
    input  wire        ahb_hsel,
    input  wire [7:0]  ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire        ahb_hready,
    output wire        ahb_hreadyout,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_hresp,
    output wire [5:0]  read_address,
    input  wire [31:0] read_data,
    output wire        write_enable,
    output wire [5:0]  write_address
);

    reg        ready_reg;
    reg        phase_valid;
    reg        phase_loaded;
    reg        phase_write;
    reg [5:0]  phase_address;
    reg [31:0] read_reg;

    wire selected = ahb_hsel & ahb_htrans[1];
    wire read_now = logic_reset_n & ahb_hready & selected & ~ahb_hwrite;
    wire read_waiting = logic_reset_n & ~ready_reg & phase_valid & ~phase_write;

    // Leave the wait state one cycle after the release
    always @(posedge clk) begin
        ready_reg <= logic_reset_n;
    end

    // Capture the address phase
    // The register has no reset, so that a transfer addressed late in a reset is
    // performed after the release. While the synchronized reset is asserted, a
    // cycle with ahb_hready low clears it unless the edge before loaded it. This
    // drops a cut data phase and the power-up value, and keeps a transfer taken
    // from the first edge after the pin rises.
    always @(posedge clk) begin
        phase_loaded <= ahb_hready;
    end

    always @(posedge clk) begin
        if (ahb_hready) begin
            phase_valid <= selected;
            phase_write <= ahb_hwrite;
            phase_address <= ahb_haddr[7:2];
        end else if (!reset_n & !phase_loaded) begin
            phase_valid <= 1'b0;
        end
    end

    // Read in the address phase, or after the release for a waiting read
    assign read_address = read_waiting ? phase_address : ahb_haddr[7:2];

    always @(posedge clk) begin
        if (!logic_reset_n) begin
            read_reg <= 32'd0;
        end else if (read_now | read_waiting) begin
            read_reg <= read_data;
        end
    end

    // Write at the end of the data phase
    assign write_enable = phase_valid & phase_write & ready_reg;
    assign write_address = phase_address;

    // Drop the ready when the reset pin falls
    assign ahb_hreadyout = ready_reg & reset_n;
    assign ahb_hrdata = read_reg;
    assign ahb_hresp = 1'b0;

    wire unused_bus = &{1'b0, ahb_haddr[1:0], ahb_htrans[0]};

endmodule
