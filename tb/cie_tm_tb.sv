// Tree manager unit testbench

`timescale 1ns/1ps

module cie_tm_tb;

    localparam int OP_ACTIVATE = 1;
    localparam int OP_DRAIN = 2;
    localparam int OP_CHECK = 3;
    localparam int OP_INSTALL = 4;
    localparam int OP_PURGE = 5;

    localparam int T_FREE = 0;
    localparam int T_ACTIVE = 1;
    localparam int T_DRAINING = 2;

    // Clock and reset
    real  period_ns;
    logic clk_core = 1'b0;
    logic rst_core_n = 1'b0;
    int   cycle = 0;
    int   errors = 0;
    int   watchdog_cycles = 2000000;
    bit   verbose;
    string test_name;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 1.176;
        end
        forever #(period_ns / 2.0) clk_core = ~clk_core;
    end

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
    end

    // Device ports
    logic         cmd_valid;
    logic [3:0]   cmd_dest;
    logic [71:0]  cmd_data;
    logic [3:0]   ack_valid = '0;
    logic [63:0]  ack_data = '0;
    logic         rpt_valid = 1'b0;
    logic         rpt_ready;
    logic [57:0]  rpt_data = '0;
    logic [3:0]   cim_tx_valid;
    logic [3:0]   cim_tx_ready = '0;
    logic [255:0] cim_tx_data;
    logic [3:0]   cim_rx_valid = '0;
    logic [3:0]   cim_rx_ready;
    logic [255:0] cim_rx_data = '0;
    logic [3:0]   dep_valid = '0;
    logic [127:0] dep_data = '0;
    logic [3:0]   drn_valid = '0;
    logic [63:0]  drn_data = '0;
    logic         cfg_cim;
    logic [4:0]   cfg_switch_id;
    logic [79:0]  cfg_on_thr;
    logic [79:0]  cfg_off_thr;
    logic [15:0]  cfg_hold;
    logic [15:0]  cfg_marker_timeout;
    logic [15:0]  cfg_root_timeout;
    logic         stat_ready;
    logic [4:0]   stat_free_queues;
    logic [4:0]   stat_live_trees;
    logic [3:0]   stat_cmd_ack_max;
    logic         stat_stale_marker;
    logic         stat_cim_drop;
    logic         scan_out;

    cie_tm dut (
        .clk_core           (clk_core),
        .rst_core_n         (rst_core_n),
        .cmd_valid          (cmd_valid),
        .cmd_dest           (cmd_dest),
        .cmd_data           (cmd_data),
        .ack_valid          (ack_valid),
        .ack_data           (ack_data),
        .rpt_valid          (rpt_valid),
        .rpt_ready          (rpt_ready),
        .rpt_data           (rpt_data),
        .cim_tx_valid       (cim_tx_valid),
        .cim_tx_ready       (cim_tx_ready),
        .cim_tx_data        (cim_tx_data),
        .cim_rx_valid       (cim_rx_valid),
        .cim_rx_ready       (cim_rx_ready),
        .cim_rx_data        (cim_rx_data),
        .dep_valid          (dep_valid),
        .dep_data           (dep_data),
        .drn_valid          (drn_valid),
        .drn_data           (drn_data),
        .cfg_cim            (cfg_cim),
        .cfg_switch_id      (cfg_switch_id),
        .cfg_on_thr         (cfg_on_thr),
        .cfg_off_thr        (cfg_off_thr),
        .cfg_hold           (cfg_hold),
        .cfg_marker_timeout (cfg_marker_timeout),
        .cfg_root_timeout   (cfg_root_timeout),
        .stat_ready         (stat_ready),
        .stat_free_queues   (stat_free_queues),
        .stat_live_trees    (stat_live_trees),
        .stat_cmd_ack_max   (stat_cmd_ack_max),
        .stat_stale_marker  (stat_stale_marker),
        .stat_cim_drop      (stat_cim_drop),
        .scan_en            (1'b0),
        .test_mode          (1'b0),
        .scan_in            (1'b0),
        .scan_out           (scan_out)
    );

    function automatic void fail(input string message);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    // Command log
    typedef struct {
        int       at;
        int       op;
        int       dest;
        int       learn;
        int       tree;
        int       tgen;
        int       egress;
        int       iq;
        int       qgen;
        int       set;
        bit [39:0] sig;
    } command_t;

    command_t commands[$];
    int       command_total = 0;

    // Slice model state
    int  tree_state[4][128];
    int  tree_gen[4][128];
    bit  tree_assigned[4][128];
    int  learn_tree[4][4];
    int  ack_extra[4];
    int  ack_due[4];
    bit [15:0] ack_word[4];
    int  outstanding = 0;
    int  marker_delay[4];
    bit  assign_after_drain[4];
    bit  drop_marker[16][4];
    bit  park_next[16][4];
    bit  park_all[16][4];
    bit  hold_port[4];
    int  last_ack_at[4];

    // Egress queues of returning markers
    typedef struct {
        int        due;
        bit [15:0] marker;
    } pending_marker_t;

    pending_marker_t egress_queue[4][$];
    pending_marker_t parked[$];
    bit [15:0] inject_queue[4][$];
    int  markers_returned = 0;
    int  last_marker_at = 0;

    task automatic clear_model();
        for (int s = 0; s < 4; s++) begin
            for (int t = 0; t < 128; t++) begin
                tree_state[s][t] = T_FREE;
                tree_gen[s][t] = 0;
                tree_assigned[s][t] = 1'b0;
            end
            for (int p = 0; p < 4; p++) begin
                learn_tree[s][p] = -1;
            end
            ack_due[s] = -1;
            ack_extra[s] = 0;
            marker_delay[s] = 12;
            assign_after_drain[s] = 1'b0;
            hold_port[s] = 1'b0;
            egress_queue[s].delete();
            inject_queue[s].delete();
            parked.delete();
        end
        for (int q = 0; q < 16; q++) begin
            for (int s = 0; s < 4; s++) begin
                drop_marker[q][s] = 1'b0;
                park_next[q][s] = 1'b0;
                park_all[q][s] = 1'b0;
            end
        end
        outstanding = 0;
        commands.delete();
    endtask

    function automatic bit [15:0] make_marker(int kind, int egress, int iq, int qgen, int sender, bit last);
        return {kind[1:0], egress[1:0], iq[1:0], qgen[1:0], sender[1:0], last, 5'd0};
    endfunction

    function automatic void send_marker(int s, int kind, int egress, int iq, int qgen, bit last);
        pending_marker_t item;
        int q;
        int place;
        q = 4 * egress + iq;
        if (drop_marker[q][s]) begin
            drop_marker[q][s] = 1'b0;
            $display("  cycle %0d: marker of queue %0d from slice %0d dropped on purpose", cycle, q, s);
        end else if (park_next[q][s] || park_all[q][s]) begin
            park_next[q][s] = 1'b0;
            item.due = 0;
            item.marker = make_marker(kind, egress, iq, qgen, s, last);
            parked.push_back(item);
            $display("  cycle %0d: marker %h parked", cycle, item.marker);
        end else begin
            item.due = cycle + marker_delay[s];
            item.marker = make_marker(kind, egress, iq, qgen, s, last);
            // A marker with a longer delay enters the queue later
            place = egress_queue[egress].size();
            while (place > 0 && egress_queue[egress][place - 1].due > item.due) begin
                place--;
            end
            egress_queue[egress].insert(place, item);
        end
    endfunction

    // Return the parked markers in the order in which they were sent
    function automatic void unpark();
        pending_marker_t item;
        while (parked.size() != 0) begin
            item = parked.pop_front();
            item.due = cycle;
            egress_queue[item.marker[13:12]].push_back(item);
        end
    endfunction

    function automatic void unpark_one();
        pending_marker_t item;
        item = parked.pop_front();
        item.due = cycle;
        egress_queue[item.marker[13:12]].push_back(item);
    endfunction

    // Act on one command in one slice and give its status
    function automatic int slice_command(int s, command_t c);
        int status;
        status = 0;
        case (c.op)
            OP_ACTIVATE: begin
                if (tree_state[s][c.tree] == T_FREE) begin
                    tree_state[s][c.tree] = T_ACTIVE;
                    tree_gen[s][c.tree] = c.tgen;
                    tree_assigned[s][c.tree] = 1'b0;
                end else if (tree_state[s][c.tree] != T_ACTIVE || tree_gen[s][c.tree] != c.tgen || c.learn) begin
                    fail($sformatf("slice %0d: activate of tree %0d in use", s, c.tree));
                end
                if (c.learn) begin
                    learn_tree[s][c.egress] = c.tree;
                end else begin
                    for (int p = 0; p < 4; p++) begin
                        if (learn_tree[s][p] == c.tree) begin
                            learn_tree[s][p] = -1;
                        end
                    end
                end
            end
            OP_DRAIN: begin
                // A tree that the slice has freed stays free
                if (tree_state[s][c.tree] != T_FREE) begin
                    tree_state[s][c.tree] = T_DRAINING;
                    tree_assigned[s][c.tree] = assign_after_drain[s];
                end
                for (int p = 0; p < 4; p++) begin
                    if (learn_tree[s][p] == c.tree) begin
                        learn_tree[s][p] = -1;
                    end
                end
                send_marker(s, 2, c.egress, c.iq, c.qgen, 1'b0);
            end
            OP_CHECK: begin
                if (tree_state[s][c.tree] == T_ACTIVE) begin
                    fail($sformatf("slice %0d: check of tree %0d that is active", s, c.tree));
                end
                if (!tree_assigned[s][c.tree]) begin
                    status = 1;
                end else begin
                    status = 2;
                    tree_assigned[s][c.tree] = 1'b0;
                    send_marker(s, 2, c.egress, c.iq, c.qgen, 1'b1);
                end
                tree_state[s][c.tree] = T_FREE;
            end
            OP_INSTALL: begin
                if (tree_state[s][c.tree] != T_ACTIVE || tree_gen[s][c.tree] != c.tgen) begin
                    fail($sformatf("slice %0d: install into tree %0d that is not active", s, c.tree));
                end
            end
            OP_PURGE: begin
                if (c.dest != (4'd1 << c.egress)) begin
                    fail("purge not addressed to the queue's own slice");
                end
                send_marker(s, 3, c.egress, c.iq, c.qgen, 1'b0);
            end
            default: begin
                fail($sformatf("command with op %0d", c.op));
            end
        endcase
        return status;
    endfunction

    // Crossbar, slices and acknowledgments: a command seen here at cycle k
    // reaches the ack pins at cycle k+3 and the input register at k+4.
    always @(posedge clk_core) begin
        command_t c;
        int status;
        for (int s = 0; s < 4; s++) begin
            if (ack_due[s] == cycle) begin
                ack_valid[s] <= 1'b1;
                ack_data[16*s +: 16] <= ack_word[s];
                ack_due[s] = -1;
                outstanding--;
                last_ack_at[s] = cycle;
            end else begin
                ack_valid[s] <= 1'b0;
            end
        end
        if (rst_core_n && cmd_valid === 1'b1) begin
            c.at = cycle;
            c.op = cmd_data[71:69];
            c.learn = cmd_data[68];
            c.tree = cmd_data[67:61];
            c.tgen = cmd_data[60:59];
            c.egress = cmd_data[58:57];
            c.iq = cmd_data[56:55];
            c.qgen = cmd_data[54:53];
            c.set = cmd_data[47:40];
            c.sig = cmd_data[39:0];
            c.dest = cmd_dest;
            if (outstanding != 0) begin
                fail("command issued before every acknowledgment arrived");
            end
            if (cmd_dest == 4'd0) begin
                fail("command with no destination");
            end
            if (cmd_data[52:48] != 5'd0) begin
                fail("reserved command bits set");
            end
            commands.push_back(c);
            command_total++;
            if (verbose) begin
                $display("  cycle %0d: op %0d dest %b tree %0d tgen %0d queue %0d.%0d qgen %0d learn %0d",
                         cycle, c.op, c.dest, c.tree, c.tgen, c.egress, c.iq, c.qgen, c.learn);
            end
            for (int s = 0; s < 4; s++) begin
                if (cmd_dest[s]) begin
                    status = slice_command(s, c);
                    ack_word[s] = {c.op, c.tree[6:0], status[2:0], 3'd0};
                    ack_due[s] = cycle + 3 + ack_extra[s];
                    outstanding++;
                end
            end
        end
    end

    // Egress: return the head marker of each port when it is due
    always @(posedge clk_core) begin
        for (int p = 0; p < 4; p++) begin
            if (inject_queue[p].size() != 0) begin
                drn_valid[p] <= 1'b1;
                drn_data[16*p +: 16] <= inject_queue[p].pop_front();
            end else if (egress_queue[p].size() != 0 && egress_queue[p][0].due <= cycle && !hold_port[p]) begin
                drn_valid[p] <= 1'b1;
                drn_data[16*p +: 16] <= egress_queue[p][0].marker;
                void'(egress_queue[p].pop_front());
                markers_returned++;
                last_marker_at = cycle;
            end else begin
                drn_valid[p] <= 1'b0;
            end
        end
    end

    // Depth samples
    int  depth_level[4];
    bit  depth_on[4];

    always @(posedge clk_core) begin
        for (int p = 0; p < 4; p++) begin
            dep_valid[p] <= depth_on[p];
            dep_data[32*p +: 32] <= {12'hfff, depth_level[p][19:0]};
        end
    end

    // CIM receive driver
    bit [63:0] rx_queue[4][$];

    always @(posedge clk_core) begin
        for (int p = 0; p < 4; p++) begin
            if (!cim_rx_valid[p] || cim_rx_ready[p]) begin
                if (rx_queue[p].size() != 0) begin
                    cim_rx_valid[p] <= 1'b1;
                    cim_rx_data[64*p +: 64] <= rx_queue[p].pop_front();
                end else begin
                    cim_rx_valid[p] <= 1'b0;
                end
            end
        end
    end

    // Flow report driver
    bit [57:0] report_queue[$];

    always @(posedge clk_core) begin
        if (!rpt_valid || rpt_ready) begin
            if (report_queue.size() != 0) begin
                rpt_valid <= 1'b1;
                rpt_data <= report_queue.pop_front();
            end else begin
                rpt_valid <= 1'b0;
            end
        end
    end

    // CIM transmit monitor
    bit [63:0] tx_log[4][$];
    bit        tx_ready_on[4];
    bit        tx_was_waiting[4];
    bit [63:0] tx_waiting_data[4];

    always @(posedge clk_core) begin
        for (int p = 0; p < 4; p++) begin
            if (rst_core_n && tx_was_waiting[p]) begin
                if (cim_tx_valid[p] !== 1'b1 || cim_tx_data[64*p +: 64] !== tx_waiting_data[p]) begin
                    fail($sformatf("CIM on port %0d changed before its transfer", p));
                end
            end
            if (rst_core_n && cim_tx_valid[p] && cim_tx_ready[p]) begin
                tx_log[p].push_back(cim_tx_data[64*p +: 64]);
            end
            tx_was_waiting[p] = rst_core_n && cim_tx_valid[p] && !cim_tx_ready[p];
            tx_waiting_data[p] = cim_tx_data[64*p +: 64];
            cim_tx_ready[p] <= tx_ready_on[p];
        end
    end

    // Pulse counters
    int stale_pulses = 0;
    int drop_pulses = 0;

    always @(posedge clk_core) begin
        if (rst_core_n && stat_stale_marker === 1'b1) begin
            stale_pulses++;
        end
        if (rst_core_n && stat_cim_drop === 1'b1) begin
            drop_pulses++;
        end
    end

    // Outputs known after reset
    always @(posedge clk_core) begin
        if (cycle > 2) begin
            if ($isunknown({cmd_valid, cmd_dest, rpt_ready, cim_tx_valid, cim_rx_ready, stat_ready,
                            stat_free_queues, stat_live_trees, stat_cmd_ack_max, stat_stale_marker,
                            stat_cim_drop, scan_out})) begin
                fail("control output unknown");
            end
        end
    end

    // Helpers
    task automatic run(int n);
        repeat (n) @(posedge clk_core);
    endtask

    task automatic set_defaults();
        cfg_cim = 1'b1;
        cfg_switch_id = 5'd5;
        cfg_on_thr = {4{20'h10000}};
        cfg_off_thr = {4{20'h08000}};
        cfg_hold = 16'h0400;
        cfg_marker_timeout = 16'h1000;
        cfg_root_timeout = 16'h0400;
        for (int p = 0; p < 4; p++) begin
            depth_level[p] = 0;
            depth_on[p] = 1'b0;
            tx_ready_on[p] = 1'b1;
            rx_queue[p].delete();
            tx_log[p].delete();
        end
        report_queue.delete();
    endtask

    int reset_release = 0;

    task automatic reset_device(int length);
        @(posedge clk_core);
        rst_core_n <= 1'b0;
        clear_model();
        run(length);
        rst_core_n <= 1'b1;
        reset_release = cycle;
        @(posedge clk_core);
    endtask

    task automatic next_command(output command_t c, input int limit);
        int waited;
        waited = 0;
        while (commands.size() == 0 && waited < limit) begin
            @(posedge clk_core);
            waited++;
        end
        if (commands.size() == 0) begin
            fail("no command arrived");
            c.op = 0;
            c.dest = 0;
        end else begin
            c = commands.pop_front();
        end
    endtask

    // Check the next command; fields given as -1 are not checked
    task automatic expect_command(int op, int dest, int tree, int tgen, int egress, int iq, int qgen, int learn,
                                  output command_t c);
        next_command(c, 3000);
        if (c.op != op) begin
            fail($sformatf("expected op %0d, got op %0d (tree %0d, dest %b)", op, c.op, c.tree, c.dest));
        end
        if (dest >= 0 && c.dest != dest) fail($sformatf("op %0d: dest %b, expected %b", op, c.dest, dest[3:0]));
        if (tree >= 0 && c.tree != tree) fail($sformatf("op %0d: tree %0d, expected %0d", op, c.tree, tree));
        if (tgen >= 0 && c.tgen != tgen) fail($sformatf("op %0d: tgen %0d, expected %0d", op, c.tgen, tgen));
        if (egress >= 0 && c.egress != egress) fail($sformatf("op %0d: egress %0d, expected %0d", op, c.egress, egress));
        if (iq >= 0 && c.iq != iq) fail($sformatf("op %0d: iq %0d, expected %0d", op, c.iq, iq));
        if (qgen >= 0 && c.qgen != qgen) fail($sformatf("op %0d: qgen %0d, expected %0d", op, c.qgen, qgen));
        if (learn >= 0 && c.learn != learn) fail($sformatf("op %0d: learn %0d, expected %0d", op, c.learn, learn));
    endtask

    task automatic expect_quiet(int n);
        run(n);
        if (commands.size() != 0) begin
            fail($sformatf("unexpected command op %0d tree %0d dest %b", commands[0].op, commands[0].tree, commands[0].dest));
            commands.delete();
        end
    endtask

    task automatic wait_until_free(int count, int limit);
        int waited;
        waited = 0;
        while (stat_free_queues != count && waited < limit) begin
            @(posedge clk_core);
            waited++;
        end
        if (stat_free_queues != count) begin
            fail($sformatf("free queues %0d, expected %0d", stat_free_queues, count));
        end
    endtask

    // Run the reset purge and check it
    task automatic purge_after_reset();
        command_t c;
        bit [15:0] seen;
        int waited;
        seen = 16'd0;
        for (int n = 0; n < 16; n++) begin
            expect_command(OP_PURGE, -1, -1, -1, -1, -1, 0, -1, c);
            if (seen[4*c.egress + c.iq]) begin
                fail("queue purged twice");
            end
            seen[4*c.egress + c.iq] = 1'b1;
        end
        waited = 0;
        while (!stat_ready && waited < 500) begin
            @(posedge clk_core);
            waited++;
        end
        if (!stat_ready) fail("purge did not complete");
        if (stat_free_queues != 16) fail($sformatf("free queues %0d after purge", stat_free_queues));
        if (stat_live_trees != 0) fail("live trees after purge");
        if (cycle - last_marker_at > 6) fail("ready rose late after the last purge marker");
    endtask

    // Collect the checks of a release until every slice has had one
    task automatic expect_checks(int tree, int egress, int iq, int qgen);
        command_t c;
        bit [3:0] checked;
        checked = 4'd0;
        while (checked != 4'hf && errors == 0) begin
            expect_command(OP_CHECK, -1, tree, -1, egress, iq, qgen, -1, c);
            if ((checked & c.dest) != 0) fail("slice checked twice");
            checked |= c.dest;
        end
    endtask

    task automatic expect_release(int tree, int tgen, int egress, int iq, int qgen);
        command_t c;
        expect_command(OP_DRAIN, 4'hf, tree, tgen, egress, iq, qgen, -1, c);
        expect_checks(tree, egress, iq, qgen);
    endtask

    function automatic bit [63:0] cim_word(int kind, int root, int set, bit [39:0] sig);
        return {kind[1:0], root[11:0], 2'b00, set[7:0], sig};
    endfunction

    task automatic send_cim(int port, int kind, int root, int set, bit [39:0] sig);
        rx_queue[port].push_back(cim_word(kind, root, set, sig));
    endtask

    task automatic send_report(int s, int tree, int set, bit [39:0] sig);
        report_queue.push_back({s[1:0], 1'b0, tree[6:0], set[7:0], sig});
    endtask

    task automatic send_pass(int s);
        report_queue.push_back({s[1:0], 1'b1, 55'd0});
    endtask

    task automatic congest(int port, int level);
        depth_level[port] = level;
        depth_on[port] = 1'b1;
    endtask

    task automatic expect_tx(int port, bit [63:0] word, int limit);
        int waited;
        waited = 0;
        while (tx_log[port].size() == 0 && waited < limit) begin
            @(posedge clk_core);
            waited++;
        end
        if (tx_log[port].size() == 0) begin
            fail($sformatf("no CIM on port %0d", port));
        end else if (tx_log[port][0] != word) begin
            fail($sformatf("CIM on port %0d is %h, expected %h", port, tx_log[port][0], word));
            void'(tx_log[port].pop_front());
        end else begin
            void'(tx_log[port].pop_front());
        end
    endtask

    task automatic expect_no_tx();
        for (int p = 0; p < 4; p++) begin
            if (tx_log[p].size() != 0) begin
                fail($sformatf("unexpected CIM %h on port %0d", tx_log[p][0], p));
                tx_log[p].delete();
            end
        end
    endtask

    // Tests

    task automatic test_purge();
        command_t c;
        int issued_at;
        int stale_before;
        int purge_at[16];
        bit [15:0] injected;
        bit [15:0] seen;
        $display("purge: reset purge of all 16 queues");
        purge_after_reset();

        $display("purge: overdue purge is sent again with a new generation");
        cfg_marker_timeout = 16'd4;
        reset_device(10);
        drop_marker[5][1] = 1'b1;
        issued_at = -1;
        for (int n = 0; n < 17; n++) begin
            expect_command(OP_PURGE, -1, -1, -1, -1, -1, -1, -1, c);
            if (4 * c.egress + c.iq == 5 && issued_at < 0) begin
                issued_at = c.at;
                if (c.qgen != 0) fail("first purge of queue 5 with a new generation");
            end else if (4 * c.egress + c.iq == 5) begin
                break;
            end else if (c.qgen != 0) begin
                fail("purge sent again for a queue whose marker returned");
            end
        end
        if (c.dest != 4'b0010 || c.egress != 1 || c.iq != 1 || c.qgen != 1) fail("second purge of queue 5");
        hold_port[1] = 1'b1;
        wait_until_free(15, 200);
        stale_before = stale_pulses;
        inject_queue[1].push_back(make_marker(3, 1, 1, 0, 1, 1'b0));
        run(30);
        if (stale_pulses != stale_before + 1) fail("old purge marker not stale while the queue purges");
        if (stat_ready || stat_free_queues != 15) fail("old purge marker freed the queue");
        hold_port[1] = 1'b0;
        if (c.at - issued_at < 48 || c.at - issued_at > 90) begin
            fail($sformatf("purge sent again after %0d cycles", c.at - issued_at));
        end
        wait_until_free(16, 200);
        if (!stat_ready) fail("not ready after the second purge");

        $display("purge: the late purge marker of the old generation is stale");
        stale_before = stale_pulses;
        egress_queue[1].push_back(pending_marker_t'{cycle, make_marker(3, 1, 1, 0, 1, 1'b0)});
        run(20);
        if (stale_pulses != stale_before + 1) fail("late purge marker not counted as stale");
        if (stat_free_queues != 16) fail("late purge marker changed a queue");

        $display("purge: reset in the middle of the purge starts it again");
        cfg_marker_timeout = 16'h1000;
        hold_port[2] = 1'b1;
        reset_device(8);
        hold_port[2] = 1'b1;
        run(300);
        if (stat_ready) fail("ready while port 2 markers are held");
        reset_device(8);
        purge_after_reset();

        // Learn the order of the purges, then return markers ahead of them
        $display("purge: markers that return before their purge command, and drain markers, are stale (M1)");
        reset_device(8);
        for (int n = 0; n < 16; n++) begin
            expect_command(OP_PURGE, -1, -1, -1, -1, -1, 0, -1, c);
            purge_at[4 * c.egress + c.iq] = c.at - reset_release;
        end
        wait_until_free(16, 300);
        reset_device(8);
        for (int p = 0; p < 4; p++) begin
            hold_port[p] = 1'b1;
        end
        injected = 16'd0;
        for (int q = 0; q < 16; q++) begin
            if (purge_at[q] >= 20) begin
                inject_queue[q / 4].push_back(make_marker(3, q / 4, q % 4, 0, q / 4, 1'b0));
                injected[q] = 1'b1;
            end
        end
        $display("purge: %0d purge markers return ahead of their purge commands", $countones(injected));
        stale_before = stale_pulses;
        issued_at = cycle;
        seen = 16'd0;
        for (int n = 0; n < 16; n++) begin
            expect_command(OP_PURGE, -1, -1, -1, -1, -1, 0, -1, c);
            seen[4 * c.egress + c.iq] = 1'b1;
            if (injected[4 * c.egress + c.iq] && c.at < issued_at + 8) fail("purge order changed, the case did not line up");
        end
        for (int p = 0; p < 4; p++) begin
            inject_queue[p].push_back(make_marker(2, p, 1, 0, (p + 1) % 4, 1'b0));
            inject_queue[p].push_back(make_marker(2, p, 2, 0, p, 1'b1));
        end
        run(40);
        if (stale_pulses != stale_before + $countones(injected) + 8) begin
            fail($sformatf("%0d stale pulses for %0d early purge markers and 8 drain markers", stale_pulses - stale_before,
                           $countones(injected) + 8));
        end
        if (stat_ready || stat_free_queues != 0) fail($sformatf("%0d queues freed by markers that were not theirs", stat_free_queues));
        for (int p = 0; p < 4; p++) begin
            hold_port[p] = 1'b0;
        end
        wait_until_free(16, 300);
        if (!stat_ready) fail("not ready after the held purge markers returned");
        if (stale_pulses != stale_before + $countones(injected) + 8) fail("purge markers of the current purge counted as stale");

        // A timeout of 48 to 64 cycles, and a stale purge marker of every
        // queue returning every 24 cycles from the reset for 480 cycles:
        // each restarts its queue's timer, so every queue gets its first
        // purge and none is sent again
        $display("purge: every returned marker of a queue restarts its timeout");
        cfg_marker_timeout = 16'd4;
        reset_device(8);
        for (int p = 0; p < 4; p++) begin
            hold_port[p] = 1'b1;
        end
        stale_before = stale_pulses;
        for (int k = 0; k < 20; k++) begin
            for (int q = 0; q < 16; q++) begin
                inject_queue[q / 4].push_back(make_marker(3, q / 4, q % 4, 3, q / 4, 1'b0));
            end
            run(24);
        end
        seen = 16'd0;
        while (commands.size() != 0) begin
            c = commands.pop_front();
            if (c.op != OP_PURGE || c.qgen != 0 || seen[4 * c.egress + c.iq])
                fail($sformatf("command op %0d to queue %0d generation %0d while its markers kept returning",
                               c.op, 4 * c.egress + c.iq, c.qgen));
            seen[4 * c.egress + c.iq] = 1'b1;
        end
        if (seen != 16'hffff) fail($sformatf("first purges %h, expected every queue", seen));
        if (stat_free_queues != 0) fail("a queue freed while its purge marker is held");
        if (stale_pulses < stale_before + 300) fail($sformatf("%0d stale pulses for 320 old purge markers", stale_pulses - stale_before));
        for (int p = 0; p < 4; p++) begin
            hold_port[p] = 1'b0;
        end
        wait_until_free(16, 300);
        if (!stat_ready) fail("not ready after the purge markers returned");
        cfg_marker_timeout = 16'h1000;
    endtask

    task automatic test_detect();
        command_t c;
        int level;
        int last_loud;
        $display("detect: reset purge");
        cfg_on_thr[20 +: 20] = 20'd1000;
        cfg_off_thr[20 +: 20] = 20'd500;
        cfg_hold = 16'd20;
        reset_device(10);
        purge_after_reset();

        $display("detect: a sample between the thresholds does not start congestion");
        congest(1, 800);
        expect_quiet(60);

        $display("detect: a sample at the on threshold activates a local tree");
        congest(1, 1000);
        run(1);
        congest(1, 800);
        expect_command(OP_ACTIVATE, 4'hf, 0, 1, 1, 0, 0, 1, c);
        run(10);
        if (stat_free_queues != 15 || stat_live_trees != 1) fail("counts after activate");

        $display("detect: samples at or above the off threshold hold congestion");
        expect_quiet(120);

        $display("detect: HOLD quiet cycles end congestion, a loud sample restarts the count");
        congest(1, 300);
        run(12);
        congest(1, 500);
        run(1);
        last_loud = cycle;
        depth_on[1] = 1'b0;
        run(8);
        congest(1, 499);
        expect_command(OP_DRAIN, 4'hf, 0, 1, 1, 0, 0, -1, c);
        if (c.at - last_loud < 20 || c.at - last_loud > 32) begin
            fail($sformatf("drain %0d cycles after the last loud sample", c.at - last_loud));
        end
        expect_checks(0, 1, 0, 0);
        wait_until_free(16, 200);
        if (stat_live_trees != 0) fail("live tree after release");

        $display("detect: next congestion takes the next tree index and the new queue generation");
        congest(1, 5000);
        expect_command(OP_ACTIVATE, 4'hf, 1, 1, 1, 0, 1, 1, c);

        $display("detect: two ports at once");
        congest(0, 20'h20000);
        congest(2, 20'h20000);
        expect_command(OP_ACTIVATE, 4'hf, 2, 1, 0, 0, 0, 1, c);
        expect_command(OP_ACTIVATE, 4'hf, 3, 1, 2, 0, 0, 1, c);
        expect_quiet(100);

        $display("detect: congestion ends port by port");
        cfg_hold = 16'd40;
        congest(1, 0);
        expect_release(1, 1, 1, 0, 1);
        congest(0, 0);
        expect_release(2, 1, 0, 0, 0);
        congest(2, 0);
        expect_release(3, 1, 2, 0, 0);
        wait_until_free(16, 200);

        // Both thresholds at one value, so a sample one below it is quiet
        $display("detect: every threshold bit, at the threshold and one below");
        cfg_hold = 16'd16;
        for (int k = 0; k < 2; k++) begin
            level = k ? 20'haaaaa : 20'h55555;
            for (int p = 0; p < 4; p++) begin
                cfg_on_thr[20*p +: 20] = level;
                cfg_off_thr[20*p +: 20] = level;
            end
            for (int p = 0; p < 4; p++) begin
                congest(p, level - 1);
                expect_quiet(40);
                congest(p, level);
                expect_command(OP_ACTIVATE, 4'hf, -1, -1, p, -1, -1, 1, c);
                expect_quiet(80);
                congest(p, level - 1);
                expect_release(c.tree, c.tgen, p, c.iq, c.qgen);
                wait_until_free(16, 300);
            end
        end
    endtask

    // Every queue owned by a downstream tree that times out, with one
    // overdue drain marker each
    // Return stale words on all four ports in the same cycles and count the
    // pulses. The last stream is long enough to fill the 16-bit count of
    // pulses owed, which then holds at 0xFFFF.
    task automatic queues_stale_bursts();
        int lengths[6] = '{1, 2, 4, 8, 1000, 22000};
        int stale_before;
        int expected;
        bit [15:0] word;
        for (int b = 0; b < 6; b++) begin
            $display("queues: stale words on all four ports in the same cycles for %0d cycles", lengths[b]);
            stale_before = stale_pulses;

            // Queue the words on every port at once
            @(negedge clk_core);
            for (int k = 0; k < lengths[b]; k++) begin
                for (int p = 0; p < 4; p++) begin
                    case (k % 3)
                        0: word = make_marker(0, p, k % 4, k % 4, p, 1'b0);
                        1: word = make_marker(1, p, k % 4, k % 4, p, 1'b0);
                        default: word = make_marker(2 + k % 2, (p + 1 + k % 3) % 4, k % 4, 0, p, 1'b0);
                    endcase
                    inject_queue[p].push_back(word);
                end
            end

            // Wait for the last pulse
            run(4 * lengths[b] + 20);
            expected = lengths[b] + ((3 * lengths[b] < 65535) ? 3 * lengths[b] : 65535);
            $display("queues: %0d stale words, %0d pulses, %0d expected", 4 * lengths[b], stale_pulses - stale_before, expected);
            if (stale_pulses != stale_before + expected) begin
                fail($sformatf("%0d stale pulses for %0d stale words in %0d cycles, expected %0d", stale_pulses - stale_before,
                               4 * lengths[b], lengths[b], expected));
            end
        end
    endtask

    task automatic test_queues();
        command_t c;
        int alloc_at[16];
        int queue_of[16];
        int gen_of[16];
        bit [15:0] used;
        bit [15:0] drained;
        int retries;
        int waited;
        int stale_before;
        $display("queues: reset purge");
        cfg_root_timeout = 16'd4;
        cfg_marker_timeout = 16'd2;
        reset_device(10);
        purge_after_reset();

        $display("queues: four downstream roots on every port take all 16 queues");
        used = 16'd0;
        for (int n = 0; n < 16; n++) begin
            send_cim(n % 4, 1, 12'h500 + n, n, 40'h500 + n);
            expect_command(OP_ACTIVATE, 4'hf, n, 1, n % 4, -1, -1, 0, c);
            queue_of[n] = 4 * c.egress + c.iq;
            gen_of[n] = c.qgen;
            alloc_at[n] = c.at;
            if (used[queue_of[n]]) fail($sformatf("queue %0d given to a second tree", queue_of[n]));
            used[queue_of[n]] = 1'b1;
            expect_command(OP_INSTALL, 4'hf, n, 1, n % 4, c.iq, c.qgen, -1, c);
        end
        run(10);
        if (stat_live_trees != 16 || stat_free_queues != 0) begin
            fail($sformatf("%0d live trees and %0d free queues with every queue taken", stat_live_trees, stat_free_queues));
        end

        $display("queues: every tree times out, and one drain marker of every queue is overdue");
        assign_after_drain[1] = 1'b1;
        for (int q = 0; q < 16; q++) begin
            park_next[q][q % 4] = 1'b1;
        end
        drained = 16'd0;
        retries = 0;
        waited = 0;
        while ((stat_free_queues != 16 || drained != 16'hffff || commands.size() != 0) && waited < 8000) begin
            if (commands.size() == 0) begin
                @(posedge clk_core);
                waited++;
            end else begin
                c = commands.pop_front();
                if (c.op == OP_DRAIN && c.dest == 4'hf) begin
                    if (drained[c.tree]) fail($sformatf("tree %0d drained twice", c.tree));
                    drained[c.tree] = 1'b1;
                    if (c.at - alloc_at[c.tree] < 3 * 256) begin
                        fail($sformatf("tree %0d timed out %0d cycles after its allocation", c.tree, c.at - alloc_at[c.tree]));
                    end
                    if (4 * c.egress + c.iq != queue_of[c.tree] || c.qgen != gen_of[c.tree]) begin
                        fail($sformatf("drain of tree %0d names queue %0d gen %0d", c.tree, 4 * c.egress + c.iq, c.qgen));
                    end
                end else if (c.op == OP_DRAIN) begin
                    retries++;
                    if ($countones(c.dest) != 1 || c.qgen != (gen_of[c.tree] + 1) % 4) begin
                        fail($sformatf("drain of tree %0d sent again to %b with gen %0d", c.tree, c.dest, c.qgen));
                    end
                end else if (c.op != OP_CHECK) begin
                    fail($sformatf("op %0d while the trees time out", c.op));
                end
            end
        end
        if (drained != 16'hffff) fail($sformatf("trees %b never timed out", ~drained));
        if (retries != 16) fail($sformatf("%0d drains sent again for 16 overdue markers", retries));
        if (stat_free_queues != 16 || stat_live_trees != 0) fail("queues not free after the timeouts");
        stale_before = stale_pulses;
        unpark();
        run(40);
        if (stale_pulses != stale_before + 16) fail($sformatf("%0d stale pulses for 16 overdue markers", stale_pulses - stale_before));
        assign_after_drain[1] = 1'b0;
        queues_stale_bursts();
    endtask

    // A stale marker given back just after a drain sent again restarts the
    // timer a few cycles after that drain, and a timeout takes a few more
    // cycles to reach the command pins, so an interval can pass the rule's
    // window by up to this many cycles
    localparam int RESEND_SLACK = 32;

    // Timeout unit after a number of drains sent again
    function automatic int timeout_unit(int resent);
        return 16 << ((resent < 15) ? resent : 15);
    endfunction

    // Hold one slice's drain markers of a queue and give each back just
    // after the next drain sent again, so that it returns stale and only the
    // newest generation stays out. Drain is then sent again without end, and
    // each interval must fit the window of the timeout unit reached by then.
    task automatic backoff_saturates(int queue, int slice, int resends);
        command_t c;
        command_t others[$];
        int port;
        int root;
        int tree;
        int qgen;
        int unit;
        int low;
        int high;
        int last_at;
        int interval;
        int stale_before;
        bit [3:0] checked;
        port = queue / 4;

        // Take the port's queues with downstream roots until the queue comes up
        $display("backoff: downstream roots on port %0d until queue %0d is taken", port, queue);
        tree = -1;
        for (int n = 0; n < 4 && tree < 0; n++) begin
            send_cim(port, 1, 12'h600 + n, n, 40'h600 + n);
            expect_command(OP_ACTIVATE, 4'hf, -1, 1, port, -1, -1, 0, c);
            expect_command(OP_INSTALL, 4'hf, c.tree, 1, port, c.iq, c.qgen, -1, c);
            if (4 * c.egress + c.iq == queue) begin
                root = 12'h600 + n;
                tree = c.tree;
                qgen = c.qgen;
            end else begin
                others.push_back(c);
            end
        end
        if (tree < 0) begin
            fail($sformatf("queue %0d not given to any of four roots on port %0d", queue, port));
            return;
        end

        // Release the other roots, so that no other queue's work comes between
        foreach (others[k]) begin
            send_cim(port, 2, 12'h600 + k, 0, 40'd0);
            expect_release(others[k].tree, 1, port, others[k].iq, others[k].qgen);
        end
        wait_until_free(15, 300);

        // Release the queue's root with the slice's markers held
        $display("backoff: queue %0d released, slice %0d holds its drain markers, MARKER_TIMEOUT %0d",
                 queue, slice, cfg_marker_timeout);
        park_all[queue][slice] = 1'b1;
        stale_before = stale_pulses;
        send_cim(port, 2, root, 0, 40'd0);
        expect_command(OP_DRAIN, 4'hf, tree, 1, port, queue % 4, qgen, -1, c);
        checked = 4'd1 << slice;
        while (checked != 4'hf && errors == 0) begin
            expect_command(OP_CHECK, -1, tree, -1, port, queue % 4, qgen, -1, c);
            if ((checked & c.dest) != 0) fail($sformatf("check to %b, whose part had ended or is held", c.dest));
            checked |= c.dest;
        end
        last_at = c.at;

        // Move the watchdog out past the longest intervals allowed
        for (int n = 1; n <= resends; n++) begin
            watchdog_cycles += timeout_unit(n - 1) * cfg_marker_timeout + RESEND_SLACK;
        end

        // Time each drain sent again from the queue's last command
        for (int n = 1; n <= resends; n++) begin
            unit = timeout_unit(n - 1);
            low = unit * (cfg_marker_timeout - 1) + 1;
            high = unit * cfg_marker_timeout + RESEND_SLACK;
            while (commands.size() == 0 && cycle - last_at <= high) begin
                @(posedge clk_core);
            end
            if (commands.size() == 0) begin
                fail($sformatf("queue %0d: drain not sent again within %0d cycles (%0d of %0d)", queue, high, n, resends));
                break;
            end
            expect_command(OP_DRAIN, 1 << slice, tree, 1, port, queue % 4, (qgen + n) % 4, -1, c);
            interval = c.at - last_at;
            last_at = c.at;
            unpark_one();
            $display("backoff: drain sent again (%0d of %0d) after %0d cycles, unit %0d cycles, window %0d to %0d",
                     n, resends, interval, unit, low, high);
            if (interval < low || interval > high) begin
                fail($sformatf("queue %0d: drain sent again %0d cycles after the queue's last command (%0d of %0d), a unit of %0d cycles allows %0d to %0d",
                               queue, interval, n, resends, unit, low, high));
            end
        end

        // Give back the held markers, so that the release ends
        park_all[queue][slice] = 1'b0;
        unpark();
        next_command(c, 300);
        if (c.op != OP_CHECK || c.dest != (1 << slice)) fail($sformatf("op %0d to %b after the held markers returned", c.op, c.dest));
        wait_until_free(16, 300);
        run(20);
        if (stale_pulses != stale_before + resends) begin
            fail($sformatf("%0d stale pulses for %0d held drain markers of old generations", stale_pulses - stale_before, resends));
        end
    endtask

    task automatic test_backoff();
        $display("backoff: reset purge");
        reset_device(10);
        purge_after_reset();

        // Two units is the smallest timeout whose window starts a whole unit
        // after the restart, so a unit that falls back to 16 cycles shows
        cfg_marker_timeout = 16'd2;
        backoff_saturates(3, 2, 17);
        cfg_marker_timeout = 16'h1000;
    endtask

    task automatic test_alloc();
        command_t c;
        int drops_before;
        $display("alloc: reset purge");
        reset_device(10);
        purge_after_reset();

        $display("alloc: 128 downstream trees take the indices in order");
        for (int n = 0; n < 128; n++) begin
            send_cim(n % 4, 1, 12'h100 + n, n, 40'h1000 + n);
            expect_command(OP_ACTIVATE, 4'hf, n, 1, n % 4, 0, -1, 0, c);
            expect_command(OP_INSTALL, 4'hf, n, 1, n % 4, 0, -1, -1, c);
            if (c.set != n || c.sig != 40'h1000 + n) fail("install carries the wrong flow");
            send_cim(n % 4, 2, 12'h100 + n, 0, 40'd0);
            expect_release(n, 1, n % 4, 0, -1);
            wait_until_free(16, 300);
            if (errors != 0) break;
        end

        $display("alloc: every index was freed in this epoch, so the next allocation fails");
        drops_before = drop_pulses;
        send_cim(0, 1, 12'h300, 1, 40'd1);
        expect_quiet(400);
        if (drop_pulses != drops_before + 1) fail("failed allocation not counted as a CIM drop");

        $display("alloc: one epoch is not enough");
        send_pass(0);
        send_pass(0);
        send_pass(1);
        send_pass(2);
        run(20);
        send_pass(3);
        run(20);
        send_cim(0, 1, 12'h300, 1, 40'd1);
        expect_quiet(400);
        if (drop_pulses != drops_before + 2) fail("allocation after one epoch not refused");

        $display("alloc: after two epochs the indices return, with the next generation");
        send_pass(3);
        send_pass(2);
        send_pass(1);
        send_pass(0);
        run(20);
        send_cim(0, 1, 12'h300, 1, 40'd1);
        expect_command(OP_ACTIVATE, 4'hf, 0, 2, 0, 0, -1, 0, c);
        expect_command(OP_INSTALL, 4'hf, 0, 2, 0, 0, -1, -1, c);
        send_cim(1, 1, 12'h301, 1, 40'd1);
        expect_command(OP_ACTIVATE, 4'hf, 1, 2, 1, 0, -1, 0, c);
        expect_command(OP_INSTALL, 4'hf, 1, 2, 1, 0, -1, -1, c);
        if (stat_live_trees != 2) fail("live trees after reuse");
    endtask

    task automatic test_release();
        command_t c;
        int gen_now;
        int stale_before;
        int ack_at;
        int free_at;
        bit [3:0] checked;
        $display("release: reset purge");
        cfg_hold = 16'd8;
        reset_device(10);
        purge_after_reset();

        $display("release: a slice with a late assignment answers with a final marker");
        congest(2, 20'h20000);
        expect_command(OP_ACTIVATE, 4'hf, 0, 1, 2, 0, 0, 1, c);
        assign_after_drain[3] = 1'b1;
        congest(2, 0);
        expect_release(0, 1, 2, 0, 0);
        wait_until_free(16, 200);
        assign_after_drain[3] = 1'b0;

        $display("release: a final marker that returns before its acknowledgment");
        congest(2, 20'h20000);
        expect_command(OP_ACTIVATE, 4'hf, 1, 1, 2, 0, 1, 1, c);
        assign_after_drain[1] = 1'b1;
        marker_delay[1] = 40;
        congest(2, 0);
        expect_command(OP_DRAIN, 4'hf, 1, 1, 2, 0, 1, -1, c);
        checked = 4'd0;
        while (checked != 4'b1101 && errors == 0) begin
            expect_command(OP_CHECK, -1, 1, -1, 2, 0, 1, -1, c);
            if (c.dest[1]) fail("slice 1 checked before its drain marker returned");
            checked |= c.dest;
        end
        marker_delay[1] = 1;
        ack_extra[1] = 12;
        expect_command(OP_CHECK, 4'b0010, 1, -1, 2, 0, 1, -1, c);
        free_at = 0;
        while (stat_free_queues != 16 && cycle < c.at + 400) begin
            @(posedge clk_core);
        end
        free_at = cycle;
        while (ack_due[1] >= 0) begin
            @(posedge clk_core);
        end
        if (free_at <= last_ack_at[1] + 1) fail("queue freed before the check was acknowledged");
        if (stat_free_queues != 16) fail("queue not freed after an early final marker");
        ack_extra[1] = 0;
        marker_delay[1] = 12;
        assign_after_drain[1] = 1'b0;

        $display("release: markers of an old generation, a wrong port or a finished part are stale");
        congest(2, 20'h20000);
        expect_command(OP_ACTIVATE, 4'hf, 2, 1, 2, 0, 2, 1, c);
        hold_port[2] = 1'b1;
        congest(2, 0);
        expect_command(OP_DRAIN, 4'hf, 2, 1, 2, 0, 2, -1, c);
        stale_before = stale_pulses;
        run(20);
        egress_queue[3].push_back(pending_marker_t'{cycle, make_marker(2, 2, 0, 2, 0, 1'b0)});
        egress_queue[0].push_back(pending_marker_t'{cycle, make_marker(3, 0, 0, 0, 0, 1'b0)});
        egress_queue[1].push_back(pending_marker_t'{cycle, make_marker(2, 1, 0, 0, 1, 1'b0)});
        run(10);
        inject_queue[2].push_back(make_marker(2, 2, 0, 1, 0, 1'b0));
        inject_queue[2].push_back(make_marker(2, 2, 0, 2, 1, 1'b1));
        inject_queue[2].push_back(make_marker(3, 2, 0, 2, 2, 1'b0));
        expect_quiet(40);
        hold_port[2] = 1'b0;
        expect_checks(2, 2, 0, 2);
        wait_until_free(16, 200);
        egress_queue[2].push_back(pending_marker_t'{cycle, make_marker(2, 2, 0, 3, 2, 1'b0)});
        egress_queue[2].push_back(pending_marker_t'{cycle, make_marker(2, 2, 0, 2, 2, 1'b1)});
        run(20);
        if (stale_pulses != stale_before + 8) fail($sformatf("%0d stale pulses, expected 8", stale_pulses - stale_before));

        $display("release: an overdue drain marker is sent again to its slice alone");
        cfg_marker_timeout = 16'd8;
        congest(2, 20'h20000);
        expect_command(OP_ACTIVATE, 4'hf, 3, 1, 2, 0, 3, 1, c);
        park_next[8][2] = 1'b1;
        congest(2, 0);
        expect_command(OP_DRAIN, 4'hf, 3, 1, 2, 0, 3, -1, c);
        expect_command(OP_CHECK, -1, 3, -1, 2, 0, 3, -1, c);
        while (commands.size() == 0 || commands[0].op == OP_CHECK) begin
            if (commands.size() != 0) void'(commands.pop_front());
            @(posedge clk_core);
        end
        expect_command(OP_DRAIN, 4'b0100, 3, 1, 2, 0, 0, -1, c);
        expect_command(OP_CHECK, 4'b0100, 3, -1, 2, 0, 0, -1, c);
        wait_until_free(16, 300);

        // The overdue marker is still in the queue, so the queue waits for it
        $display("release: a queue with a marker still queued goes to no new tree (M2)");
        for (int n = 0; n < 3; n++) begin
            send_cim(2, 1, 12'h3a0 + n, 8'h40 + n, 40'h3a0 + n);
            expect_command(OP_ACTIVATE, 4'hf, 4 + n, 1, 2, -1, -1, 0, c);
            if (c.iq == 0) fail("queue 8 given to a new tree while its overdue marker is queued");
            expect_command(OP_INSTALL, 4'hf, 4 + n, 1, 2, c.iq, -1, -1, c);
        end
        congest(2, 20'h20000);
        expect_quiet(100);
        stale_before = stale_pulses;
        unpark();
        run(20);
        if (stale_pulses != stale_before + 1) fail("overdue marker not stale when it returned");
        congest(2, 0);
        expect_quiet(60);
        congest(2, 20'h20000);
        expect_command(OP_ACTIVATE, 4'hf, 7, 1, 2, 0, 1, 1, c);
        for (int n = 0; n < 3; n++) begin
            send_cim(2, 2, 12'h3a0 + n, 0, 40'd0);
            expect_release(4 + n, 1, 2, -1, -1);
        end
        congest(2, 0);
        expect_release(7, 1, 2, 0, 1);
        wait_until_free(16, 300);

        $display("release: a timeout during an outstanding check redoes only the overdue marker");
        congest(2, 20'h20000);
        expect_command(OP_ACTIVATE, 4'hf, 8, 1, 2, 0, 2, 1, c);
        park_next[8][2] = 1'b1;
        congest(2, 0);
        expect_command(OP_DRAIN, 4'hf, 8, 1, 2, 0, 2, -1, c);
        ack_extra[1] = 200;
        while (commands.size() == 0 || commands[0].op == OP_CHECK) begin
            if (commands.size() != 0) void'(commands.pop_front());
            @(posedge clk_core);
        end
        ack_extra[1] = 0;
        expect_command(OP_DRAIN, 4'b0100, 8, 1, 2, 0, 3, -1, c);
        expect_command(OP_CHECK, 4'b0100, 8, -1, 2, 0, 3, -1, c);
        wait_until_free(16, 300);
        stale_before = stale_pulses;
        unpark();
        run(20);
        if (stale_pulses != stale_before + 1) fail("overdue marker not stale when it returned");

        // Slice 1 holds every marker, and timeouts run through the generations
        $display("release: timeouts never wrap the generation onto a queued marker (M2)");
        congest(2, 20'h20000);
        expect_command(OP_ACTIVATE, 4'hf, 9, 1, 2, 0, 0, 1, c);
        park_all[8][1] = 1'b1;
        congest(2, 0);
        expect_command(OP_DRAIN, 4'hf, 9, 1, 2, 0, 0, -1, c);
        checked = 4'd0;
        while (checked != 4'b1101 && errors == 0) begin
            expect_command(OP_CHECK, -1, 9, -1, 2, 0, 0, -1, c);
            checked |= c.dest;
        end
        for (int g = 1; g < 4; g++) begin
            expect_command(OP_DRAIN, 4'b0010, 9, 1, 2, 0, g, -1, c);
        end
        expect_quiet(400);

        // Once the oldest marker is back, its generation can be used again
        park_all[8][1] = 1'b0;
        stale_before = stale_pulses;
        unpark_one();
        expect_command(OP_DRAIN, 4'b0010, 9, 1, 2, 0, 0, -1, c);
        expect_command(OP_CHECK, 4'b0010, 9, -1, 2, 0, 0, -1, c);
        run(20);
        unpark();
        run(20);
        wait_until_free(16, 300);
        if (stale_pulses != stale_before + 4) fail($sformatf("%0d stale pulses for four old markers", stale_pulses - stale_before));
        cfg_marker_timeout = 16'h1000;

        // The check to slice 1 is answered after more than 16 cycles, while
        // its final marker is already back
        for (int t = 1; t >= 0; t--) begin
            $display("release: a MARKER_TIMEOUT of %0d waits for an outstanding check (M5)", t);
            cfg_marker_timeout = t;
            for (int p = 0; p < 4; p++) begin
                marker_delay[p] = 1;
            end
            congest(2, 20'h20000);
            expect_command(OP_ACTIVATE, 4'hf, 11 - t, 1, 2, 0, -1, 1, c);
            gen_now = c.qgen;
            assign_after_drain[1] = 1'b1;
            for (int p = 0; p < 4; p++) begin
                ack_extra[p] = 6;
            end
            congest(2, 0);
            expect_command(OP_DRAIN, 4'hf, 11 - t, 1, 2, 0, gen_now, -1, c);
            for (int p = 0; p < 4; p++) begin
                ack_extra[p] = (p == 1) ? 20 : 0;
            end
            expect_command(OP_CHECK, 4'hf, 11 - t, -1, 2, 0, gen_now, -1, c);
            wait_until_free(16, 200);
            if (cycle < c.at + 20) fail("queue freed before the late check acknowledgment");
            expect_quiet(60);
            assign_after_drain[1] = 1'b0;
            ack_extra[1] = 0;
            for (int p = 0; p < 4; p++) begin
                marker_delay[p] = 12;
            end
        end
        cfg_marker_timeout = 16'h1000;

        $display("release: four trees released together return 16 markers in a burst");
        for (int p = 0; p < 4; p++) begin
            congest(p, 20'h20000);
            marker_delay[p] = 40;
        end
        for (int n = 0; n < 4; n++) begin
            expect_command(OP_ACTIVATE, 4'hf, 12 + n, 1, n, 0, -1, 1, c);
        end
        for (int p = 0; p < 4; p++) begin
            hold_port[p] = 1'b1;
            congest(p, 0);
        end
        for (int n = 0; n < 4; n++) begin
            expect_command(OP_DRAIN, 4'hf, 12 + n, 1, n, 0, -1, -1, c);
        end
        run(60);
        for (int p = 0; p < 4; p++) begin
            hold_port[p] = 1'b0;
        end
        for (int n = 0; n < 16 && errors == 0; ) begin
            next_command(c, 500);
            if (c.op != OP_CHECK) fail("expected checks after the burst");
            n += $countones(c.dest);
        end
        wait_until_free(16, 300);
        for (int p = 0; p < 4; p++) begin
            marker_delay[p] = 12;
        end
        release_long_pauses();
    endtask

    // Port 2 gives markers back for RUN_CYCLES of every PAUSE_PERIOD cycles,
    // and its pauses are longer than three timeouts. Slice 1 assigns behind
    // every drain of the draining tree, so it owes a final marker. A run
    // must be long enough for the four generations of the four slices'
    // drain markers that a pause can queue, since a port gives back one
    // marker in each cycle.
    localparam int PAUSE_PERIOD = 200;
    localparam int RUN_CYCLES = 24;

    bit pausing = 1'b0;
    int pause_port = 2;

    task automatic pause_port_in_turn();
        while (pausing) begin
            hold_port[pause_port] = (cycle % PAUSE_PERIOD) >= RUN_CYCLES;
            @(posedge clk_core);
        end
        hold_port[pause_port] = 1'b0;
    endtask

    // Release one downstream root under the same pauses, so that every
    // queue's own timer is shown to restart
    task automatic release_root_paused(int p, int root, int free_after, int bound);
        int start;
        commands.delete();
        pause_port = p;
        pausing = 1'b1;
        fork
            pause_port_in_turn();
        join_none
        send_cim(p, 2, root, 0, 40'd0);
        start = -1;
        for (int k = 0; k < 400 && start < 0; k++) begin
            foreach (commands[n]) begin
                if (commands[n].op == OP_DRAIN && start < 0) start = commands[n].at;
            end
            @(posedge clk_core);
        end
        if (start < 0) begin
            fail($sformatf("no drain for root %h on port %0d", root, p));
            start = cycle;
        end
        while (stat_free_queues != free_after && cycle - start <= 12 * PAUSE_PERIOD) begin
            @(posedge clk_core);
        end
        $display("release: root %h on port %0d released %0d cycles after its first drain", root, p, cycle - start);
        if (stat_free_queues != free_after || cycle - start > bound) begin
            fail($sformatf("release of root %h on port %0d under long pauses took %0d cycles or more, the bound is %0d",
                           root, p, cycle - start, bound));
        end
        pausing = 1'b0;
        run(2);
        wait_until_free(free_after, 400);
        commands.delete();
    endtask

    task automatic release_long_pauses();
        command_t c;
        int bound;
        int drains;
        int stale_before;
        $display("release: markers return in runs of %0d cycles after pauses of %0d, MARKER_TIMEOUT 2",
                 RUN_CYCLES, PAUSE_PERIOD - RUN_CYCLES);
        cfg_marker_timeout = 16'd2;
        congest(2, 20'h20000);
        expect_command(OP_ACTIVATE, 4'hf, -1, 1, 2, -1, -1, 1, c);
        assign_after_drain[1] = 1'b1;
        stale_before = stale_pulses;
        pausing = 1'b1;
        fork
            pause_port_in_turn();
        join_none

        // The drain markers reach the next run within a period, a drain sent
        // just before it can leave markers for the second run, and a final
        // marker that misses that run returns in the third
        bound = 3 * PAUSE_PERIOD;
        congest(2, 0);
        expect_command(OP_DRAIN, 4'hf, -1, 1, 2, -1, -1, -1, c);
        while (stat_free_queues != 16 && cycle - c.at <= 12 * PAUSE_PERIOD) begin
            @(posedge clk_core);
        end
        drains = 0;
        foreach (commands[k]) begin
            if (commands[k].op == OP_DRAIN) drains++;
        end
        $display("release: released %0d cycles after its first drain, %0d drains sent again, %0d stale markers",
                 cycle - c.at, drains, stale_pulses - stale_before);
        if (stat_free_queues != 16 || cycle - c.at > bound) begin
            fail($sformatf("release under long pauses took %0d cycles or more, the bound is %0d", cycle - c.at, bound));
        end
        pausing = 1'b0;
        run(2);
        wait_until_free(16, 400);
        commands.delete();

        // Repeat on every queue, four downstream roots on each port
        $display("release: the same pauses on each of the 16 queues in turn");
        for (int p = 0; p < 4; p++) begin
            for (int i = 0; i < 4; i++) begin
                send_cim(p, 1, 12'h500 + 4 * p + i, 8'h50 + i, 40'h500 + 4 * p + i);
            end
            for (int k = 0; k < 2000 && stat_live_trees != 4; k++) begin
                @(posedge clk_core);
            end
            if (stat_live_trees != 4) fail($sformatf("four downstream roots on port %0d", p));
            run(40);
            for (int i = 0; i < 4; i++) begin
                release_root_paused(p, 12'h500 + 4 * p + i, 13 + i, bound);
            end
        end
        assign_after_drain[1] = 1'b0;
        cfg_marker_timeout = 16'h1000;
    endtask

    task automatic test_cim();
        command_t c;
        int drops_before;
        int refresh_at;
        int last_refresh;
        int installs;
        int checks;
        int drain_at;
        $display("cim: reset purge");
        cfg_root_timeout = 16'd4;
        cfg_hold = 16'd8;
        reset_device(10);
        purge_after_reset();

        $display("cim: rule 3, a new root makes a downstream tree and installs the flow");
        send_cim(2, 1, 12'h123, 8'h55, 40'hab_cdef_0123);
        expect_command(OP_ACTIVATE, 4'hf, 0, 1, 2, 0, 0, 0, c);
        expect_command(OP_INSTALL, 4'hf, 0, 1, 2, 0, 0, -1, c);
        if (c.set != 8'h55 || c.sig != 40'hab_cdef_0123) fail("install carries the wrong flow");

        $display("cim: rule 1, a known root takes the flow");
        send_cim(2, 1, 12'h123, 8'h66, 40'h77);
        expect_command(OP_INSTALL, 4'hf, 0, 1, 2, 0, 0, -1, c);
        if (c.set != 8'h66 || c.sig != 40'h77) fail("install carries the wrong flow");

        $display("cim: another root on the same port is another tree");
        send_cim(2, 1, 12'h124, 8'h02, 40'h02);
        expect_command(OP_ACTIVATE, 4'hf, 1, 1, 2, 1, 0, 0, c);
        expect_command(OP_INSTALL, 4'hf, 1, 1, 2, 1, 0, -1, c);
        send_cim(2, 2, 12'h124, 0, 40'd0);
        expect_release(1, 1, 2, 1, 0);
        wait_until_free(15, 300);

        $display("cim: the same root on another port is another tree");
        send_cim(1, 1, 12'h123, 8'h01, 40'h01);
        expect_command(OP_ACTIVATE, 4'hf, 2, 1, 1, 0, 0, 0, c);
        expect_command(OP_INSTALL, 4'hf, 2, 1, 1, 0, 0, -1, c);

        $display("cim: rule 2, a local tree follows its root downstream");
        congest(3, 20'h20000);
        expect_command(OP_ACTIVATE, 4'hf, 3, 1, 3, 0, 0, 1, c);
        send_cim(3, 1, 12'h456, 8'h09, 40'h09);
        expect_command(OP_ACTIVATE, 4'hf, 3, 1, 3, 0, 0, 0, c);
        expect_command(OP_INSTALL, 4'hf, 3, 1, 3, 0, 0, -1, c);
        refresh_at = cycle;

        $display("cim: the end of local congestion leaves a tree that followed downstream");
        congest(3, 0);
        expect_quiet(100);

        $display("cim: a release CIM releases the downstream tree of its root and port");
        send_cim(1, 2, 12'h123, 0, 40'd0);
        expect_release(2, 1, 1, 0, 0);

        $display("cim: unknown roots and invalid kinds");
        drops_before = drop_pulses;
        send_cim(0, 2, 12'h123, 0, 40'd0);
        send_cim(2, 2, 12'h999, 0, 40'd0);
        send_cim(0, 0, 12'h123, 0, 40'd0);
        send_cim(1, 3, 12'h123, 0, 40'd0);
        expect_quiet(60);
        if (drop_pulses != drops_before + 2) fail("invalid CIMs not counted");

        $display("cim: ROOT_TIMEOUT releases a downstream tree without refresh, refreshed trees stay");
        installs = 0;
        checks = 0;
        drain_at = -1;
        for (int n = 0; n < 5; n++) begin
            send_cim(2, 1, 12'h123, n, 40'd5);
            last_refresh = cycle;
            repeat (300) begin
                @(posedge clk_core);
                while (commands.size() != 0) begin
                    c = commands.pop_front();
                    if (c.op == OP_INSTALL && c.tree == 0) begin
                        installs++;
                    end else if (c.op == OP_DRAIN && c.tree == 3 && c.dest == 4'hf && drain_at < 0) begin
                        drain_at = c.at;
                    end else if (c.op == OP_CHECK && c.tree == 3) begin
                        checks += $countones(c.dest);
                    end else begin
                        fail($sformatf("unexpected op %0d for tree %0d", c.op, c.tree));
                    end
                end
            end
        end
        if (installs != 5) fail($sformatf("%0d refresh installs, expected 5", installs));
        if (checks != 4) fail($sformatf("%0d checks of the timed-out tree, expected 4", checks));
        if (drain_at - refresh_at < 3 * 256 || drain_at - refresh_at > 4 * 256 + 40) begin
            fail($sformatf("root timeout after %0d cycles", drain_at - refresh_at));
        end
        expect_command(OP_DRAIN, 4'hf, 0, 1, 2, 0, 0, -1, c);
        if (c.at - last_refresh < 3 * 256 || c.at - last_refresh > 4 * 256 + 40) begin
            fail($sformatf("refreshed tree released %0d cycles after its last CIM", c.at - last_refresh));
        end
        expect_checks(0, 2, 0, 0);
        wait_until_free(16, 300);

        $display("cim: a burst of CIMs on one port waits for ready");
        for (int n = 0; n < 6; n++) begin
            send_cim(0, 1, 12'h200, n, 40'd6);
        end
        expect_command(OP_ACTIVATE, 4'hf, 4, 1, 0, 0, 0, 0, c);
        for (int n = 0; n < 6; n++) begin
            expect_command(OP_INSTALL, 4'hf, 4, 1, 0, 0, 0, -1, c);
            if (c.set != n) fail("install out of order");
        end

        $display("cim: a fifth root on a port finds no queue");
        for (int n = 1; n < 4; n++) begin
            send_cim(0, 1, 12'h200 + n, n, 40'd7);
            expect_command(OP_ACTIVATE, 4'hf, 4 + n, 1, 0, n, 0, 0, c);
            expect_command(OP_INSTALL, 4'hf, 4 + n, 1, 0, n, 0, -1, c);
        end
        drops_before = drop_pulses;
        send_cim(0, 1, 12'h204, 4, 40'd7);
        expect_quiet(200);
        if (drop_pulses != drops_before + 1) fail("CIM without a free queue not counted");

        $display("cim: congestion on a port without a free queue is ignored");
        congest(0, 20'h20000);
        expect_quiet(200);
        if (stat_free_queues != 12) fail("free queues after the port filled");
    endtask

    task automatic test_report();
        command_t c;
        int drops_before;
        $display("report: reset purge");
        cfg_hold = 16'd8;
        reset_device(10);
        purge_after_reset();
        if (stat_cmd_ack_max != 4'd0) fail("purge counted in cmd_ack_max");

        $display("report: flow reports send isolate CIMs on the slice's port");
        congest(0, 20'h20000);
        expect_command(OP_ACTIVATE, 4'hf, 0, 1, 0, 0, 0, 1, c);
        run(10);
        if (stat_cmd_ack_max != 4'd5) fail($sformatf("cmd_ack_max %0d, expected 5", stat_cmd_ack_max));
        send_report(1, 0, 8'h11, 40'h1111);
        send_report(3, 0, 8'h33, 40'h3333);
        send_report(3, 0, 8'h34, 40'h3434);
        expect_tx(1, cim_word(1, {5'd5, 7'd0}, 8'h11, 40'h1111), 100);
        expect_tx(3, cim_word(1, {5'd5, 7'd0}, 8'h33, 40'h3333), 100);
        expect_tx(3, cim_word(1, {5'd5, 7'd0}, 8'h34, 40'h3434), 100);

        $display("report: a burst of reports is taken in order");
        for (int n = 0; n < 12; n++) begin
            send_report(1, 0, 8'h80 + n, 40'h8000 + n);
        end
        for (int n = 0; n < 12; n++) begin
            expect_tx(1, cim_word(1, {5'd5, 7'd0}, 8'h80 + n, 40'h8000 + n), 200);
        end

        $display("report: reports for a free tree and scrub passes send nothing");
        send_report(2, 50, 8'h22, 40'h2222);
        send_pass(2);
        run(60);
        expect_no_tx();

        $display("report: release CIMs go to the branch mask");
        congest(0, 0);
        expect_release(0, 1, 0, 0, 0);
        expect_tx(1, cim_word(2, {5'd5, 7'd0}, 0, 40'd0), 100);
        expect_tx(3, cim_word(2, {5'd5, 7'd0}, 0, 40'd0), 100);
        run(20);
        expect_no_tx();

        $display("report: CONTROL.cim clear sends no CIM");
        cfg_cim = 1'b0;
        congest(0, 20'h20000);
        expect_command(OP_ACTIVATE, 4'hf, 1, 1, 0, 0, 1, 1, c);
        send_report(2, 1, 8'h22, 40'h2222);
        run(40);
        congest(0, 0);
        expect_release(1, 1, 0, 0, 1);
        run(40);
        expect_no_tx();
        cfg_cim = 1'b1;

        $display("report: a full transmit queue drops and counts");
        congest(1, 20'h20000);
        expect_command(OP_ACTIVATE, 4'hf, 2, 1, 1, 0, 0, 1, c);
        tx_ready_on[2] = 1'b0;
        drops_before = drop_pulses;
        for (int n = 0; n < 6; n++) begin
            send_report(2, 2, n, 40'h5000 + n);
        end
        run(80);
        if (drop_pulses != drops_before + 3) fail($sformatf("%0d CIM drops, expected 3", drop_pulses - drops_before));
        tx_ready_on[2] = 1'b1;
        for (int n = 0; n < 3; n++) begin
            expect_tx(2, cim_word(1, {5'd5, 7'd2}, n, 40'h5000 + n), 100);
        end
        run(20);
        expect_no_tx();

        $display("report: cmd_ack_max follows the slowest slice of tree-state commands");
        ack_extra[3] = 6;
        send_cim(0, 1, 12'h777, 1, 40'd1);
        expect_command(OP_ACTIVATE, 4'hf, 3, 1, 0, 0, 2, 0, c);
        ack_extra[3] = 8;
        expect_command(OP_INSTALL, 4'hf, 3, 1, 0, 0, 2, -1, c);
        ack_extra[3] = 0;
        run(30);
        if (stat_cmd_ack_max != 4'd11) fail($sformatf("cmd_ack_max %0d, expected 11", stat_cmd_ack_max));
        ack_extra[2] = 14;
        congest(1, 0);
        expect_command(OP_DRAIN, 4'hf, 2, 1, 1, 0, 0, -1, c);
        ack_extra[2] = 0;
        run(40);
        if (stat_cmd_ack_max != 4'd15) fail($sformatf("cmd_ack_max %0d, expected 15 (saturated)", stat_cmd_ack_max));
    endtask

    // Watchdog
    initial begin
        wait (cycle >= watchdog_cycles);
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "purge";
        end
        verbose = $test$plusargs("verbose");
        set_defaults();
        clear_model();
        reset_device(10);
        case (test_name)
            "purge": test_purge();
            "detect": test_detect();
            "alloc": test_alloc();
            "release": test_release();
            "cim": test_cim();
            "report": test_report();
            "queues": test_queues();
            "backoff": test_backoff();
            default: fail({"unknown test ", test_name});
        endcase
        run(20);
        $display("FIGURE cycles %0d", cycle);
        $display("%0d commands, %0d markers returned, %0d stale, %0d CIM drops, cmd_ack_max %0d",
                 command_total, markers_returned, stale_pulses, drop_pulses, stat_cmd_ack_max);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
