// Command issue and acknowledgment collection

module cie_tm_issue (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        request,
    input  wire [3:0]  request_dest,
    input  wire [71:0] request_data,
    input  wire [3:0]  request_queue,
    output wire        idle,
    output reg         cmd_valid,
    output reg  [3:0]  cmd_dest,
    output reg  [71:0] cmd_data,
    input  wire [3:0]  ack_valid,
    input  wire [63:0] ack_data,
    output wire [3:0]  check_queue,
    output wire [3:0]  check_ack,
    output wire [3:0]  check_clear,
    output reg  [3:0]  stat_cmd_ack_max
);

    localparam [2:0] OP_ACTIVATE = 3'd1;
    localparam [2:0] OP_DRAIN = 3'd2;
    localparam [2:0] OP_CHECK = 3'd3;

    reg [3:0]  ack_seen;
    reg [11:0] ack_status;
    reg [3:0]  pending;
    reg        timed;
    reg        checking;
    reg [3:0]  queue;
    reg [3:0]  elapsed;

    wire       load = request & idle;
    wire [2:0] op = request_data[71:69];
    wire [3:0] answered = pending & ack_seen;
    wire       last = (pending != 4'd0) & ((pending & ~ack_seen) == 4'd0);

    // Capture the acknowledgments
    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            ack_seen <= 4'd0;
        end else begin
            ack_seen <= ack_valid;
        end
        ack_status <= {ack_data[53:51], ack_data[37:35], ack_data[21:19], ack_data[5:3]};
    end

    // Drive one command for one cycle
    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            cmd_valid <= 1'b0;
            cmd_dest <= 4'd0;
        end else begin
            cmd_valid <= load;
            if (load) begin
                cmd_dest <= request_dest;
            end
        end
        if (load) begin
            cmd_data <= request_data;
        end
    end

    // Wait for every addressed slice
    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            pending <= 4'd0;
            timed <= 1'b0;
            checking <= 1'b0;
        end else if (load) begin
            pending <= request_dest;
            timed <= (op == OP_ACTIVATE) | (op == OP_DRAIN) | (op == OP_CHECK);
            checking <= op == OP_CHECK;
        end else begin
            pending <= pending & ~ack_seen;
        end
        if (load) begin
            queue <= request_queue;
        end
    end

    // Measure the round trip of tree-state commands
    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            elapsed <= 4'd0;
            stat_cmd_ack_max <= 4'd0;
        end else begin
            if (load) begin
                elapsed <= 4'd0;
            end else if (elapsed != 4'd15) begin
                elapsed <= elapsed + 4'd1;
            end
            if (last && timed && (elapsed > stat_cmd_ack_max)) begin
                stat_cmd_ack_max <= elapsed;
            end
        end
    end

    assign idle = pending == 4'd0;
    assign check_queue = queue;
    assign check_ack = {4{checking}} & answered;
    assign check_clear = {ack_status[11:9] == 3'd1,
                          ack_status[8:6] == 3'd1,
                          ack_status[5:3] == 3'd1,
                          ack_status[2:0] == 3'd1};

endmodule
