// Four-state check of the control outputs

`timescale 1ns/1ps

module cie_xcheck_tb;

    parameter integer CYCLES = 4000;
    parameter integer RESET_CYCLES = 8;
    parameter integer READY_LIMIT = 2000;
    parameter integer MARKER_DELAY = 24;
    parameter integer SEED = 7;

    // Clocks
    reg clk_core = 1'b0;
    reg clk_fab = 1'b0;

    always #0.588 clk_core = ~clk_core;
    always #1.25 clk_fab = ~clk_fab;

    // Inputs, every one driven to a known value from the start
    reg           rst_core_n = 1'b1;
    reg           rst_fab_n = 1'b1;
    reg  [7:0]    desc_valid = 8'd0;
    reg  [1023:0] desc_data = 1024'd0;
    reg  [3:0]    cim_tx_ready = 4'd0;
    reg  [3:0]    cim_rx_valid = 4'd0;
    reg  [255:0]  cim_rx_data = 256'd0;
    reg  [3:0]    dep_valid = 4'd0;
    reg  [127:0]  dep_data = 128'd0;
    reg  [3:0]    drn_valid = 4'd0;
    reg  [63:0]   drn_data = 64'd0;
    reg           ahb_hsel = 1'b0;
    reg  [7:0]    ahb_haddr = 8'd0;
    reg  [1:0]    ahb_htrans = 2'd0;
    reg           ahb_hwrite = 1'b0;
    reg  [2:0]    ahb_hsize = 3'd2;
    reg  [2:0]    ahb_hburst = 3'd0;
    reg  [3:0]    ahb_hprot = 4'd3;
    reg  [31:0]   ahb_hwdata = 32'd0;
    reg           scan_en = 1'b0;
    reg           test_mode = 1'b0;
    reg  [7:0]    scan_in = 8'd0;

    // Outputs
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

    // Bus ready: the engine's own in its data phases, else a default slave's
    reg  engine_data_phase = 1'b0;
    wire ahb_hready = engine_data_phase ? ahb_hreadyout : 1'b1;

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

    // Kind bits of every lane's queue assignment
    wire [15:0] qa_kind;

    genvar lane_index;
    generate
        for (lane_index = 0; lane_index < 8; lane_index = lane_index + 1) begin : g_kind
            assign qa_kind[2*lane_index +: 2] = qa_queue[16*lane_index + 14 +: 2];
        end
    endgenerate

    // Apply both resets, then release each after eight edges of its own clock
    reg core_released = 1'b0;
    reg fab_released = 1'b0;

    initial begin
        #0.3;
        rst_core_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        core_released = 1'b1;
        $display("XCHECK: core reset released at %0.3f ns after %0d cycles", $realtime, RESET_CYCLES);
    end

    initial begin
        #0.3;
        rst_fab_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk_fab);
        @(negedge clk_fab);
        rst_fab_n = 1'b1;
        fab_released = 1'b1;
        $display("XCHECK: fabric reset released at %0.3f ns after %0d cycles", $realtime, RESET_CYCLES);
    end

    // Unknown bits seen, and the first report of each bit
    integer unknown_samples = 0;
    integer unknown_lines = 0;
    reg [63:0] reported = 64'd0;

    task check_bits;
        input [8*16:1] name;
        input [15:0]   value;
        input integer  width;
        input integer  first_flag;
        input integer  cycle;
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
                if (value[bit_index] === 1'bx || value[bit_index] === 1'bz) begin
                    unknown_samples = unknown_samples + 1;
                    if (!reported[first_flag + bit_index]) begin
                        reported[first_flag + bit_index] = 1'b1;
                        unknown_lines = unknown_lines + 1;
                        $display("XCHECK: UNKNOWN %0s[%0d] = %b at %0.3f ns, cycle %0d after its reset",
                                 name, bit_index, value[bit_index], $realtime, cycle);
                    end
                end
            end
        end
    endtask

    // Check the core outputs at every core edge after the core reset
    integer core_cycle = 0;

    always @(posedge clk_core) begin
        if (core_released) begin
            core_cycle = core_cycle + 1;
            check_bits("desc_ready", {8'd0, desc_ready}, 8, 0, core_cycle);
            check_bits("qa_valid", {8'd0, qa_valid}, 8, 8, core_cycle);
            check_bits("qa_kind", qa_kind, 16, 16, core_cycle);
            check_bits("cim_tx_valid", {12'd0, cim_tx_valid}, 4, 32, core_cycle);
            check_bits("cim_rx_ready", {12'd0, cim_rx_ready}, 4, 36, core_cycle);
            check_bits("scan_out", {8'd0, scan_out}, 8, 40, core_cycle);
        end
    end

    // Check the fabric outputs at every fabric edge after the fabric reset
    integer fab_cycle = 0;

    always @(posedge clk_fab) begin
        if (fab_released) begin
            fab_cycle = fab_cycle + 1;
            check_bits("ahb_hreadyout", {15'd0, ahb_hreadyout}, 1, 48, fab_cycle);
            check_bits("ahb_hresp", {15'd0, ahb_hresp}, 1, 49, fab_cycle);
        end
    end

    // Random numbers
    integer seed = SEED;

    function [31:0] random_word;
        input integer unused;
        begin
            random_word = $random(seed);
        end
    endfunction

    // Build a descriptor of flow index on a lane: 5-tuple, egress port and traffic class
    function [127:0] descriptor;
        input integer lane;
        input integer flow;
        reg [31:0] source;
        reg [31:0] destination;
        reg [15:0] source_port;
        reg [15:0] destination_port;
        reg [7:0]  protocol;
        reg [1:0]  egress;
        reg [2:0]  traffic_class;
        begin
            source = 32'h0a000000 | (lane << 8) | flow;
            destination = 32'hc0a80000 | (flow * 37);
            source_port = 16'd1024 + flow;
            destination_port = 16'd4791;
            protocol = (flow % 3 == 0) ? 8'd6 : 8'd17;
            egress = (flow + lane) % 4;
            traffic_class = flow % 8;
            descriptor = {19'd0, traffic_class, egress, protocol, destination_port, source_port,
                          destination, source};
        end
    endfunction

    // Descriptor traffic on every lane, a valid held until its transfer
    integer desc_lane;
    integer accepted = 0;
    integer engine_ready_cycle = -1;
    reg [31:0] draw;

    always @(posedge clk_core) begin
        if (core_released) begin
            if (engine_ready_cycle < 0 && desc_ready === 8'hff) begin
                engine_ready_cycle = core_cycle;
                $display("XCHECK: desc_ready rose at core cycle %0d", core_cycle);
            end
            for (desc_lane = 0; desc_lane < 8; desc_lane = desc_lane + 1) begin
                if (desc_valid[desc_lane] && desc_ready[desc_lane] === 1'b1) begin
                    accepted = accepted + 1;
                end
                if (!desc_valid[desc_lane] || desc_ready[desc_lane] === 1'b1) begin
                    draw = random_word(0);
                    desc_valid[desc_lane] <= (draw[2:0] != 3'd0);
                    desc_data[128*desc_lane +: 128] <= descriptor(desc_lane, draw[13:8] % 48);
                end
            end
        end
    end

    // Depth samples: each port is congested in two windows
    integer depth_port;
    integer window_start;

    always @(posedge clk_core) begin
        if (core_released) begin
            for (depth_port = 0; depth_port < 4; depth_port = depth_port + 1) begin
                window_start = 400 + 150 * depth_port;
                dep_valid[depth_port] <= 1'b1;
                if ((core_cycle >= window_start && core_cycle < window_start + 600)
                    || (core_cycle >= 2200 + 100 * depth_port && core_cycle < 2700 + 100 * depth_port)) begin
                    dep_data[32*depth_port +: 32] <= 32'h00020000;
                end else begin
                    dep_data[32*depth_port +: 32] <= 32'h00000200 + depth_port;
                end
            end
        end
    end

    // Return every marker on its egress port after a fixed delay, in order
    reg  [15:0] marker_value [0:255];
    integer     marker_due [0:255];
    integer     marker_head [0:3];
    integer     marker_tail [0:3];
    integer     markers_sent = 0;
    integer     markers_returned = 0;
    integer     assignments = 0;
    integer     isolated = 0;
    integer     slot;
    integer     marker_port;
    integer     marker_lane;
    integer     return_port;

    initial begin
        for (return_port = 0; return_port < 4; return_port = return_port + 1) begin
            marker_head[return_port] = 0;
            marker_tail[return_port] = 0;
        end
    end

    always @(posedge clk_core) begin
        if (core_released) begin
            for (marker_lane = 0; marker_lane < 8; marker_lane = marker_lane + 1) begin
                if (qa_valid[marker_lane] === 1'b1) begin
                    assignments = assignments + 1;
                    if (qa_kind[2*marker_lane +: 2] === 2'd1) begin
                        isolated = isolated + 1;
                    end
                    if (qa_kind[2*marker_lane +: 2] === 2'd2 || qa_kind[2*marker_lane +: 2] === 2'd3) begin
                        marker_port = qa_queue[16*marker_lane + 12 +: 2];
                        slot = 64 * marker_port + marker_tail[marker_port] % 64;
                        marker_value[slot] = qa_queue[16*marker_lane +: 16];
                        marker_due[slot] = core_cycle + MARKER_DELAY;
                        marker_tail[marker_port] = marker_tail[marker_port] + 1;
                        markers_sent = markers_sent + 1;
                    end
                end
            end
            for (return_port = 0; return_port < 4; return_port = return_port + 1) begin
                slot = 64 * return_port + marker_head[return_port] % 64;
                if (marker_head[return_port] != marker_tail[return_port] && marker_due[slot] <= core_cycle) begin
                    drn_valid[return_port] <= 1'b1;
                    drn_data[16*return_port +: 16] <= marker_value[slot];
                    marker_head[return_port] = marker_head[return_port] + 1;
                    markers_returned = markers_returned + 1;
                end else begin
                    drn_valid[return_port] <= 1'b0;
                    drn_data[16*return_port +: 16] <= 16'd0;
                end
            end
        end
    end

    // CIM ports: a transmit ready that stalls now and then, and isolate and release CIMs received
    integer cims_sent = 0;
    integer cims_received = 0;
    reg [63:0] cim_word;
    reg [31:0] cim_draw;
    integer    cim_port;

    always @(posedge clk_core) begin
        if (core_released) begin
            for (cim_port = 0; cim_port < 4; cim_port = cim_port + 1) begin
                cim_draw = random_word(0);
                cim_tx_ready[cim_port] <= (cim_draw[1:0] != 2'd0);
                if (cim_tx_valid[cim_port] === 1'b1 && cim_tx_ready[cim_port]) begin
                    cims_sent = cims_sent + 1;
                end
                if (cim_rx_valid[cim_port] && cim_rx_ready[cim_port] === 1'b1) begin
                    cims_received = cims_received + 1;
                    cim_rx_valid[cim_port] <= 1'b0;
                end
                if (!cim_rx_valid[cim_port] || cim_rx_ready[cim_port] === 1'b1) begin
                    if (core_cycle == 900 + 211 * cim_port) begin
                        cim_word = {2'd1, 5'd21, 7'd1 + cim_port[6:0], 2'd0, cim_draw[15:8], 8'd0, cim_draw[31:0]};
                        cim_rx_valid[cim_port] <= 1'b1;
                        cim_rx_data[64*cim_port +: 64] <= cim_word;
                    end else if (core_cycle == 1700 + 211 * cim_port) begin
                        cim_word = {2'd2, 5'd21, 7'd1 + cim_port[6:0], 50'd0};
                        cim_rx_valid[cim_port] <= 1'b1;
                        cim_rx_data[64*cim_port +: 64] <= cim_word;
                    end
                end
            end
        end
    end

    // Register traffic: configure, commit, then poll the status
    localparam integer OPERATIONS = 16;
    reg        operation_write [0:OPERATIONS-1];
    reg [7:0]  operation_address [0:OPERATIONS-1];
    reg [31:0] operation_data [0:OPERATIONS-1];

    initial begin
        operation_write[0] = 1'b1;  operation_address[0] = 8'h30;  operation_data[0] = 32'd64;
        operation_write[1] = 1'b1;  operation_address[1] = 8'h34;  operation_data[1] = 32'd8;
        operation_write[2] = 1'b1;  operation_address[2] = 8'h38;  operation_data[2] = 32'd4;
        operation_write[3] = 1'b1;  operation_address[3] = 8'h3c;  operation_data[3] = 32'd8;
        operation_write[4] = 1'b1;  operation_address[4] = 8'h04;  operation_data[4] = 32'h00000907;
        operation_write[5] = 1'b1;  operation_address[5] = 8'h08;  operation_data[5] = 32'd1;
        operation_write[6] = 1'b0;  operation_address[6] = 8'h08;  operation_data[6] = 32'd0;
        operation_write[7] = 1'b0;  operation_address[7] = 8'h00;  operation_data[7] = 32'd0;
        operation_write[8] = 1'b0;  operation_address[8] = 8'h40;  operation_data[8] = 32'd0;
        operation_write[9] = 1'b0;  operation_address[9] = 8'h44;  operation_data[9] = 32'd0;
        operation_write[10] = 1'b0; operation_address[10] = 8'h48; operation_data[10] = 32'd0;
        operation_write[11] = 1'b0; operation_address[11] = 8'h4c; operation_data[11] = 32'd0;
        operation_write[12] = 1'b0; operation_address[12] = 8'hfc; operation_data[12] = 32'd0;
        operation_write[13] = 1'b1; operation_address[13] = 8'hfc; operation_data[13] = 32'd5;
        operation_write[14] = 1'b0; operation_address[14] = 8'h40; operation_data[14] = 32'd0;
        operation_write[15] = 1'b0; operation_address[15] = 8'h04; operation_data[15] = 32'd0;
    end

    // One transfer at a time: address phase, data phase, then a few idle cycles
    integer operation = 0;
    integer bus_state = 0;
    integer bus_idle = 0;
    integer bus_transfers = 0;

    always @(posedge clk_fab) begin
        if (fab_released) begin
            case (bus_state)
                0: begin
                    bus_idle = bus_idle + 1;
                    if (bus_idle >= 12) begin
                        bus_idle = 0;
                        ahb_hsel <= 1'b1;
                        ahb_htrans <= 2'b10;
                        ahb_hwrite <= operation_write[operation];
                        ahb_haddr <= operation_address[operation];
                        bus_state = 1;
                    end
                end
                1: begin
                    if (ahb_hready === 1'b1) begin
                        engine_data_phase <= 1'b1;
                        ahb_hsel <= 1'b0;
                        ahb_htrans <= 2'b00;
                        ahb_hwdata <= operation_data[operation];
                        bus_state = 2;
                    end
                end
                default: begin
                    if (ahb_hready === 1'b1) begin
                        engine_data_phase <= 1'b0;
                        bus_transfers = bus_transfers + 1;
                        if (!operation_write[operation]) begin
                            $display("XCHECK: read 0x%02h = 0x%08h", operation_address[operation], ahb_hrdata);
                        end
                        operation = (operation + 1 < OPERATIONS) ? operation + 1 : 6;
                        bus_state = 0;
                    end
                end
            endcase
        end
    end

    // Report progress, then the verdict
    always @(posedge clk_core) begin
        if (core_released && core_cycle % 500 == 0) begin
            $display("XCHECK: cycle %0d: %0d descriptors, %0d assignments (%0d isolated), %0d markers out, %0d back, %0d CIMs out, %0d in, %0d bus transfers, %0d unknown samples",
                     core_cycle, accepted, assignments, isolated, markers_sent, markers_returned,
                     cims_sent, cims_received, bus_transfers, unknown_samples);
            $fflush;
        end
        if (core_released && core_cycle == READY_LIMIT && engine_ready_cycle < 0) begin
            $display("XCHECK FAIL: desc_ready did not rise within %0d cycles of the core reset", READY_LIMIT);
            $finish;
        end
        if (core_released && core_cycle == CYCLES) begin
            if (unknown_samples == 0 && accepted > 0) begin
                $display("XCHECK PASS: %0d cycles, %0d descriptors, %0d assignments, no unknown control output", CYCLES, accepted, assignments);
            end else if (unknown_samples == 0) begin
                $display("XCHECK FAIL: no descriptor was accepted in %0d cycles", CYCLES);
            end else begin
                $display("XCHECK FAIL: %0d unknown samples on %0d output bits", unknown_samples, unknown_lines);
            end
            $finish;
        end
    end

endmodule
