// Reset from power-up with the reset pins low from time 0

`timescale 1ns/1ps

module cie_reset_tb;

    parameter real    CORE_PERIOD = 1.176;
    parameter real    FAB_PERIOD = 2.5;
    parameter real    FAB_OFFSET = 0.37;
    parameter integer RESET_CYCLES = 8;
    parameter integer WATCH_CYCLES = 16;
    parameter integer PRINT_CYCLES = 3;

    // The sample that an edge sees is taken this long before it
    localparam real SETUP = 0.05;
    localparam real HOLD = 0.10;

    // Clocks, both low at time 0
    reg clk_core = 1'b0;
    reg clk_fab = 1'b0;

    initial begin
        forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
    end

    initial begin
        #(FAB_OFFSET);
        forever #(FAB_PERIOD / 2.0) clk_fab = ~clk_fab;
    end

    // Reset pins low from time 0, so the simulator sees no falling edge
    reg rst_core_n = 1'b0;
    reg rst_fab_n = 1'b0;

    // Every input valid from time 0, so that a ready that is high transfers
    reg  [7:0]    desc_valid = 8'hff;
    reg  [1023:0] desc_data = {8{128'h000000a5_12b7_0400_c0a80001_0a000001}};
    reg  [3:0]    cim_tx_ready = 4'hf;
    reg  [3:0]    cim_rx_valid = 4'hf;
    reg  [255:0]  cim_rx_data = {4{64'h4540_0000_0000_0001}};
    reg  [3:0]    dep_valid = 4'd0;
    reg  [127:0]  dep_data = 128'd0;
    reg  [3:0]    drn_valid = 4'd0;
    reg  [63:0]   drn_data = 64'd0;
    reg           ahb_hsel = 1'b1;
    reg  [7:0]    ahb_haddr = 8'h30;
    reg  [1:0]    ahb_htrans = 2'b10;
    reg           ahb_hwrite = 1'b1;
    reg  [2:0]    ahb_hsize = 3'd2;
    reg  [2:0]    ahb_hburst = 3'd0;
    reg  [3:0]    ahb_hprot = 4'd3;
    reg  [31:0]   ahb_hwdata = 32'h0000_0055;
    reg           scan_en = 1'b0;
    reg           test_mode = 1'b0;
    reg  [7:0]    scan_in = 8'd0;

    wire [7:0]    desc_ready;
    wire [7:0]    qa_valid;
    wire [127:0]  qa_queue;
    wire [3:0]    cim_tx_valid;
    wire [255:0]  cim_tx_data;
    wire [3:0]    cim_rx_ready;
    wire          ahb_hreadyout;
    wire [31:0]   ahb_hrdata;
    wire          ahb_hresp;
    wire [7:0]    scan_out;

    // Bus ready: the engine's own in its data phase, else a default slave's
    reg  data_phase = 1'b0;
    wire ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

    cie_top dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .clk_fab       (clk_fab),
        .rst_fab_n     (rst_fab_n),
        .desc_valid    (desc_valid),
        .desc_ready    (desc_ready),
        .desc_data     (desc_data),
        .qa_valid      (qa_valid),
        .qa_queue      (qa_queue),
        .cim_tx_valid  (cim_tx_valid),
        .cim_tx_ready  (cim_tx_ready),
        .cim_tx_data   (cim_tx_data),
        .cim_rx_valid  (cim_rx_valid),
        .cim_rx_ready  (cim_rx_ready),
        .cim_rx_data   (cim_rx_data),
        .dep_valid     (dep_valid),
        .dep_data      (dep_data),
        .drn_valid     (drn_valid),
        .drn_data      (drn_data),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hburst    (ahb_hburst),
        .ahb_hprot     (ahb_hprot),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Tallies over the samples taken while a reset pin is low
    integer ready_high = 0;
    integer ready_unknown = 0;
    integer accepted = 0;
    integer valid_high = 0;
    integer valid_unknown = 0;
    integer last_core_edge = -1;
    integer last_fab_edge = -1;

    function integer ones;
        input [7:0] value;
        integer bit_index;
        begin
            ones = 0;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
                if (value[bit_index] === 1'b1) ones = ones + 1;
            end
        end
    endfunction

    function integer unknowns;
        input [7:0] value;
        integer bit_index;
        begin
            unknowns = 0;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
                if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) unknowns = unknowns + 1;
            end
        end
    endfunction

    // Sample the core outputs that edge k sees; edge 0 is time 0
    task sample_core;
        input integer edge_index;
        reg [7:0] ready_bits;
        reg [7:0] valid_bits;
        integer   seen;
        begin
            seen = 0;
            if (rst_core_n === 1'b0) begin
                ready_bits = desc_ready;
                valid_bits = qa_valid;
                ready_high = ready_high + ones(ready_bits) + ones({4'd0, cim_rx_ready});
                ready_unknown = ready_unknown + unknowns(ready_bits) + unknowns({4'd0, cim_rx_ready});
                valid_high = valid_high + ones(valid_bits) + ones({4'd0, cim_tx_valid});
                valid_unknown = valid_unknown + unknowns(valid_bits) + unknowns({4'd0, cim_tx_valid});
                seen = ones(ready_bits) + unknowns(ready_bits) + ones({4'd0, cim_rx_ready})
                     + unknowns({4'd0, cim_rx_ready}) + ones(valid_bits) + unknowns(valid_bits)
                     + ones({4'd0, cim_tx_valid}) + unknowns({4'd0, cim_tx_valid});
                if (edge_index > 0) begin
                    accepted = accepted + ones(ready_bits & desc_valid) + ones({4'd0, cim_rx_ready & cim_rx_valid});
                end
                if (seen > 0) last_core_edge = edge_index;
            end
            if (edge_index < PRINT_CYCLES || seen > 0) begin
                $display("RESET: core edge %0d, pin %b: desc_ready %b cim_rx_ready %b qa_valid %b cim_tx_valid %b",
                         edge_index, rst_core_n, desc_ready, cim_rx_ready, qa_valid, cim_tx_valid);
            end
        end
    endtask

    // Sample the fabric outputs; a data phase completes on a high ahb_hreadyout
    task sample_fab;
        input integer edge_index;
        integer seen;
        begin
            seen = 0;
            if (rst_fab_n === 1'b0) begin
                ready_high = ready_high + ones({7'd0, ahb_hreadyout});
                ready_unknown = ready_unknown + unknowns({7'd0, ahb_hreadyout});
                seen = ones({7'd0, ahb_hreadyout}) + unknowns({7'd0, ahb_hreadyout});
                if (edge_index > 0 && data_phase && ahb_hreadyout === 1'b1) accepted = accepted + 1;
                if (seen > 0) last_fab_edge = edge_index;
            end
            if (edge_index < PRINT_CYCLES || seen > 0) begin
                $display("RESET: fab edge %0d, pin %b: ahb_hreadyout %b data_phase %b",
                         edge_index, rst_fab_n, ahb_hreadyout, data_phase);
            end
        end
    endtask

    // Core side: sample before each edge, release the pin after RESET_CYCLES edges
    integer core_edge;
    reg     core_done = 1'b0;

    initial begin
        #0.01;
        sample_core(0);
        #(CORE_PERIOD / 2.0 - 0.01 - SETUP);
        for (core_edge = 1; core_edge <= RESET_CYCLES + WATCH_CYCLES; core_edge = core_edge + 1) begin
            sample_core(core_edge);
            #(SETUP + CORE_PERIOD / 2.0);
            if (core_edge == RESET_CYCLES) rst_core_n = 1'b1;
            #(CORE_PERIOD / 2.0 - SETUP);
        end
        core_done = 1'b1;
    end

    // Fabric side: the same, with a write offered in every address phase
    integer fab_edge;
    reg     fab_done = 1'b0;
    reg     hready_seen;

    initial begin
        #0.01;
        sample_fab(0);
        #(FAB_OFFSET + FAB_PERIOD / 2.0 - 0.01 - SETUP);
        for (fab_edge = 1; fab_edge <= RESET_CYCLES + WATCH_CYCLES; fab_edge = fab_edge + 1) begin
            sample_fab(fab_edge);
            hready_seen = ahb_hready;
            #(SETUP + HOLD);
            if (hready_seen === 1'b1) data_phase = 1'b1;
            #(FAB_PERIOD / 2.0 - HOLD);
            if (fab_edge == RESET_CYCLES) rst_fab_n = 1'b1;
            #(FAB_PERIOD / 2.0 - SETUP);
        end
        fab_done = 1'b1;
    end

    // Verdict once both sides have been watched
    initial begin
        wait (core_done && fab_done);
        $display("RESET: figures ready_high %0d ready_unknown %0d accepted %0d valid_high %0d valid_unknown %0d last_core_edge %0d last_fab_edge %0d",
                 ready_high, ready_unknown, accepted, valid_high, valid_unknown, last_core_edge, last_fab_edge);
        if (ready_high == 0 && ready_unknown == 0 && accepted == 0) begin
            $display("RESET PASS: every ready output low while its reset pin was low");
        end else begin
            $display("RESET FAIL: %0d ready samples high, %0d unknown, %0d transfers accepted while a reset pin was low",
                     ready_high, ready_unknown, accepted);
        end
        $finish;
    end

endmodule
