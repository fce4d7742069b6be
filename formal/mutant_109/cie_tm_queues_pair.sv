// Queue state, clean and mutant, for the equivalence check

module cie_tm_queues_gold (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire [15:0]  cfg_marker_timeout,
    input  wire [15:0]  cfg_root_timeout,
    input  wire         act_valid,
    input  wire [2:0]   act_kind,
    input  wire [3:0]   act_queue,
    input  wire [6:0]   act_tree,
    input  wire [1:0]   act_tgen,
    input  wire         act_local,
    input  wire [11:0]  act_name,
    input  wire [3:0]   act_mask,
    input  wire         act_check,
    input  wire [63:0]  marker_accept,
    input  wire [7:0]   marker_code,
    input  wire [63:0]  marker_return,
    input  wire [7:0]   marker_gen,
    input  wire [3:0]   check_queue,
    input  wire [3:0]   check_ack,
    input  wire [3:0]   check_clear,
    output wire [31:0]  queue_state,
    output wire [31:0]  queue_gen,
    output wire [111:0] queue_tree,
    output wire [31:0]  queue_tgen,
    output wire [15:0]  queue_local,
    output wire [191:0] queue_name,
    output wire [191:0] queue_part,
    output wire [15:0]  queue_quiet,
    output wire [15:0]  free_due,
    output wire [15:0]  command_due,
    output wire [15:0]  retry_due,
    output wire [15:0]  root_due,
    output wire         stat_ready,
    output wire [4:0]   stat_free_queues,
    output wire [4:0]   stat_live_trees
);

    cie_tm_queues u (.*);

    // The invariant that the tree manager proof establishes for queue 7
    always @(*) begin
        assume (u.g_queue[7].draining | ~(u.g_queue[7].awaiting | u.g_queue[7].any_due));
    end

endmodule

module cie_tm_queues_gate (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire [15:0]  cfg_marker_timeout,
    input  wire [15:0]  cfg_root_timeout,
    input  wire         act_valid,
    input  wire [2:0]   act_kind,
    input  wire [3:0]   act_queue,
    input  wire [6:0]   act_tree,
    input  wire [1:0]   act_tgen,
    input  wire         act_local,
    input  wire [11:0]  act_name,
    input  wire [3:0]   act_mask,
    input  wire         act_check,
    input  wire [63:0]  marker_accept,
    input  wire [7:0]   marker_code,
    input  wire [63:0]  marker_return,
    input  wire [7:0]   marker_gen,
    input  wire [3:0]   check_queue,
    input  wire [3:0]   check_ack,
    input  wire [3:0]   check_clear,
    output wire [31:0]  queue_state,
    output wire [31:0]  queue_gen,
    output wire [111:0] queue_tree,
    output wire [31:0]  queue_tgen,
    output wire [15:0]  queue_local,
    output wire [191:0] queue_name,
    output wire [191:0] queue_part,
    output wire [15:0]  queue_quiet,
    output wire [15:0]  free_due,
    output wire [15:0]  command_due,
    output wire [15:0]  retry_due,
    output wire [15:0]  root_due,
    output wire         stat_ready,
    output wire [4:0]   stat_free_queues,
    output wire [4:0]   stat_live_trees
);

    cie_tm_queues_mutant u (.*);

endmodule
