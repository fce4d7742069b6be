// Tree manager sequencer

module cie_tm_control (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire         cfg_cim,
    input  wire [4:0]   cfg_switch_id,
    input  wire [3:0]   congested,
    input  wire         cim_valid,
    input  wire [1:0]   cim_port,
    input  wire [1:0]   cim_kind,
    input  wire [11:0]  cim_root,
    input  wire [7:0]   cim_set,
    input  wire [39:0]  cim_sig,
    output reg          cim_pop,
    input  wire         report_valid,
    input  wire [1:0]   report_slice,
    input  wire [6:0]   report_tree,
    input  wire [7:0]   report_set,
    input  wire [39:0]  report_sig,
    output reg          report_pop,
    input  wire [7:0]   epoch,
    input  wire [31:0]  queue_state,
    input  wire [31:0]  queue_gen,
    input  wire [111:0] queue_tree,
    input  wire [31:0]  queue_tgen,
    input  wire [15:0]  queue_local,
    input  wire [191:0] queue_name,
    input  wire [191:0] queue_part,
    input  wire [15:0]  queue_quiet,
    input  wire [15:0]  free_due,
    input  wire [15:0]  command_due,
    input  wire [15:0]  retry_due,
    input  wire [15:0]  root_due,
    output reg          act_valid,
    output reg  [2:0]   act_kind,
    output reg  [3:0]   act_queue,
    output reg  [6:0]   act_tree,
    output reg  [1:0]   act_tgen,
    output reg          act_local,
    output reg  [11:0]  act_name,
    output reg  [3:0]   act_mask,
    output reg          act_check,
    output reg          table_request,
    output reg          table_write,
    output reg  [6:0]   table_index,
    output reg  [63:0]  table_entry,
    input  wire         table_busy,
    input  wire         table_read_valid,
    input  wire [6:0]   table_read_index,
    input  wire [63:0]  table_read_entry,
    output reg          issue_request,
    output reg  [3:0]   issue_dest,
    output reg  [71:0]  issue_data,
    input  wire         issue_idle,
    output reg  [3:0]   cim_push,
    output reg  [1:0]   cim_push_kind,
    output reg  [11:0]  cim_push_root,
    output reg  [7:0]   cim_push_set,
    output reg  [39:0]  cim_push_sig,
    output reg          cim_drop
);

    localparam [1:0] Q_FREE = 2'd0;
    localparam [1:0] Q_PURGING = 2'd1;
    localparam [1:0] Q_ACTIVE = 2'd2;
    localparam [1:0] Q_DRAINING = 2'd3;

    localparam [2:0] P_DRAIN_DUE = 3'd1;
    localparam [2:0] P_CHECK_DUE = 3'd3;

    localparam [2:0] A_ALLOC = 3'd1;
    localparam [2:0] A_RELEASE = 3'd2;
    localparam [2:0] A_FOLLOW = 3'd3;
    localparam [2:0] A_REFRESH = 3'd4;
    localparam [2:0] A_ISSUE = 3'd5;
    localparam [2:0] A_RETRY = 3'd6;
    localparam [2:0] A_FREE = 3'd7;

    localparam [2:0] OP_ACTIVATE = 3'd1;
    localparam [2:0] OP_DRAIN = 3'd2;
    localparam [2:0] OP_CHECK = 3'd3;
    localparam [2:0] OP_INSTALL = 3'd4;
    localparam [2:0] OP_PURGE = 3'd5;

    localparam [1:0] CIM_ISOLATE = 2'd1;
    localparam [1:0] CIM_RELEASE = 2'd2;

    localparam [2:0] J_RETRY = 3'd0;
    localparam [2:0] J_FREE = 3'd1;
    localparam [2:0] J_COMMAND = 3'd2;
    localparam [2:0] J_TIMEOUT = 3'd3;
    localparam [2:0] J_DETECT = 3'd4;
    localparam [2:0] J_CIM = 3'd5;
    localparam [2:0] J_REPORT = 3'd6;

    localparam [3:0] S_CLEAR = 4'd0;
    localparam [3:0] S_IDLE = 4'd1;
    localparam [3:0] S_ACT = 4'd2;
    localparam [3:0] S_COMMAND = 4'd3;
    localparam [3:0] S_LOOK = 4'd4;
    localparam [3:0] S_DETECT = 4'd5;
    localparam [3:0] S_CIM = 4'd6;
    localparam [3:0] S_SCAN = 4'd7;
    localparam [3:0] S_ALLOC = 4'd8;
    localparam [3:0] S_READ = 4'd9;
    localparam [3:0] S_WAIT = 4'd10;
    localparam [3:0] S_REPORT = 4'd11;
    localparam [3:0] S_FREE = 4'd12;
    localparam [3:0] S_FOLLOW = 4'd13;
    localparam [3:0] S_INSTALL = 4'd14;
    localparam [3:0] S_SETTLE = 4'd15;

    // A cleared entry counts as freed two epochs before epoch 0
    localparam [63:0] CLEAR_ENTRY = {26'd0, 8'hfe, 30'd0};

    reg [3:0]  step;
    reg [2:0]  job;
    reg [3:0]  job_queue;
    reg [1:0]  job_port;
    reg [6:0]  job_tree;
    reg [1:0]  job_tgen;
    reg        job_local;
    reg        job_start;
    reg [1:0]  job_kind;
    reg [11:0] job_name;
    reg [7:0]  job_set;
    reg [39:0] job_sig;
    reg [1:0]  job_slice;
    reg [3:0]  job_mask;
    reg [2:0]  job_op;
    reg        found_free;
    reg        found_local;
    reg        found_match;
    reg [6:0]  clear_index;
    reg [6:0]  alloc_next;
    reg [6:0]  scan_index;
    reg [7:0]  scan_issued;
    reg [7:0]  scan_checked;
    reg [3:0]  handled;

    reg [63:0] check_mask;
    reg [63:0] drain_mask;
    reg [3:0]  port_free;
    reg [3:0]  port_local;
    reg [3:0]  port_match;
    integer    i;
    integer    s;

    // Return the lowest set bit of a vector
    function [3:0] lowest16;
        input [15:0] bits;
        integer n;
        begin
            lowest16 = 4'd0;
            for (n = 15; n >= 0; n = n - 1) begin
                if (bits[n]) begin
                    lowest16 = n[3:0];
                end
            end
        end
    endfunction

    function [1:0] lowest4;
        input [3:0] bits;
        begin
            lowest4 = bits[0] ? 2'd0 : bits[1] ? 2'd1 : bits[2] ? 2'd2 : 2'd3;
        end
    endfunction

    function [71:0] command;
        input [2:0]  op;
        input        learn;
        input [6:0]  tree;
        input [1:0]  tgen;
        input [3:0]  queue;
        input [1:0]  qgen;
        input [7:0]  set;
        input [39:0] sig;
        begin
            command = {op, learn, tree, tgen, queue, qgen, 5'd0, set, sig};
        end
    endfunction

    // Entry fields: valid, local root, root name, branch mask, queue, qgen, tgen, free epoch
    function [63:0] entry;
        input        valid;
        input        local_root;
        input [11:0] name;
        input [3:0]  branch;
        input [3:0]  queue;
        input [1:0]  qgen;
        input [1:0]  tgen;
        input [7:0]  freed;
        begin
            entry = {valid, local_root, name, branch, queue, qgen, tgen, freed, 30'd0};
        end
    endfunction

    // Decode the slices' parts
    always @(*) begin
        for (i = 0; i < 16; i = i + 1) begin
            for (s = 0; s < 4; s = s + 1) begin
                check_mask[4*i+s] = queue_part[12*i+3*s +: 3] == P_CHECK_DUE;
                drain_mask[4*i+s] = queue_part[12*i+3*s +: 3] == P_DRAIN_DUE;
            end
        end
    end

    // Search the queues of the job's port
    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            port_free[i] = (queue_state[8*job_port+2*i +: 2] == Q_FREE) & queue_quiet[4*job_port+i];
            port_local[i] = (queue_state[8*job_port+2*i +: 2] == Q_ACTIVE) & queue_local[4*job_port+i];
            port_match[i] = (queue_state[8*job_port+2*i +: 2] == Q_ACTIVE) & ~queue_local[4*job_port+i]
                          & (queue_name[48*job_port+12*i +: 12] == job_name);
        end
    end

    wire [3:0]  retry_pick = lowest16(retry_due);
    wire [3:0]  free_pick = lowest16(free_due);
    wire [3:0]  command_pick = lowest16(command_due);
    wire [3:0]  timeout_pick = lowest16(root_due);
    wire [3:0]  changed = congested ^ handled;
    wire [1:0]  detect_pick = lowest4(changed);

    // Choose the next job, queue work first. The due vectors are registered, so
    // every job ends with a settle cycle that lets them see its own action. A
    // timeout waits for the outstanding command, whose final marker would
    // otherwise carry the old generation.
    wire        take_retry = issue_idle & (|retry_due);
    wire        take_free = ~take_retry & (|free_due);
    wire        take_command = ~take_retry & ~take_free & issue_idle & (|command_due);
    wire        queue_work = take_retry | take_free | take_command | (|root_due);
    wire        take_timeout = ~take_retry & ~take_free & ~take_command & (|root_due);
    wire        take_detect = ~queue_work & issue_idle & (|changed);
    wire        take_cim = ~queue_work & issue_idle & ~(|changed) & cim_valid;
    wire        take_report = ~queue_work & ~take_detect & ~take_cim & report_valid;

    wire [3:0]  pick_check = check_mask[4*command_pick +: 4];
    wire [3:0]  pick_drain = drain_mask[4*command_pick +: 4];
    wire        pick_purging = queue_state[2*command_pick +: 2] == Q_PURGING;

    wire [1:0]  sel_state = queue_state[2*job_queue +: 2];
    wire [1:0]  sel_gen = queue_gen[2*job_queue +: 2];
    wire [6:0]  sel_tree = queue_tree[7*job_queue +: 7];
    wire [1:0]  sel_tgen = queue_tgen[2*job_queue +: 2];
    wire        sel_draining = (sel_state == Q_DRAINING) | (sel_state == Q_PURGING);

    wire [7:0]  freed_age = epoch - table_read_entry[37:30];
    wire        scan_hit = table_read_valid & ~table_read_entry[63] & (freed_age >= 8'd2);
    wire        scan_last = table_read_valid & (scan_checked == 8'd127);
    wire [11:0] own_root = {cfg_switch_id, job_tree};
    wire [3:0]  slice_bit = 4'd1 << job_slice;

    // Drive the action, table, command and CIM requests
    always @(*) begin
        cim_pop = 1'b0;
        report_pop = 1'b0;
        act_valid = 1'b0;
        act_kind = A_REFRESH;
        act_queue = job_queue;
        act_tree = job_tree;
        act_tgen = job_tgen;
        act_local = job_local;
        act_name = job_name;
        act_mask = job_mask;
        act_check = job_op == OP_CHECK;
        table_request = 1'b0;
        table_write = 1'b0;
        table_index = job_tree;
        table_entry = table_read_entry;
        issue_request = 1'b0;
        issue_dest = 4'hf;
        issue_data = command(OP_INSTALL, 1'b0, sel_tree, sel_tgen, job_queue, sel_gen, job_set, job_sig);
        cim_push = 4'd0;
        cim_push_kind = CIM_ISOLATE;
        cim_push_root = own_root;
        cim_push_set = job_set;
        cim_push_sig = job_sig;
        cim_drop = 1'b0;
        case (step)
            S_CLEAR: begin
                table_request = 1'b1;
                table_write = 1'b1;
                table_index = clear_index;
                table_entry = CLEAR_ENTRY;
            end
            S_IDLE: begin
                cim_pop = take_cim;
                report_pop = take_report;
            end
            S_ACT: begin
                act_valid = (job == J_TIMEOUT) | sel_draining;
                act_kind = (job == J_TIMEOUT) ? A_RELEASE : A_RETRY;
            end
            S_COMMAND: begin
                act_valid = 1'b1;
                act_kind = A_ISSUE;
                issue_request = 1'b1;
                issue_dest = job_mask;
                if (job_op == OP_PURGE) begin
                    issue_data = command(OP_PURGE, 1'b0, 7'd0, 2'd0, job_queue, sel_gen, 8'd0, 40'd0);
                end else begin
                    issue_data = command(job_op, 1'b0, sel_tree, sel_tgen, job_queue, sel_gen, 8'd0, 40'd0);
                end
            end
            S_DETECT: begin
                if (!job_start && found_local) begin
                    act_valid = 1'b1;
                    act_kind = A_RELEASE;
                end
            end
            S_CIM: begin
                if (job_kind == CIM_ISOLATE) begin
                    if (found_match) begin
                        act_valid = 1'b1;
                        act_kind = A_REFRESH;
                        issue_request = 1'b1;
                    end else if (found_local) begin
                        act_valid = 1'b1;
                        act_kind = A_FOLLOW;
                        issue_request = 1'b1;
                        issue_data = command(OP_ACTIVATE, 1'b0, sel_tree, sel_tgen, job_queue, sel_gen, 8'd0, 40'd0);
                    end else if (!found_free) begin
                        cim_drop = 1'b1;
                    end
                end else if (job_kind == CIM_RELEASE) begin
                    if (found_match) begin
                        act_valid = 1'b1;
                        act_kind = A_RELEASE;
                    end
                end else begin
                    cim_drop = 1'b1;
                end
            end
            S_SCAN: begin
                if ((scan_issued != 8'd128) && !scan_hit) begin
                    table_request = 1'b1;
                    table_index = scan_index;
                end
                if (scan_last && !scan_hit && (job == J_CIM)) begin
                    cim_drop = 1'b1;
                end
            end
            S_ALLOC: begin
                table_request = 1'b1;
                table_write = 1'b1;
                table_entry = entry(1'b1, job_local, job_name, 4'd0, job_queue, sel_gen, job_tgen, 8'd0);
                act_valid = 1'b1;
                act_kind = A_ALLOC;
                issue_request = 1'b1;
                issue_data = command(OP_ACTIVATE, job_local, job_tree, job_tgen, job_queue, sel_gen, 8'd0, 40'd0);
            end
            S_READ: begin
                table_request = 1'b1;
            end
            S_REPORT: begin
                if (table_read_entry[63]) begin
                    table_request = 1'b1;
                    table_write = 1'b1;
                    table_entry[49:46] = table_read_entry[49:46] | slice_bit;
                    cim_push = cfg_cim ? slice_bit : 4'd0;
                end
            end
            S_FREE: begin
                table_request = 1'b1;
                table_write = 1'b1;
                table_entry[63] = 1'b0;
                table_entry[37:30] = epoch;
                act_valid = 1'b1;
                act_kind = A_FREE;
                cim_push = cfg_cim ? table_read_entry[49:46] : 4'd0;
                cim_push_kind = CIM_RELEASE;
                cim_push_set = 8'd0;
                cim_push_sig = 40'd0;
            end
            S_FOLLOW: begin
                table_request = 1'b1;
                table_write = 1'b1;
                table_entry[62] = 1'b0;
                table_entry[61:50] = job_name;
            end
            S_INSTALL: begin
                issue_request = issue_idle;
            end
            default: begin
            end
        endcase
    end

    // Step through the jobs
    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            step <= S_CLEAR;
            job <= J_RETRY;
            clear_index <= 7'd0;
            alloc_next <= 7'd0;
            handled <= 4'd0;
        end else begin
            case (step)
                S_CLEAR: begin
                    clear_index <= clear_index + 7'd1;
                    if (clear_index == 7'd127) begin
                        step <= S_IDLE;
                    end
                end
                S_IDLE: begin
                    if (take_retry) begin
                        job <= J_RETRY;
                        job_queue <= retry_pick;
                        step <= S_ACT;
                    end else if (take_free) begin
                        job <= J_FREE;
                        job_queue <= free_pick;
                        job_tree <= queue_tree[7*free_pick +: 7];
                        step <= S_READ;
                    end else if (take_command) begin
                        job <= J_COMMAND;
                        job_queue <= command_pick;
                        if (pick_purging) begin
                            job_op <= OP_PURGE;
                            job_mask <= pick_drain;
                        end else if (|pick_check) begin
                            job_op <= OP_CHECK;
                            job_mask <= pick_check;
                        end else begin
                            job_op <= OP_DRAIN;
                            job_mask <= pick_drain;
                        end
                        step <= S_COMMAND;
                    end else if (take_timeout) begin
                        job <= J_TIMEOUT;
                        job_queue <= timeout_pick;
                        step <= S_ACT;
                    end else if (take_detect) begin
                        job <= J_DETECT;
                        job_port <= detect_pick;
                        job_start <= congested[detect_pick];
                        job_local <= 1'b1;
                        handled[detect_pick] <= congested[detect_pick];
                        step <= S_LOOK;
                    end else if (take_cim) begin
                        job <= J_CIM;
                        job_port <= cim_port;
                        job_kind <= cim_kind;
                        job_name <= cim_root;
                        job_set <= cim_set;
                        job_sig <= cim_sig;
                        job_local <= 1'b0;
                        step <= S_LOOK;
                    end else if (take_report) begin
                        job <= J_REPORT;
                        job_slice <= report_slice;
                        job_tree <= report_tree;
                        job_set <= report_set;
                        job_sig <= report_sig;
                        step <= S_READ;
                    end
                end
                S_LOOK: begin
                    found_free <= |port_free;
                    found_local <= |port_local;
                    found_match <= |port_match;
                    if ((job == J_CIM) && (|port_match)) begin
                        job_queue <= {job_port, lowest4(port_match)};
                    end else if ((job == J_CIM) || !job_start) begin
                        job_queue <= (|port_local) ? {job_port, lowest4(port_local)} : {job_port, lowest4(port_free)};
                    end else begin
                        job_queue <= {job_port, lowest4(port_free)};
                    end
                    step <= (job == J_CIM) ? S_CIM : S_DETECT;
                end
                S_DETECT: begin
                    if (job_start && !found_local && found_free) begin
                        scan_index <= alloc_next;
                        scan_issued <= 8'd0;
                        scan_checked <= 8'd0;
                        step <= S_SCAN;
                    end else begin
                        step <= S_SETTLE;
                    end
                end
                S_CIM: begin
                    if ((job_kind == CIM_ISOLATE) && !found_match && found_local) begin
                        job_tree <= sel_tree;
                        step <= S_READ;
                    end else if ((job_kind == CIM_ISOLATE) && !found_match && found_free) begin
                        scan_index <= alloc_next;
                        scan_issued <= 8'd0;
                        scan_checked <= 8'd0;
                        step <= S_SCAN;
                    end else begin
                        step <= S_SETTLE;
                    end
                end
                S_SCAN: begin
                    if ((scan_issued != 8'd128) && !scan_hit) begin
                        scan_index <= scan_index + 7'd1;
                        scan_issued <= scan_issued + 8'd1;
                    end
                    if (table_read_valid) begin
                        scan_checked <= scan_checked + 8'd1;
                    end
                    if (scan_hit) begin
                        job_tree <= table_read_index;
                        job_tgen <= table_read_entry[39:38] + 2'd1;
                        if (job_local) begin
                            job_name <= {cfg_switch_id, table_read_index};
                        end
                        step <= S_ALLOC;
                    end else if (scan_last) begin
                        step <= S_SETTLE;
                    end
                end
                S_ALLOC: begin
                    alloc_next <= job_tree + 7'd1;
                    step <= (job == J_CIM) ? S_INSTALL : S_SETTLE;
                end
                S_READ: begin
                    step <= S_WAIT;
                end
                S_WAIT: begin
                    if (!table_busy) begin
                        if (job == J_FREE) begin
                            step <= S_FREE;
                        end else if (job == J_REPORT) begin
                            step <= S_REPORT;
                        end else begin
                            step <= S_FOLLOW;
                        end
                    end
                end
                S_FOLLOW: begin
                    step <= S_INSTALL;
                end
                S_INSTALL: begin
                    if (issue_idle) begin
                        step <= S_SETTLE;
                    end
                end
                S_SETTLE: begin
                    step <= S_IDLE;
                end
                default: begin
                    step <= S_SETTLE;
                end
            endcase
        end
    end

endmodule
