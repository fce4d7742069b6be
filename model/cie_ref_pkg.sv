// Gumala-CIE reference model

package cie_ref_pkg;

  // Queue-assignment kinds
  localparam int KIND_NORMAL = 0;
  localparam int KIND_ISOLATE = 1;
  localparam int KIND_DRAIN = 2;
  localparam int KIND_PURGE = 3;

  // CIM kinds
  localparam int CIM_ISOLATE = 1;
  localparam int CIM_RELEASE = 2;

  // Pipeline figures
  localparam int DESC_TO_QA_CYCLES = 6;
  localparam int DESC_TO_QA_LIMIT = 7;
  localparam int CMD_TO_ACK_LIMIT = 9;
  localparam int TABLE_CLEAR_CYCLES = 256;
  localparam int RESET_MIN_CYCLES = 8;
  localparam int QUEUES = 16;

  // Register offsets
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h04;
  localparam logic [7:0] REG_COMMIT = 8'h08;
  localparam logic [7:0] REG_ON_THR = 8'h10;
  localparam logic [7:0] REG_OFF_THR = 8'h20;
  localparam logic [7:0] REG_HOLD = 8'h30;
  localparam logic [7:0] REG_MARKER_TIMEOUT = 8'h34;
  localparam logic [7:0] REG_ROOT_TIMEOUT = 8'h38;
  localparam logic [7:0] REG_SCRUB_GAP = 8'h3C;
  localparam logic [7:0] REG_STATUS = 8'h40;
  localparam logic [7:0] REG_LEARN_DROPS = 8'h44;
  localparam logic [7:0] REG_STALE_MARKERS = 8'h48;
  localparam logic [7:0] REG_CIM_DROPS = 8'h4C;

  localparam logic [31:0] ID_VALUE = 32'h4743_4945;

  // Configuration snapshot
  typedef struct {
    bit learn;
    bit scrub;
    bit cim;
    bit [4:0] switch_id;
    bit [19:0] on_thr[4];
    bit [19:0] off_thr[4];
    bit [15:0] hold;
    bit [15:0] marker_timeout;
    bit [15:0] root_timeout;
    bit [15:0] scrub_gap;
  } cfg_t;

  // Computations kept out of line, so that a long test does not inline them
  class cie_ref;
    static function cfg_t cfg_reset();
      cfg_t c;
      c.learn = 1;
      c.scrub = 1;
      c.cim = 1;
      c.switch_id = 0;
      for (int p = 0; p < 4; p++) begin
        c.on_thr[p] = 20'h10000;
        c.off_thr[p] = 20'h08000;
      end
      c.hold = 16'h0400;
      c.marker_timeout = 16'h1000;
      c.root_timeout = 16'h0400;
      c.scrub_gap = 16'h0010;
      return c;
    endfunction

    static function bit reg_mapped(logic [7:0] addr);
      case (addr)
        REG_ID, REG_CONTROL, REG_COMMIT, REG_HOLD, REG_MARKER_TIMEOUT, REG_ROOT_TIMEOUT,
        REG_SCRUB_GAP, REG_STATUS, REG_LEARN_DROPS, REG_STALE_MARKERS, REG_CIM_DROPS: return 1;
        default: return (addr >= REG_ON_THR && addr < REG_HOLD && addr[1:0] == 0);
      endcase
    endfunction

    static function logic [31:0] reg_rw_mask(logic [7:0] addr);
      if (addr == REG_CONTROL) return 32'h0000_1F07;
      if (addr >= REG_ON_THR && addr < REG_HOLD && addr[1:0] == 0) return 32'h000F_FFFF;
      if (addr == REG_HOLD || addr == REG_MARKER_TIMEOUT || addr == REG_ROOT_TIMEOUT || addr == REG_SCRUB_GAP)
        return 32'h0000_FFFF;
      return 32'h0;
    endfunction

    static function logic [31:0] reg_reset_value(logic [7:0] addr);
      case (addr)
        REG_ID: return ID_VALUE;
        REG_CONTROL: return 32'h0000_0007;
        REG_HOLD: return 32'h0000_0400;
        REG_MARKER_TIMEOUT: return 32'h0000_1000;
        REG_ROOT_TIMEOUT: return 32'h0000_0400;
        REG_SCRUB_GAP: return 32'h0000_0010;
        default: begin
          if (addr >= REG_ON_THR && addr < REG_OFF_THR && addr[1:0] == 0) return 32'h0001_0000;
          if (addr >= REG_OFF_THR && addr < REG_HOLD && addr[1:0] == 0) return 32'h0000_8000;
          return 32'h0;
        end
      endcase
    endfunction

    static function logic [31:0] cfg_reg_value(cfg_t c, logic [7:0] addr);
      if (addr == REG_CONTROL) return {19'd0, c.switch_id, 5'd0, c.cim, c.scrub, c.learn};
      if (addr >= REG_ON_THR && addr < REG_OFF_THR) return {12'd0, c.on_thr[addr[3:2]]};
      if (addr >= REG_OFF_THR && addr < REG_HOLD) return {12'd0, c.off_thr[addr[3:2]]};
      if (addr == REG_HOLD) return {16'd0, c.hold};
      if (addr == REG_MARKER_TIMEOUT) return {16'd0, c.marker_timeout};
      if (addr == REG_ROOT_TIMEOUT) return {16'd0, c.root_timeout};
      if (addr == REG_SCRUB_GAP) return {16'd0, c.scrub_gap};
      return 32'h0;
    endfunction

    static function logic [47:0] rotl48(logic [47:0] x, int n);
      logic [95:0] d;
      d = {x, x} << n;
      return d[95:48];
    endfunction

    static function logic [47:0] flow_hash(logic [103:0] t);
      logic [47:0] a;
      logic [47:0] b;
      logic [47:0] c;
      a = t[47:0];
      b = t[95:48];
      c = {40'd0, t[103:96]};
      return a ^ rotl48(b, 19) ^ rotl48(c, 11);
    endfunction

    static function logic [103:0] tuple_in_set(logic [103:0] t, logic [7:0] set);
      logic [103:0] r;
      r = t;
      r[7:0] = t[7:0] ^ flow_set(t) ^ set;
      return r;
    endfunction

    static function logic [127:0] desc_pack(logic [103:0] tuple, int egress, int tc, logic [18:0] reserved);
      logic [127:0] d;
      d[103:0] = tuple;
      d[105:104] = egress[1:0];
      d[108:106] = tc[2:0];
      d[127:109] = reserved;
      return d;
    endfunction

    static function logic [15:0] qa_expected(logic [127:0] desc, logic [15:0] got);
      if (got[15:14] == 2'd1) return qa_isolate(int'(desc[105:104]), qa_iq(got), qa_qgen(got));
      return qa_normal(int'(desc[105:104]), int'(desc[108:106]));
    endfunction

    static function bit marker_well_formed(logic [15:0] q, int sender);
      if (q[15:14] < 2) return 0;
      if (q[4:0] != 0) return 0;
      if (int'(q[7:6]) != sender) return 0;
      if (q[15:14] == 2'd3 && (q[5] || int'(q[13:12]) != sender)) return 0;
      return 1;
    endfunction

    static function bit cim_well_formed(logic [63:0] c);
      if (c[63:62] != 2'd1 && c[63:62] != 2'd2) return 0;
      if (c[49:48] != 0) return 0;
      if (c[63:62] == 2'd2 && c[47:0] != 0) return 0;
      return 1;
    endfunction
  endclass

  function automatic cfg_t cfg_reset();
    return cie_ref::cfg_reset();
  endfunction

  // Register map
  function automatic bit reg_mapped(logic [7:0] addr);
    return cie_ref::reg_mapped(addr);
  endfunction

  // Bits that hold what software writes
  function automatic logic [31:0] reg_rw_mask(logic [7:0] addr);
    return cie_ref::reg_rw_mask(addr);
  endfunction

  function automatic logic [31:0] reg_reset_value(logic [7:0] addr);
    return cie_ref::reg_reset_value(addr);
  endfunction

  // Registers whose value follows the core rather than the last write
  function automatic bit reg_volatile(logic [7:0] addr);
    return addr == REG_COMMIT || addr == REG_STATUS || addr == REG_LEARN_DROPS ||
           addr == REG_STALE_MARKERS || addr == REG_CIM_DROPS;
  endfunction

  function automatic logic [31:0] cfg_reg_value(cfg_t c, logic [7:0] addr);
    return cie_ref::cfg_reg_value(c, addr);
  endfunction

  // Register model: the fabric-side registers and the committed shadow
  class cie_reg_model;
    cfg_t regs;
    cfg_t shadow;

    function new();
      fabric_reset();
    endfunction

    function void fabric_reset();
      regs = cfg_reset();
      shadow = cfg_reset();
    endfunction

    function void write(logic [7:0] addr, logic [31:0] data);
      if (addr == REG_CONTROL) begin
        regs.learn = data[0];
        regs.scrub = data[1];
        regs.cim = data[2];
        regs.switch_id = data[12:8];
      end else if (addr >= REG_ON_THR && addr < REG_OFF_THR && addr[1:0] == 0) begin
        regs.on_thr[addr[3:2]] = data[19:0];
      end else if (addr >= REG_OFF_THR && addr < REG_HOLD && addr[1:0] == 0) begin
        regs.off_thr[addr[3:2]] = data[19:0];
      end else if (addr == REG_HOLD) begin
        regs.hold = data[15:0];
      end else if (addr == REG_MARKER_TIMEOUT) begin
        regs.marker_timeout = data[15:0];
      end else if (addr == REG_ROOT_TIMEOUT) begin
        regs.root_timeout = data[15:0];
      end else if (addr == REG_SCRUB_GAP) begin
        regs.scrub_gap = data[15:0];
      end else if (addr == REG_COMMIT && data[0]) begin
        shadow = regs;
      end
    endfunction

    // Expected read of a register that is not volatile
    function logic [31:0] read(logic [7:0] addr);
      if (addr == REG_ID) return ID_VALUE;
      if (!reg_mapped(addr) || reg_volatile(addr)) return 32'h0;
      return cfg_reg_value(regs, addr);
    endfunction
  endclass

  // Flow hash
  function automatic logic [47:0] rotl48(logic [47:0] x, int n);
    return cie_ref::rotl48(x, n);
  endfunction

  function automatic logic [47:0] flow_hash(logic [103:0] t);
    return cie_ref::flow_hash(t);
  endfunction

  function automatic logic [7:0] flow_set(logic [103:0] t);
    logic [47:0] h;
    h = flow_hash(t);
    return h[7:0];
  endfunction

  function automatic logic [39:0] flow_sig(logic [103:0] t);
    logic [47:0] h;
    h = flow_hash(t);
    return h[47:8];
  endfunction

  // Move a 5-tuple into a chosen set. Only the low byte of the source
  // address feeds set bits alone, so the signature is kept.
  function automatic logic [103:0] tuple_in_set(logic [103:0] t, logic [7:0] set);
    return cie_ref::tuple_in_set(t, set);
  endfunction

  // Descriptor
  function automatic logic [127:0] desc_pack(logic [103:0] tuple, int egress, int tc, logic [18:0] reserved);
    return cie_ref::desc_pack(tuple, egress, tc, reserved);
  endfunction

  // Queue-assignment fields
  function automatic logic [15:0] qa_normal(int egress, int tc);
    return {2'd0, egress[1:0], tc[2:0], 9'd0};
  endfunction

  function automatic logic [15:0] qa_isolate(int egress, int iq, int qgen);
    return {2'd1, egress[1:0], iq[1:0], qgen[1:0], 8'd0};
  endfunction

  function automatic logic [15:0] qa_marker(int kind, int egress, int iq, int qgen, int sender, bit final_marker);
    return {kind[1:0], egress[1:0], iq[1:0], qgen[1:0], sender[1:0], final_marker, 5'd0};
  endfunction

  function automatic int qa_kind(logic [15:0] q);
    return int'(q[15:14]);
  endfunction

  function automatic int qa_egress(logic [15:0] q);
    return int'(q[13:12]);
  endfunction

  function automatic int qa_tc(logic [15:0] q);
    return int'(q[11:9]);
  endfunction

  function automatic int qa_iq(logic [15:0] q);
    return int'(q[11:10]);
  endfunction

  function automatic int qa_qgen(logic [15:0] q);
    return int'(q[9:8]);
  endfunction

  function automatic int qa_sender(logic [15:0] q);
    return int'(q[7:6]);
  endfunction

  function automatic bit qa_final(logic [15:0] q);
    return q[5];
  endfunction

  // Queue number of the pool, egress port times four plus iq
  function automatic int qa_queue_index(logic [15:0] q);
    return int'({q[13:12], q[11:10]});
  endfunction

  // Expected assignment of a descriptor, given the kind that the engine chose
  function automatic logic [15:0] qa_expected(logic [127:0] desc, logic [15:0] got);
    return cie_ref::qa_expected(desc, got);
  endfunction

  // A marker as the slice of port sender must send it
  function automatic bit marker_well_formed(logic [15:0] q, int sender);
    return cie_ref::marker_well_formed(q, sender);
  endfunction

  // CIM
  function automatic logic [63:0] cim_pack(int kind, logic [11:0] root, logic [7:0] set, logic [39:0] sig);
    return {kind[1:0], root, 2'd0, set, sig};
  endfunction

  function automatic logic [11:0] root_name(logic [4:0] switch_id, int tree);
    return {switch_id, tree[6:0]};
  endfunction

  function automatic int cim_kind(logic [63:0] c);
    return int'(c[63:62]);
  endfunction

  function automatic logic [11:0] cim_root(logic [63:0] c);
    return c[61:50];
  endfunction

  function automatic bit cim_well_formed(logic [63:0] c);
    return cie_ref::cim_well_formed(c);
  endfunction

  // STATUS fields
  function automatic bit status_ready(logic [31:0] s);
    return s[0];
  endfunction

  function automatic int status_free_queues(logic [31:0] s);
    return int'(s[12:8]);
  endfunction

  function automatic int status_live_trees(logic [31:0] s);
    return int'(s[20:16]);
  endfunction

  function automatic int status_cmd_ack_max(logic [31:0] s);
    return int'(s[27:24]);
  endfunction

  // Queue-assignment rules of one flow in one slice. A descriptor that
  // misses goes to its normal queue, a live entry is never replaced, and
  // an entry is made only by a learn (a miss while the egress port has an
  // active locally rooted tree) or an install. So a flow can start a run of
  // isolated assignments only after a miss that could learn, or an install,
  // since its last return to the normal queue. It keeps one queue until it
  // misses again, unless an install moves it straight into a second tree
  // once its entry in the first has died.
  typedef struct {
    int last_kind;
    longint run_start;
    longint queue_start;
    longint learn_grant;
    longint install_grant;
    int iq;
    int qgen;
    bit by_learn;
  } flow_rule_t;

  class cie_flow_rules;
    flow_rule_t st[int];
    longint install_window;
    int moves;

    function new(longint window = 1000);
      install_window = window;
      moves = 0;
    endfunction

    function void clear_flow(int id, longint cyc);
      flow_rule_t r;
      r.last_kind = -1;
      r.run_start = cyc;
      r.queue_start = cyc;
      r.learn_grant = -1;
      r.install_grant = -1;
      r.iq = -1;
      r.qgen = -1;
      r.by_learn = 0;
      st[id] = r;
    endfunction

    // Tables are cleared by a core reset
    function void core_reset(longint cyc);
      foreach (st[id]) clear_flow(id, cyc);
    endfunction

    function void install(int id, longint cyc);
      if (!st.exists(id)) clear_flow(id, 0);
      st[id].install_grant = cyc;
    endfunction

    function int last_kind(int id);
      if (!st.exists(id)) return -1;
      return st[id].last_kind;
    endfunction

    // Returns an empty string when the assignment keeps the rules
    function string observe(int id, int kind, int iq, int qgen, longint accepted, bit may_learn);
      string msg;
      if (!st.exists(id)) clear_flow(id, 0);
      msg = "";
      if (kind == KIND_NORMAL) begin
        if (st[id].last_kind == 1) st[id].run_start = accepted;
        if (may_learn) st[id].learn_grant = accepted;
        st[id].last_kind = 0;
        return msg;
      end
      if (st[id].last_kind == 1) begin
        if (iq == st[id].iq && qgen == st[id].qgen) return msg;
        if (st[id].install_grant >= 0 && st[id].install_grant >= st[id].queue_start - install_window) begin
          moves++;
          st[id].by_learn = 0;
          st[id].queue_start = accepted;
          st[id].iq = iq;
          st[id].qgen = qgen;
        end else begin
          msg = $sformatf("isolated flow moved from iq %0d gen %0d to iq %0d gen %0d without a miss or an install",
                          st[id].iq, st[id].qgen, iq, qgen);
        end
        return msg;
      end
      if (st[id].last_kind == 0 && st[id].learn_grant >= st[id].run_start) begin
        st[id].by_learn = 1;
      end else if (st[id].install_grant >= 0 && st[id].install_grant >= st[id].run_start - install_window) begin
        st[id].by_learn = 0;
      end else begin
        msg = (st[id].last_kind < 0)
            ? "first assignment since reset is isolated"
            : "isolated without a learn or install since its last miss";
      end
      st[id].last_kind = 1;
      st[id].queue_start = accepted;
      st[id].iq = iq;
      st[id].qgen = qgen;
      return msg;
    endfunction
  endclass

  // Generation rule of the isolation queues. Once assignments have used
  // another generation of a queue, an older generation is never assigned
  // again unless the queue has since gone round all four generations.
  // A draining tree's flows keep their generation while drains sent again
  // move the queue's markers on to newer ones, so an assignment refreshes
  // its generation's time only when no other generation has come since, or
  // when the queue has gone round.
  class cie_queue_gens;
    longint seen[QUEUES][4];
    longint assigned[QUEUES][4];

    function new();
      clear();
    endfunction

    function void clear();
      for (int q = 0; q < QUEUES; q++)
        for (int g = 0; g < 4; g++) begin
          seen[q][g] = -1;
          assigned[q][g] = -1;
        end
    endfunction

    function void marker(int q, int g, longint cyc);
      seen[q][g] = cyc;
    endfunction

    // No other generation of the queue seen since this one
    function bit latest(int q, int g);
      for (int o = 0; o < 4; o++)
        if (o != g && seen[q][o] > seen[q][g]) return 0;
      return 1;
    endfunction

    function string assignment(int q, int g, longint cyc);
      string msg;
      bit newer;
      bit wrapped;
      msg = "";
      newer = 0;
      wrapped = 0;
      if (seen[q][g] >= 0) begin
        wrapped = 1;
        for (int o = 0; o < 4; o++) begin
          if (o == g) continue;
          if (assigned[q][o] > seen[q][g]) newer = 1;
          if (seen[q][o] <= seen[q][g]) wrapped = 0;
        end
        if (newer && !wrapped) msg = $sformatf("queue %0d assigned with generation %0d after a newer generation", q, g);
      end
      if (seen[q][g] < 0 || wrapped || latest(q, g)) seen[q][g] = cyc;
      assigned[q][g] = cyc;
      return msg;
    endfunction
  endclass

  // End-to-end order: a flow's packets leave egress in the order that
  // they were accepted. Packets lost in a core reset leave gaps.
  class cie_order;
    int last_seq[int];
    int departed;

    function new();
      departed = 0;
    endfunction

    function string depart(int flow, int seq);
      string msg;
      msg = "";
      departed++;
      if (last_seq.exists(flow) && seq <= last_seq[flow])
        msg = $sformatf("flow %0d packet %0d left egress after its packet %0d", flow, seq, last_seq[flow]);
      if (!last_seq.exists(flow) || seq > last_seq[flow]) last_seq[flow] = seq;
      return msg;
    endfunction
  endclass

  // Scheduling rules of the traffic manager. An isolated packet may not
  // leave ahead of an older packet of its ingress port, egress port and
  // traffic class that is still in a normal queue. A packet that arrived
  // after a final marker of its ingress slice for its egress port, in a
  // normal queue or in any isolation queue, waits until that marker has
  // left its isolation queue. The barrier is the newest final marker
  // waiting when the packet arrived, and markers are numbered in order.
  function automatic bit tm_isolated_may_leave(longint stamp, bit older_normal, longint older_stamp);
    return !older_normal || older_stamp > stamp;
  endfunction

  function automatic bit tm_past_final(int barrier, bit final_waiting, int oldest_final);
    return !final_waiting || oldest_final > barrier;
  endfunction

  // A marker given back by egress
  typedef struct {
    int id;
    logic [15:0] value;
    int egress;
    longint cyc;
  } marker_return_t;

  // Accepted descriptors per microsecond
  function automatic real rate_mdps(longint count, longint cycles, real period_ns);
    if (cycles <= 0) return 0.0;
    return real'(count) * 1000.0 / (real'(cycles) * period_ns);
  endfunction

endpackage
