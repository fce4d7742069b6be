// Flow reports and scrub epochs

module cie_tm_report (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        rpt_valid,
    output wire        rpt_ready,
    input  wire [57:0] rpt_data,
    input  wire        head_pop,
    output wire        head_valid,
    output wire [1:0]  head_slice,
    output wire [6:0]  head_tree,
    output wire [7:0]  head_set,
    output wire [39:0] head_sig,
    output wire [7:0]  epoch
);

    reg        in_valid;
    reg        in_ready;
    reg [57:0] in_data;
    reg        ready_reg;
    reg [3:0]  passed;
    reg [7:0]  epoch_count;

    wire [56:0] head_data;
    wire [2:0]  used;

    wire take = in_valid & in_ready;
    wire take_pass = take & in_data[55];
    wire take_flow = take & ~in_data[55];

    wire [2:0] used_next = used + {2'd0, take_flow};
    wire [3:0] passed_next = passed | (4'd1 << in_data[57:56]);

    // Capture the port
    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            in_valid <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            in_valid <= rpt_valid;
            in_ready <= ready_reg;
        end
        in_data <= rpt_data;
    end

    // Keep room for the report in the input register and one more. A pop
    // frees its entry a cycle late, which keeps the pop off this path.
    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            ready_reg <= 1'b0;
        end else begin
            ready_reg <= ({1'b0, used_next} + {3'd0, ready_reg}) <= 4'd3;
        end
    end

    // Count an epoch when every slice has completed a pass
    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            passed <= 4'd0;
            epoch_count <= 8'd0;
        end else if (take_pass) begin
            if (&passed_next) begin
                passed <= 4'd0;
                epoch_count <= epoch_count + 8'd1;
            end else begin
                passed <= passed_next;
            end
        end
    end

    // Queue the flow reports
    cie_tm_fifo #(
        .WIDTH     (57),
        .ADDR_BITS (2)
    ) u_fifo (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .push       (take_flow),
        .push_data  ({in_data[57:56], in_data[54:0]}),
        .pop        (head_pop),
        .head       (head_data),
        .count      (used)
    );

    assign rpt_ready = ready_reg;
    assign head_valid = used != 3'd0;
    assign head_slice = head_data[56:55];
    assign head_tree = head_data[54:48];
    assign head_set = head_data[47:40];
    assign head_sig = head_data[39:0];
    assign epoch = epoch_count;

endmodule
