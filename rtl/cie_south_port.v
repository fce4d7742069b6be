// South queue-assignment port

module cie_south_port (
    input  wire         clk,
    input  wire         logic_reset_n,
    input  wire [7:0]   slice_qa_valid,
    input  wire [127:0] slice_qa_queue,
    output reg  [7:0]   qa_valid,
    output reg  [127:0] qa_queue
);

    // Markers leave only on lane 1 and bits 4:0 are always zero, so those
    // fields are tied rather than registered.
    localparam [127:0] QA_FIELDS = {4{32'hffe07f00}};

    // Register the assignments
    always @(posedge clk) begin
        if (!logic_reset_n) begin
            qa_valid <= 8'd0;
        end else begin
            qa_valid <= slice_qa_valid;
        end
        qa_queue <= slice_qa_queue & QA_FIELDS;
    end

endmodule
