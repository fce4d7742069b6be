// Testbench flow table and bus jobs

package cie_bench_pkg;
  import cie_ref_pkg::*;

  typedef struct {
    logic [103:0] tuple;
    logic [7:0]   set;
    logic [39:0]  sig;
    int           port;
    int           lane;
    int           egress;
    int           tc;
    int           next_seq;
    bit           must_normal;
    longint       iso_after;
    int           iso_seen;
    int           k0;
    int           k1;
    longint       last_accept;
    longint       reported;
    int           reported_tree;
    longint       learned_run;
  } flow_t;

  typedef struct {
    logic [8:0]  addr;
    bit          write;
    logic [31:0] data;
    logic [1:0]  trans;
    logic [2:0]  size;
    logic [2:0]  burst;
  } ahb_req_t;

  // Flows by number, and by hash for the CIMs that name them
  class cie_flow_table;
    flow_t flows[$];
    int    by_hash[logic [47:0]][$];

    // A new 5-tuple, moved to another when its hash is taken
    function int add(logic [103:0] tuple, int port, int lane, int egress, int tc, int set);
      flow_t f;
      logic [47:0] h;
      int id;
      f.tuple = tuple;
      forever begin
        if (set >= 0) f.tuple = tuple_in_set(f.tuple, set[7:0]);
        h = flow_hash(f.tuple);
        if (!by_hash.exists(h)) break;
        f.tuple = {f.tuple[102:0], f.tuple[103]} ^ 104'h9E37_79B9;
      end
      f.set = h[7:0];
      f.sig = h[47:8];
      f.port = port;
      f.lane = lane;
      f.egress = egress;
      f.tc = tc;
      clear(f);
      id = flows.size();
      flows.push_back(f);
      by_hash[h].push_back(id);
      return id;
    endfunction

    // The same 5-tuple entering on another port or lane
    function int copy(int base, int port, int lane);
      flow_t f;
      int id;
      f = flows[base];
      f.port = port;
      f.lane = lane;
      clear(f);
      id = flows.size();
      flows.push_back(f);
      by_hash[{f.sig, f.set}].push_back(id);
      return id;
    endfunction

    function void clear(ref flow_t f);
      f.next_seq = 0;
      f.must_normal = 0;
      f.iso_after = -1;
      f.iso_seen = 0;
      f.k0 = 0;
      f.k1 = 0;
      f.last_accept = -1;
      f.reported = -1;
      f.reported_tree = -1;
      f.learned_run = -1;
    endfunction

    function int size();
      return flows.size();
    endfunction

    // Flows that a CIM's set and signature name
    function void named(logic [63:0] word, ref int ids[$]);
      logic [47:0] h;
      ids.delete();
      h = {word[39:0], word[47:40]};
      if (by_hash.exists(h)) ids = by_hash[h];
    endfunction

    function logic [127:0] descriptor(int id, logic [18:0] reserved);
      return desc_pack(flows[id].tuple, flows[id].egress, flows[id].tc, reserved);
    endfunction
  endclass

  // Random numbers of the bench, repeatable for a seed
  class cie_random;
    longint state;

    function new(int seed);
      state = 64'h0123_4567_89AB_CDEF ^ (longint'(seed) << 17) ^ longint'(seed);
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[31:0];
    endfunction

    function int below(int n);
      if (n <= 1) return 0;
      return int'(next() % n);
    endfunction
  endclass

  // Transfers waiting for the bus master, in order
  class cie_bus_jobs;
    ahb_req_t jobs[$];
    int       sizes[$];
    int       issued;

    function new();
      issued = 0;
    endfunction

    static function ahb_req_t req(logic [8:0] addr, bit write, logic [31:0] data = 0, logic [1:0] trans = 2'b10,
                                  logic [2:0] size = 3'd2, logic [2:0] burst = 3'd0);
      ahb_req_t r;
      r.addr = addr;
      r.write = write;
      r.data = data;
      r.trans = trans;
      r.size = size;
      r.burst = burst;
      return r;
    endfunction

    // Returns the ticket of the job
    function int post(logic [8:0] addr, bit write, logic [31:0] data);
      jobs.push_back(req(addr, write, data));
      sizes.push_back(1);
      issued++;
      return issued - 1;
    endfunction

    function int post_list(ahb_req_t rq[$]);
      foreach (rq[k]) jobs.push_back(rq[k]);
      sizes.push_back(rq.size());
      issued++;
      return issued - 1;
    endfunction

    // Every register of a configuration, written in one burst of singles
    function int post_config(cfg_t c);
      ahb_req_t rq[$];
      rq.push_back(req({1'b0, REG_CONTROL}, 1, cfg_reg_value(c, REG_CONTROL)));
      for (int e = 0; e < 4; e++) begin
        rq.push_back(req({1'b0, REG_ON_THR + 8'(4 * e)}, 1, cfg_reg_value(c, REG_ON_THR + 8'(4 * e))));
        rq.push_back(req({1'b0, REG_OFF_THR + 8'(4 * e)}, 1, cfg_reg_value(c, REG_OFF_THR + 8'(4 * e))));
      end
      rq.push_back(req({1'b0, REG_HOLD}, 1, cfg_reg_value(c, REG_HOLD)));
      rq.push_back(req({1'b0, REG_MARKER_TIMEOUT}, 1, cfg_reg_value(c, REG_MARKER_TIMEOUT)));
      rq.push_back(req({1'b0, REG_ROOT_TIMEOUT}, 1, cfg_reg_value(c, REG_ROOT_TIMEOUT)));
      rq.push_back(req({1'b0, REG_SCRUB_GAP}, 1, cfg_reg_value(c, REG_SCRUB_GAP)));
      return post_list(rq);
    endfunction

    function bit pending();
      return sizes.size() > 0;
    endfunction

    function void take(ref ahb_req_t rq[$]);
      int n;
      n = sizes.pop_front();
      rq.delete();
      for (int k = 0; k < n; k++) rq.push_back(jobs.pop_front());
    endfunction
  endclass

endpackage
