// Register block

module cie_regs (
    input  wire         clk,
    input  wire         logic_reset_n,
    input  wire [5:0]   read_address,
    output reg  [31:0]  read_data,
    input  wire         write_enable,
    input  wire [5:0]   write_address,
    input  wire [31:0]  write_data,
    output wire         commit,
    input  wire         commit_busy,
    output wire [231:0] config_values,
    input  wire [62:0]  status_values
);

    localparam [31:0] ID_VALUE = 32'h47434945;

    localparam [7:0]  CONTROL_RESET = 8'h07;
    localparam [19:0] ON_THR_RESET = 20'h10000;
    localparam [19:0] OFF_THR_RESET = 20'h08000;
    localparam [15:0] HOLD_RESET = 16'h0400;
    localparam [15:0] MARKER_TIMEOUT_RESET = 16'h1000;
    localparam [15:0] ROOT_TIMEOUT_RESET = 16'h0400;
    localparam [15:0] SCRUB_GAP_RESET = 16'h0010;

    // Word addresses
    localparam [5:0] ADDR_ID = 6'h00;
    localparam [5:0] ADDR_CONTROL = 6'h01;
    localparam [5:0] ADDR_COMMIT = 6'h02;
    localparam [5:0] ADDR_ON_THR = 6'h04;
    localparam [5:0] ADDR_OFF_THR = 6'h08;
    localparam [5:0] ADDR_HOLD = 6'h0C;
    localparam [5:0] ADDR_MARKER_TIMEOUT = 6'h0D;
    localparam [5:0] ADDR_ROOT_TIMEOUT = 6'h0E;
    localparam [5:0] ADDR_SCRUB_GAP = 6'h0F;
    localparam [5:0] ADDR_STATUS = 6'h10;
    localparam [5:0] ADDR_LEARN_DROPS = 6'h11;
    localparam [5:0] ADDR_STALE_MARKERS = 6'h12;
    localparam [5:0] ADDR_CIM_DROPS = 6'h13;

    reg [7:0]  control;
    reg [79:0] on_thr;
    reg [79:0] off_thr;
    reg [15:0] hold;
    reg [15:0] marker_timeout;
    reg [15:0] root_timeout;
    reg [15:0] scrub_gap;

    wire write_control = write_enable & (write_address == ADDR_CONTROL);
    wire write_hold = write_enable & (write_address == ADDR_HOLD);
    wire write_marker_timeout = write_enable & (write_address == ADDR_MARKER_TIMEOUT);
    wire write_root_timeout = write_enable & (write_address == ADDR_ROOT_TIMEOUT);
    wire write_scrub_gap = write_enable & (write_address == ADDR_SCRUB_GAP);

    // Form the next value of every register
    // Reads use these values, so a read right behind a write to the same
    // register returns the written data.
    wire [7:0]  control_next = write_control ? {write_data[12:8], write_data[2:0]} : control;
    wire [15:0] hold_next = write_hold ? write_data[15:0] : hold;
    wire [15:0] marker_timeout_next = write_marker_timeout ? write_data[15:0] : marker_timeout;
    wire [15:0] root_timeout_next = write_root_timeout ? write_data[15:0] : root_timeout;
    wire [15:0] scrub_gap_next = write_scrub_gap ? write_data[15:0] : scrub_gap;
    wire [79:0] on_thr_next;
    wire [79:0] off_thr_next;

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port
            wire write_on = write_enable & (write_address == ADDR_ON_THR + port);
            wire write_off = write_enable & (write_address == ADDR_OFF_THR + port);
            assign on_thr_next[20*port +: 20] = write_on ? write_data[19:0] : on_thr[20*port +: 20];
            assign off_thr_next[20*port +: 20] = write_off ? write_data[19:0] : off_thr[20*port +: 20];
        end
    endgenerate

    // Update the registers
    always @(posedge clk) begin
        if (!logic_reset_n) begin
            control <= CONTROL_RESET;
            on_thr <= {4{ON_THR_RESET}};
            off_thr <= {4{OFF_THR_RESET}};
            hold <= HOLD_RESET;
            marker_timeout <= MARKER_TIMEOUT_RESET;
            root_timeout <= ROOT_TIMEOUT_RESET;
            scrub_gap <= SCRUB_GAP_RESET;
        end else begin
            control <= control_next;
            on_thr <= on_thr_next;
            off_thr <= off_thr_next;
            hold <= hold_next;
            marker_timeout <= marker_timeout_next;
            root_timeout <= root_timeout_next;
            scrub_gap <= scrub_gap_next;
        end
    end

    // Send the snapshot on a commit
    assign commit = write_enable & (write_address == ADDR_COMMIT) & write_data[0];

    wire busy = commit_busy | commit;

    // Split the status
    wire        core_ready = status_values[0];
    wire [4:0]  free_queues = status_values[5:1];
    wire [4:0]  live_trees = status_values[10:6];
    wire [3:0]  cmd_ack_max = status_values[14:11];
    wire [15:0] learn_drops = status_values[30:15];
    wire [15:0] stale_markers = status_values[46:31];
    wire [15:0] cim_drops = status_values[62:47];

    // Select the read data
    always @(*) begin
        case (read_address)
            ADDR_ID: read_data = ID_VALUE;
            ADDR_CONTROL: read_data = {19'd0, control_next[7:3], 5'd0, control_next[2:0]};
            ADDR_COMMIT: read_data = {31'd0, busy};
            ADDR_ON_THR: read_data = {12'd0, on_thr_next[19:0]};
            ADDR_ON_THR + 6'd1: read_data = {12'd0, on_thr_next[39:20]};
            ADDR_ON_THR + 6'd2: read_data = {12'd0, on_thr_next[59:40]};
            ADDR_ON_THR + 6'd3: read_data = {12'd0, on_thr_next[79:60]};
            ADDR_OFF_THR: read_data = {12'd0, off_thr_next[19:0]};
            ADDR_OFF_THR + 6'd1: read_data = {12'd0, off_thr_next[39:20]};
            ADDR_OFF_THR + 6'd2: read_data = {12'd0, off_thr_next[59:40]};
            ADDR_OFF_THR + 6'd3: read_data = {12'd0, off_thr_next[79:60]};
            ADDR_HOLD: read_data = {16'd0, hold_next};
            ADDR_MARKER_TIMEOUT: read_data = {16'd0, marker_timeout_next};
            ADDR_ROOT_TIMEOUT: read_data = {16'd0, root_timeout_next};
            ADDR_SCRUB_GAP: read_data = {16'd0, scrub_gap_next};
            ADDR_STATUS: read_data = {4'd0, cmd_ack_max, 3'd0, live_trees, 3'd0, free_queues, 6'd0, busy, core_ready};
            ADDR_LEARN_DROPS: read_data = {16'd0, learn_drops};
            ADDR_STALE_MARKERS: read_data = {16'd0, stale_markers};
            ADDR_CIM_DROPS: read_data = {16'd0, cim_drops};
            default: read_data = 32'd0;
        endcase
    end

    // Pack the snapshot fields
    assign config_values = {scrub_gap, root_timeout, marker_timeout, hold, off_thr, on_thr, control};

    wire unused_write_data = &{1'b0, write_data[31:20]};

endmodule
