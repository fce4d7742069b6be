// Gumala-CIE top-level testbench

`timescale 1ns/1ps

module cie_tb;
  import cie_ref_pkg::*;
  import cie_bench_pkg::*;

  localparam int LANES = 8;
  localparam int PORTS = 4;
  localparam int LATENCY_BOUND = 32;
  localparam int REPORT_SLACK = 1000;
  // Root timeouts that fire on one tick are released one after another,
  // so the drain of the last of 16 comes up to RELEASE_CYCLES later
  localparam int RELEASE_CYCLES = 256;
  // Checks of many queues go out one after another, and each restarts the
  // marker timer of its queue up to CHECK_CYCLES after the marker returned
  localparam int CHECK_CYCLES = 200;

  // Clocks and resets
  real  period_core;
  real  period_fab;
  logic clk_core;
  logic clk_fab;
  logic rst_core_n;
  logic rst_fab_n;

  // Descriptor and queue-assignment ports
  logic [7:0]    desc_valid;
  wire  [7:0]    desc_ready;
  logic [127:0]  lane_data[LANES];
  wire  [1023:0] desc_data;
  wire  [7:0]    qa_valid;
  wire  [127:0]  qa_queue;

  // CIM ports
  wire  [3:0]   cim_tx_valid;
  logic [3:0]   cim_tx_ready;
  wire  [255:0] cim_tx_data;
  logic [3:0]   cim_rx_valid;
  wire  [3:0]   cim_rx_ready;
  logic [63:0]  cim_rx_word[PORTS];
  wire  [255:0] cim_rx_data;

  // Depth samples and returned markers
  wire  [3:0]   tm_dep_valid;
  wire  [127:0] tm_dep_data;
  wire  [3:0]   tm_drn_valid;
  wire  [63:0]  tm_drn_data;
  logic [3:0]   noise_dep_valid;
  logic [127:0] noise_dep_data;
  logic [3:0]   noise_drn_valid;
  logic [63:0]  noise_drn_data;
  wire  [3:0]   dep_valid;
  wire  [127:0] dep_data;
  wire  [3:0]   drn_valid;
  wire  [63:0]  drn_data;

  // AHB-Lite bus with two slaves
  logic [8:0]  m_addr;
  logic [1:0]  m_trans;
  logic        m_write;
  logic [2:0]  m_size;
  logic [2:0]  m_burst;
  logic [3:0]  m_prot;
  logic [31:0] m_wdata;
  int          data_phase_owner;
  wire         ahb_hsel;
  wire  [7:0]  ahb_haddr;
  wire  [1:0]  ahb_htrans;
  wire         ahb_hwrite;
  wire  [2:0]  ahb_hsize;
  wire  [2:0]  ahb_hburst;
  wire  [3:0]  ahb_hprot;
  wire  [31:0] ahb_hwdata;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire         mem_hreadyout;
  wire  [31:0] mem_hrdata;
  wire         mem_hresp;
  wire         bus_hready;
  wire  [31:0] bus_hrdata;
  wire         bus_hresp;

  // Test ports
  logic       scan_en;
  logic       test_mode;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  bit noise;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign desc_data[128*i +: 128] = lane_data[i];
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign cim_rx_data[64*p +: 64] = cim_rx_word[p];
  end

  assign dep_valid = noise ? noise_dep_valid : tm_dep_valid;
  assign dep_data = noise ? noise_dep_data : tm_dep_data;
  assign drn_valid = noise ? noise_drn_valid : tm_drn_valid;
  assign drn_data = noise ? noise_drn_data : tm_drn_data;

  assign ahb_hsel = !m_addr[8];
  assign ahb_haddr = m_addr[7:0];
  assign ahb_htrans = m_trans;
  assign ahb_hwrite = m_write;
  assign ahb_hsize = m_size;
  assign ahb_hburst = m_burst;
  assign ahb_hprot = m_prot;
  assign ahb_hwdata = m_wdata;
  assign bus_hready = (data_phase_owner == 1) ? ahb_hreadyout : (data_phase_owner == 2) ? mem_hreadyout : 1'b1;
  assign bus_hrdata = (data_phase_owner == 1) ? ahb_hrdata : mem_hrdata;
  assign bus_hresp = (data_phase_owner == 1) ? ahb_hresp : (data_phase_owner == 2) ? mem_hresp : 1'b0;
  assign ahb_hready = bus_hready;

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

  cie_tb_tm u_tm (
    .clk_core  (clk_core),
    .dep_valid (tm_dep_valid),
    .dep_data  (tm_dep_data),
    .drn_valid (tm_drn_valid),
    .drn_data  (tm_drn_data)
  );

  cie_tb_ahb_memory u_mem (
    .hclk      (clk_fab),
    .hsel      (m_addr[8]),
    .haddr     (m_addr[7:0]),
    .htrans    (m_trans),
    .hwrite    (m_write),
    .hwdata    (m_wdata),
    .hready    (bus_hready),
    .hreadyout (mem_hreadyout),
    .hrdata    (mem_hrdata),
    .hresp     (mem_hresp)
  );

  // ---------------------------------------------------------------------
  // Bench state

  typedef struct {
    int          flow;
    int          seq;
    longint      accepted;
    logic [127:0] data;
  } pend_t;

  typedef struct {
    logic [15:0] value;
    int          sender;
    longint      sent;
    longint      returned;
    int          epoch;
  } marker_t;

  typedef struct {
    int     mask;
    longint first;
    int     epoch;
  } group_t;

  string  test;
  int     seed;
  longint cyc;
  longint fcyc;
  int     errors;
  int     max_errors;
  bit     finished;
  cie_random rng;

  cie_flow_rules rules;
  cie_queue_gens qgens;
  cie_reg_model  regs;

  cie_flow_table ft;
  cie_bus_jobs   bus;

  // Lane drivers
  int     directed[LANES][$];
  bit     gen_on[LANES];
  int     gen_valid_pct[LANES];
  int     gen_new_pct[LANES];
  int     gen_pool[LANES][$];
  int     gen_pool_max;
  logic [3:0] gen_egress[LANES];
  int     cur_flow[LANES];
  int     cur_seq[LANES];
  bit     accepted_now[LANES];
  pend_t  lane_pend[LANES][$];
  logic [63:0] ready_history[LANES];

  // Lane order of each port
  longint pairs_together;
  longint lane_order_errors;

  // Latency
  int     lat_uncontended_max;
  int     lat_uncontended_count;
  int     lat_max;
  bit     slots_off;

  // Throughput
  bit     measuring;
  longint measure_start;
  longint measure_cycles;
  longint port_accepts[PORTS];

  // CIM drivers and monitors
  logic [63:0] cim_inject[PORTS][$];
  bit     rx_accepted[PORTS];
  int     mac_ready_pct[PORTS];
  bit     tx_was_waiting[PORTS];
  logic [63:0] tx_last_word[PORTS];
  longint cim_tx_count[PORTS];
  longint cim_tx_isolates;
  longint cim_tx_releases;
  int     tree_branch[128];
  bit     sid_ok[32];
  bit     cim_allowed;
  longint cim_off_since;
  bit     strict_cim;
  int     report_waits[$];
  longint learned_at[int];
  bit     root_injected[4096];
  longint root_taken_at[4096];
  int     probe_flow;
  int     probe_sid;
  int     probe_tree;

  // Core configuration that the bench believes the core holds
  cfg_t   core_cfg;
  int     thr_on_min[PORTS];
  int     thr_off_min[PORTS];
  int     hold_max;
  int     learn_slack;
  longint learn_on_last;
  longint learn_until[PORTS];
  longint congestion_since[PORTS];

  // Reset tracking
  int     core_epoch;
  bit     watch_core;
  bit     watch_fab;
  int     core_reset_edges;
  bit     core_live;
  longint core_release_cyc;
  bit     purge_phase;
  longint engine_ready_cyc;
  int     purge_count[QUEUES];
  int     purge_last[QUEUES];
  bit     purge_back[QUEUES];
  int     engine_ready_events;

  // Markers
  marker_t markers[int];
  int     marker_next;
  int     drain_back_epoch[PORTS][QUEUES][4];
  int     final_gen[PORTS][QUEUES];
  longint drain_sent_at[PORTS][QUEUES];
  int     drains_of[QUEUES];
  int     marker_gen[QUEUES];
  int     queued_gen[QUEUES][4];
  longint final_sent_at[PORTS][QUEUES];
  longint drain_back_at[PORTS][QUEUES];
  longint drain_seen[PORTS][PORTS];
  group_t groups[longint];
  longint group_keys[$];
  bit     expect_full_drain;
  int     group_limit;
  int     stale_expected;
  longint markers_sent;
  longint markers_back;
  longint finals_sent;

  // Directives of the tests
  int     steady[$];
  int     steady_gap;
  longint accepts_total;
  bit     tree_open[128];
  int     tree_allocs[128];
  int     drain_markers_sent;
  bit     hold_live[PORTS];
  longint hit_from[int];
  int     unreported_misses[int];
  longint normal_after[int];
  bit     ahb_waits_ok;
  longint ahb_dut_waits;

  // ---------------------------------------------------------------------
  // Reporting

  function automatic void note(string msg);
    $display("[%0d] %s", cyc, msg);
  endfunction

  function automatic void fail(string msg);
    if (finished) return;
    errors++;
    $display("ERROR: cycle %0d: %s", cyc, msg);
  endfunction

  // Random numbers of the bench, repeatable for a seed
  function automatic logic [31:0] rnd();
    return rng.next();
  endfunction

  function automatic int urand(int n);
    return rng.below(n);
  endfunction

  function automatic bit chance(int pct);
    return urand(100) < pct;
  endfunction

  function automatic logic [127:0] rnd128();
    return {rnd(), rnd(), rnd(), rnd()};
  endfunction

  // ---------------------------------------------------------------------
  // Flows

  function automatic int new_flow(int port, int lane, int egress, int tc, int set = -1);
    int id;
    id = ft.add({rnd(), rnd(), rnd(), rnd()}, port, lane, egress, tc, set);
    rules.clear_flow(id, cyc);
    return id;
  endfunction

  // A set that no flow of the bench uses yet. With a port, only that
  // port's flows accepted in the last window cycles count, since the
  // scrubber clears the entries of older trees.
  function automatic int unused_set(int port = -1, longint window = 0);
    bit used[256];
    int s;
    foreach (ft.flows[id])
      if (port < 0 || (ft.flows[id].port == port && ft.flows[id].last_accept >= 0 && ft.flows[id].last_accept >= cyc - window))
        used[ft.flows[id].set] = 1;
    s = urand(256);
    for (int k = 0; k < 256 && used[s]; k++) s = (s + 1) % 256;
    if (used[s]) fail("every set already holds a flow of the bench");
    return s;
  endfunction

  // The same 5-tuple entering on another port or lane
  function automatic int same_flow(int base, int port, int lane);
    int id;
    id = ft.copy(base, port, lane);
    rules.clear_flow(id, cyc);
    return id;
  endfunction

  function automatic void send(int id, int n = 1);
    for (int k = 0; k < n; k++) directed[2 * ft.flows[id].port + ft.flows[id].lane].push_back(id);
  endfunction

  function automatic logic [127:0] flow_desc(int id);
    return ft.descriptor(id, rnd());
  endfunction

  // Next flow of a lane's background traffic
  function automatic int pick_flow(int lane);
    int id;
    int e;
    if (gen_pool[lane].size() == 0 || chance(gen_new_pct[lane])) begin
      do e = urand(4); while (!gen_egress[lane][e]);
      id = new_flow(lane / 2, lane % 2, e, urand(8));
      gen_pool[lane].push_back(id);
      if (gen_pool[lane].size() > gen_pool_max) void'(gen_pool[lane].pop_front());
      return id;
    end
    return gen_pool[lane][urand(gen_pool[lane].size())];
  endfunction

  function automatic void traffic(int lane, bit on, int valid_pct = 100, int new_pct = 20, logic [3:0] egress = 4'hF);
    gen_on[lane] = on;
    gen_valid_pct[lane] = valid_pct;
    gen_new_pct[lane] = new_pct;
    gen_egress[lane] = egress;
    if (on) gen_pool[lane].delete();
  endfunction

  function automatic void traffic_all(bit on, int valid_pct = 100, int new_pct = 20, logic [3:0] egress = 4'hF);
    for (int i = 0; i < LANES; i++) traffic(i, on, valid_pct, new_pct, egress);
  endfunction

  // ---------------------------------------------------------------------
  // Learning window: a lane can learn only while its egress port may
  // have an active locally rooted tree and learning is enabled

  function automatic bit may_learn(int egress, longint accepted);
    if (accepted > learn_on_last + 16) return 0;
    if (congestion_since[egress] < 0 || accepted + 16 < congestion_since[egress]) return 0;
    return accepted <= learn_until[egress];
  endfunction

  function automatic void watch_depth();
    int d;
    if (!rst_core_n || core_release_cyc < 0 || cyc < core_release_cyc + 4) return;
    for (int e = 0; e < PORTS; e++) begin
      if (!dep_valid[e]) continue;
      d = int'(dep_data[32*e +: 20]);
      if (d >= thr_on_min[e] && congestion_since[e] < 0) congestion_since[e] = cyc;
      if (d >= thr_off_min[e] && congestion_since[e] >= 0) learn_until[e] = cyc + hold_max + learn_slack;
    end
    if (core_cfg.learn) learn_on_last = cyc;
  endfunction

  // The thresholds of a new snapshot, kept loose while it crosses
  function automatic void core_takes(cfg_t c);
    for (int e = 0; e < PORTS; e++) begin
      thr_on_min[e] = (int'(c.on_thr[e]) < int'(core_cfg.on_thr[e])) ? int'(c.on_thr[e]) : int'(core_cfg.on_thr[e]);
      thr_off_min[e] = (int'(c.off_thr[e]) < int'(core_cfg.off_thr[e])) ? int'(c.off_thr[e]) : int'(core_cfg.off_thr[e]);
      if (thr_off_min[e] > thr_on_min[e]) thr_off_min[e] = thr_on_min[e];
    end
    hold_max = (int'(c.hold) > int'(core_cfg.hold)) ? int'(c.hold) : int'(core_cfg.hold);
    if (c.learn) learn_on_last = cyc;
    core_cfg = c;
  endfunction

  function automatic void core_settled();
    for (int e = 0; e < PORTS; e++) begin
      thr_on_min[e] = int'(core_cfg.on_thr[e]);
      thr_off_min[e] = int'(core_cfg.off_thr[e]);
      if (thr_off_min[e] > thr_on_min[e]) thr_off_min[e] = thr_on_min[e];
    end
    hold_max = int'(core_cfg.hold);
  endfunction

  // ---------------------------------------------------------------------
  // Reset bookkeeping

  function automatic void core_reset_begin();
    core_epoch++;
    purge_phase = 1;
    for (int q = 0; q < QUEUES; q++) begin
      purge_count[q] = 0;
      purge_last[q] = -1;
      purge_back[q] = 0;
    end
    for (int s = 0; s < PORTS; s++)
      for (int q = 0; q < QUEUES; q++) final_gen[s][q] = -1;
    for (int q = 0; q < QUEUES; q++) begin
      marker_gen[q] = -1;
      for (int g = 0; g < 4; g++) queued_gen[q][g] = 0;
    end
    for (int e = 0; e < PORTS; e++) begin
      congestion_since[e] = -1;
      learn_until[e] = -1;
    end
    for (int t = 0; t < 128; t++) begin
      tree_branch[t] = 0;
      tree_open[t] = 0;
    end
    report_waits.delete();
  endfunction

  // First edge of a core reset: assignments sampled at it were made before
  // the reset, and everything after it is lost
  function automatic void core_reset_clear();
    for (int i = 0; i < LANES; i++) lane_pend[i].delete();
    rules.core_reset(cyc);
    qgens.clear();
    for (int id = 0; id < ft.flows.size(); id++) ft.flows[id].iso_after = -1;
    hit_from.delete();
    unreported_misses.delete();
  endfunction

  function automatic void check_purge_done();
    longint since;
    since = cyc - core_release_cyc;
    if (since < TABLE_CLEAR_CYCLES)
      fail($sformatf("desc_ready rose %0d cycles after rst_core_n, before the table clear of %0d cycles", since, TABLE_CLEAR_CYCLES));
    for (int q = 0; q < QUEUES; q++) begin
      if (purge_count[q] == 0)
        fail($sformatf("desc_ready rose before a purge marker was sent through queue %0d", q));
      else if (!purge_back[q])
        fail($sformatf("desc_ready rose while the purge marker of queue %0d had not returned", q));
    end
  endfunction

  // ---------------------------------------------------------------------
  // Queue assignments

  function automatic void take_assignment(int lane, logic [15:0] value);
    pend_t  pd;
    int     id;
    int     kind;
    int     port;
    int     q;
    int     g;
    int     latency;
    logic [15:0] expected;
    string  msg;
    bit     quiet;
    port = lane / 2;
    kind = qa_kind(value);
    if (lane_pend[lane].size() == 0) begin
      fail($sformatf("lane %0d assignment %h without an accepted descriptor", lane, value));
      return;
    end
    pd = lane_pend[lane].pop_front();
    id = pd.flow;
    expected = qa_expected(pd.data, value);
    if (value != expected)
      fail($sformatf("lane %0d flow %0d packet %0d: assignment %h, expected %h", lane, id, pd.seq, value, expected));

    // Latency, and the fixed latency without contention
    latency = int'(cyc - pd.accepted);
    if (latency > lat_max) lat_max = latency;
    if (latency > LATENCY_BOUND)
      fail($sformatf("lane %0d assignment %0d cycles after its descriptor", lane, latency));
    quiet = (latency + 4 < 64);
    for (int k = latency - 4; k <= latency + 4 && quiet; k++) if (k >= 0 && !ready_history[lane][k]) quiet = 0;
    if (latency < 4) quiet = 0;
    // Where no update slot can occur the latency is exact. Elsewhere a slot
    // may fall in the first cycles in the slice without lowering desc_ready
    // at the top, and can delay a descriptor by one cycle.
    if (quiet && pd.accepted > core_release_cyc + 8) begin
      lat_uncontended_count++;
      if (latency > lat_uncontended_max) lat_uncontended_max = latency;
      if (slots_off && latency != DESC_TO_QA_CYCLES)
        fail($sformatf("lane %0d descriptor without contention took %0d cycles, the specification gives %0d",
                       lane, latency, DESC_TO_QA_CYCLES));
      if (!slots_off && latency > DESC_TO_QA_LIMIT)
        fail($sformatf("lane %0d descriptor with desc_ready high around it took %0d cycles, limit %0d (desc_ready history %b)",
                       lane, latency, DESC_TO_QA_LIMIT, ready_history[lane][latency + 4 -: 12]));
    end

    if (id == trace_flow) note($sformatf("flow %0d packet %0d accepted in cycle %0d on lane %0d: %h", id, pd.seq, pd.accepted, lane, value));

    // Keep cycle and then lane order within the port. Lane 0 is taken
    // first in a cycle, so a descriptor still waiting on the other lane
    // from an earlier cycle, or on lane 0 from the same cycle, is behind.
    if (lane_pend[lane ^ 1].size() > 0) begin
      longint other;
      other = lane_pend[lane ^ 1][0].accepted;
      if (other < pd.accepted || (lane % 2 == 1 && other == pd.accepted)) begin
        lane_order_errors++;
        fail($sformatf("port %0d lane %0d assigned its descriptor of cycle %0d ahead of lane %0d's of cycle %0d",
                       port, lane % 2, pd.accepted, (lane ^ 1) % 2, other));
      end
    end

    // Queue-assignment rules
    q = qa_queue_index(value);
    g = qa_qgen(value);
    if (kind == KIND_ISOLATE && ft.flows[id].must_normal)
      fail($sformatf("flow %0d (port %0d to %0d) isolated, but nothing may isolate it", id, port, ft.flows[id].egress));
    if (kind == KIND_NORMAL && rules.last_kind(id) == 1 && hold_live[ft.flows[id].egress])
      fail($sformatf("flow %0d packet %0d went back to the normal queue while its tree must stay live", id, pd.seq));
    if (ft.flows[id].iso_after >= 0 && pd.accepted >= ft.flows[id].iso_after) begin
      if (kind != KIND_ISOLATE)
        fail($sformatf("flow %0d packet %0d (port %0d to %0d) not isolated", id, pd.seq, port, ft.flows[id].egress));
      else
        ft.flows[id].iso_seen++;
    end
    if (kind == KIND_ISOLATE && final_gen[port][q] == g)
      fail($sformatf("flow %0d isolated to queue %0d gen %0d after slice %0d sent its final marker", id, q, g, port));

    // A reported flow has a live entry, which nothing replaces before its
    // tree drains
    if (kind != KIND_ISOLATE && hit_from.exists(id) && pd.accepted > hit_from[id]
        && drain_seen[port][ft.flows[id].egress] < hit_from[id]) begin
      fail($sformatf("flow %0d packet %0d (port %0d lane %0d to %0d) missed, but its learn was reported in cycle %0d and its tree has not drained",
                     id, pd.seq, port, lane % 2, ft.flows[id].egress, hit_from[id]));
      hit_from.delete(id);
    end
    if (kind != KIND_ISOLATE) unreported_misses[id] = unreported_misses.exists(id) ? unreported_misses[id] + 1 : 1;
    if (normal_after.exists(id) && pd.accepted >= normal_after[id]) begin
      if (kind == KIND_ISOLATE)
        fail($sformatf("flow %0d packet %0d (port %0d to %0d) isolated after its tree was freed", id, pd.seq, port, ft.flows[id].egress));
      normal_after.delete(id);
    end
    msg = rules.observe(id, kind, qa_iq(value), g, pd.accepted, may_learn(ft.flows[id].egress, pd.accepted));
    if (msg != "") fail($sformatf("flow %0d packet %0d (port %0d lane %0d to %0d): %s", id, pd.seq, port, lane % 2, ft.flows[id].egress, msg));
    if (kind == KIND_ISOLATE) begin
      ft.flows[id].k1++;
      msg = qgens.assignment(q, g, cyc);
      if (msg != "") fail($sformatf("flow %0d: %s", id, msg));
      for (int s = 0; s < PORTS; s++) if (final_gen[s][q] >= 0 && final_gen[s][q] != g) final_gen[s][q] = -1;
      if (rules.st[id].by_learn && ft.flows[id].learned_run < rules.st[id].run_start) begin
        ft.flows[id].learned_run = rules.st[id].run_start;
        learned_at[id] = pd.accepted;
        if (strict_cim && core_cfg.cim) report_waits.push_back(id);
      end
    end else begin
      ft.flows[id].k0++;
    end
    u_tm.put_packet(ft.flows[id].egress, kind, ft.flows[id].tc, qa_iq(value), id, pd.seq, port, cyc);
  endfunction

  function automatic void take_marker(int port, logic [15:0] value);
    marker_t m;
    int id;
    int q;
    int g;
    int kind;
    longint key;
    kind = qa_kind(value);
    q = qa_queue_index(value);
    g = qa_qgen(value);
    if (trace_markers) note($sformatf("marker %h sent by slice %0d: kind %0d queue %0d gen %0d final %0d", value, port, kind, q, g, qa_final(value)));
    if (!marker_well_formed(value, port))
      fail($sformatf("malformed marker %h from slice %0d", value, port));
    m.value = value;
    m.sender = port;
    m.sent = cyc;
    m.returned = -1;
    // A marker taken while the reset pin is low was sent before the reset
    m.epoch = rst_core_n ? core_epoch : core_epoch - 1;
    id = marker_next;
    marker_next = marker_next + 1;
    markers[id] = m;
    markers_sent++;
    qgens.marker(q, g, cyc);

    // A queue never moves onto a generation that still has markers queued
    if (m.epoch == core_epoch) begin
      if (marker_gen[q] >= 0 && g != marker_gen[q] && queued_gen[q][g] > 0)
        fail($sformatf("marker %h: queue %0d moved from generation %0d to %0d while %0d markers of generation %0d are still queued",
                       value, q, marker_gen[q], g, queued_gen[q][g], g));
      marker_gen[q] = g;
      queued_gen[q][g]++;
    end
    if (kind == KIND_PURGE) begin
      if (!purge_phase) fail($sformatf("purge marker %h after the purge had completed", value));
      purge_count[q]++;
      purge_last[q] = id;
      purge_back[q] = 0;
    end else if (qa_final(value)) begin
      finals_sent++;
      if (drain_back_epoch[port][q][g] != m.epoch)
        fail($sformatf("final marker %h of slice %0d before its drain marker of that generation returned", value, port));
      if (m.epoch == core_epoch) final_gen[port][q] = g;
      final_sent_at[port][q] = cyc;
    end else begin
      drain_markers_sent++;
      drain_sent_at[port][q] = cyc;
      drain_seen[port][qa_egress(value)] = cyc;
      drains_of[q]++;
      key = longint'(m.epoch) * 64 + q * 4 + g;
      if (!groups.exists(key)) begin
        group_t gr;
        gr.mask = 0;
        gr.first = cyc;
        gr.epoch = m.epoch;
        groups[key] = gr;
        group_keys.push_back(key);
      end
      groups[key].mask |= (1 << port);
    end
    u_tm.put_marker(value, port, id, cyc);
  endfunction

  function automatic void marker_back(int id, int egress);
    marker_t m;
    int q;
    int g;
    if (!markers.exists(id)) return;
    m = markers[id];
    markers[id].returned = cyc;
    markers_back++;
    if (m.epoch == core_epoch) queued_gen[qa_queue_index(m.value)][qa_qgen(m.value)]--;
    if (trace_markers) note($sformatf("marker %h of slice %0d returned", m.value, m.sender));
    q = qa_queue_index(m.value);
    g = qa_qgen(m.value);
    if (qa_kind(m.value) == KIND_PURGE) begin
      if (m.epoch == core_epoch && purge_last[q] == id) purge_back[q] = 1;
    end else if (!qa_final(m.value)) begin
      if (m.epoch == core_epoch) drain_back_epoch[m.sender][q][g] = core_epoch;
      drain_back_at[m.sender][q] = cyc;
    end
    if (m.epoch != core_epoch && qa_kind(m.value) == KIND_DRAIN && rst_core_n && cyc > core_release_cyc + 4)
      stale_expected++;
  endfunction

  // ---------------------------------------------------------------------
  // CIM monitor

  function automatic void take_cim(int port, logic [63:0] word);
    int kind;
    logic [11:0] root;
    int tree;
    int sid;
    int ids[$];
    bit named;
    kind = cim_kind(word);
    root = cim_root(word);
    tree = int'(root[6:0]);
    sid = int'(root[11:7]);
    cim_tx_count[port]++;
    if (!cim_well_formed(word)) fail($sformatf("malformed CIM %h on port %0d", word, port));
    if (!cim_allowed && cyc > cim_off_since + 200) fail($sformatf("CIM %h sent on port %0d with CONTROL.cim clear", word, port));
    if (kind == CIM_ISOLATE) begin
      cim_tx_isolates++;
      if (!sid_ok[sid]) fail($sformatf("isolate CIM on port %0d with switch id %0d", port, sid));
      named = 0;
      ft.named(word, ids);
      begin
        foreach (ids[k]) begin
          int id;
          id = ids[k];
          if (ft.flows[id].port == port) begin
            named = 1;
            ft.flows[id].reported = cyc;
            ft.flows[id].reported_tree = tree;
            // Each report comes from one learn, and each learn from a miss.
            // Count every miss, since a report can still wait in the tree
            // manager when the flow misses again.
            if (!unreported_misses.exists(id)) unreported_misses[id] = 1;
            if (unreported_misses[id] == 0)
              fail($sformatf("isolate CIM %h on port %0d names flow %0d again, with no miss of the flow left to report", word, port, id));
            else
              unreported_misses[id]--;
            // A report can wait in the queues while its tree drains, so
            // only a report well clear of the last drain is taken
            if (drain_seen[port][ft.flows[id].egress] < rules.st[id].run_start
                && drain_seen[port][ft.flows[id].egress] < cyc - REPORT_SLACK) hit_from[id] = cyc;
            if (id == probe_flow) begin
              probe_sid = sid;
              probe_tree = tree;
            end
          end
        end
      end
      if (!named) fail($sformatf("isolate CIM on port %0d names set %h sig %h, which no flow of that ingress port has", port, word[47:40], word[39:0]));
      tree_branch[tree] |= (1 << port);
      if (!tree_open[tree]) begin
        tree_open[tree] = 1;
        tree_allocs[tree]++;
      end
    end else if (kind == CIM_RELEASE) begin
      cim_tx_releases++;
      if (sid_ok[sid] && !root_injected[root]) begin
        if (strict_cim && !tree_branch[tree][port])
          fail($sformatf("release CIM of tree %0d on port %0d, which never reported a flow of it", tree, port));
        tree_branch[tree] &= ~(1 << port);
        tree_open[tree] = 0;
      end else if (!root_injected[root]) begin
        fail($sformatf("release CIM on port %0d with root %h, neither this switch's nor a downstream root", port, root));
      end
    end
  endfunction

  function automatic void take_injected_cim(int port, logic [63:0] word);
    int ids[$];
    if (cim_kind(word) != CIM_ISOLATE) return;
    root_taken_at[cim_root(word)] = cyc;
    ft.named(word, ids);
    foreach (ids[k]) begin
      int id;
      id = ids[k];
      if (ft.flows[id].egress == port) rules.install(id, cyc);
    end
  endfunction

  // ---------------------------------------------------------------------
  // Core-side monitors and drivers, all on one edge

  function automatic void core_monitors();
    logic [15:0] value;
    bit pin_low;
    pin_low = !rst_core_n;

    // Readies stay low from the cycle in which the reset pin falls
    if (pin_low) begin
      if (desc_ready != 0) fail($sformatf("desc_ready %b while rst_core_n is low", desc_ready));
      if (cim_rx_ready != 0) fail($sformatf("cim_rx_ready %b while rst_core_n is low", cim_rx_ready));
    end
    if (pin_low && core_reset_edges >= 2) begin
      if (qa_valid != 0) fail($sformatf("qa_valid %b during the core reset", qa_valid));
      if (cim_tx_valid != 0) fail($sformatf("cim_tx_valid %b during the core reset", cim_tx_valid));
    end

    for (int i = 0; i < LANES; i++) ready_history[i] = {ready_history[i][62:0], desc_ready[i]};

    // Both lanes of a port share one ready
    for (int p = 0; p < PORTS; p++)
      if (desc_ready[2 * p] != desc_ready[2 * p + 1])
        fail($sformatf("desc_ready of port %0d reads %b, its two lanes differ", p, desc_ready[2 * p +: 2]));

    // End of the purge
    if (purge_phase && rst_core_n && desc_ready != 0) begin
      check_purge_done();
      purge_phase = 0;
      engine_ready_cyc = cyc;
      engine_ready_events++;
      core_live = 1;
    end

    // Accepted descriptors
    for (int p = 0; p < PORTS; p++) if (accepted_now[2 * p] && accepted_now[2 * p + 1]) pairs_together++;
    for (int i = 0; i < LANES; i++) begin
      if (accepted_now[i]) begin
        pend_t pd;
        pd.flow = cur_flow[i];
        pd.seq = cur_seq[i];
        pd.accepted = cyc;
        pd.data = lane_data[i];
        lane_pend[i].push_back(pd);
        ft.flows[cur_flow[i]].last_accept = cyc;
        accepts_total++;
        if (measuring) port_accepts[i / 2]++;
      end
    end

    // Queue assignments, lane 0 ahead of lane 1. At the first edge of a
    // reset they still come from before it, unless the core never ran.
    if (!(pin_low && (core_reset_edges >= 2 || !core_live))) begin
      for (int i = 0; i < LANES; i++) begin
        if (!qa_valid[i]) continue;
        value = qa_queue[16*i +: 16];
        if (qa_kind(value) >= KIND_DRAIN) begin
          if (i % 2 == 0) fail($sformatf("marker %h on lane 0 of port %0d", value, i / 2));
          else take_marker(i / 2, value);
        end else begin
          take_assignment(i, value);
        end
      end
    end

    // CIM transfers to the MACs
    for (int s = 0; s < PORTS; s++) begin
      if (tx_was_waiting[s] && !pin_low && core_reset_edges == 0) begin
        if (!cim_tx_valid[s]) fail($sformatf("cim_tx_valid of port %0d fell before the transfer", s));
        else if (cim_tx_data[64*s +: 64] != tx_last_word[s]) fail($sformatf("cim_tx_data of port %0d changed before the transfer", s));
      end
      if (cim_tx_valid[s] && cim_tx_ready[s] && !(pin_low && (core_reset_edges >= 2 || !core_live))) take_cim(s, cim_tx_data[64*s +: 64]);
      tx_was_waiting[s] = cim_tx_valid[s] && !cim_tx_ready[s];
      tx_last_word[s] = cim_tx_data[64*s +: 64];
    end

    // CIMs taken from the MACs
    for (int s = 0; s < PORTS; s++) begin
      if (rx_accepted[s]) take_injected_cim(s, cim_rx_word[s]);
    end
  endfunction

  function automatic void core_drivers();
    for (int i = 0; i < LANES; i++) begin
      if (noise) begin
        desc_valid[i] <= rnd() & 1;
        lane_data[i] <= rnd128();
        continue;
      end
      if (desc_valid[i] && !accepted_now[i]) continue;
      if (directed[i].size() > 0) begin
        int id;
        id = directed[i].pop_front();
        cur_flow[i] = id;
        cur_seq[i] = ft.flows[id].next_seq;
        ft.flows[id].next_seq = ft.flows[id].next_seq + 1;
        desc_valid[i] <= 1;
        lane_data[i] <= flow_desc(id);
      end else if (gen_on[i] && chance(gen_valid_pct[i])) begin
        int id;
        id = pick_flow(i);
        cur_flow[i] = id;
        cur_seq[i] = ft.flows[id].next_seq;
        ft.flows[id].next_seq = ft.flows[id].next_seq + 1;
        desc_valid[i] <= 1;
        lane_data[i] <= flow_desc(id);
      end else begin
        desc_valid[i] <= 0;
        lane_data[i] <= rnd128();
      end
    end

    for (int s = 0; s < PORTS; s++) begin
      if (noise) begin
        cim_rx_valid[s] <= rnd() & 1;
        cim_rx_word[s] <= {rnd(), rnd()};
        cim_tx_ready[s] <= rnd() & 1;
        continue;
      end
      if (!cim_rx_valid[s] || rx_accepted[s]) begin
        if (cim_inject[s].size() > 0) begin
          cim_rx_valid[s] <= 1;
          cim_rx_word[s] <= cim_inject[s].pop_front();
        end else begin
          cim_rx_valid[s] <= 0;
          cim_rx_word[s] <= {rnd(), rnd()};
        end
      end
      cim_tx_ready[s] <= chance(mac_ready_pct[s]);
    end

    if (noise) begin
      noise_dep_valid <= rnd();
      noise_dep_data <= rnd128();
      noise_drn_valid <= rnd();
      noise_drn_data <= {rnd(), rnd()};
    end
  endfunction

  function automatic void core_periodic();
    if (cyc % 32 != 0) return;

    // Every slice answers every drain with a marker
    for (int k = group_keys.size() - 1; k >= 0; k--) begin
      longint key;
      key = group_keys[k];
      if (groups[key].mask == 15) begin
        group_keys.delete(k);
      end else if (cyc - groups[key].first > group_limit) begin
        if (expect_full_drain && groups[key].epoch == core_epoch)
          fail($sformatf("drain of queue %0d gen %0d: markers only from slices %b", (key % 64) / 4, key % 4, groups[key].mask[3:0]));
        group_keys.delete(k);
      end
    end

    // Every learned flow is reported in an isolate CIM on its ingress port
    for (int k = report_waits.size() - 1; k >= 0; k--) begin
      int id;
      id = report_waits[k];
      if (ft.flows[id].reported >= ft.flows[id].learned_run - 64) begin
        report_waits.delete(k);
      end else if (cyc > learned_at[id] + 600) begin
        fail($sformatf("flow %0d (port %0d to %0d) was learned but no isolate CIM named it on port %0d",
                       id, ft.flows[id].port, ft.flows[id].egress, ft.flows[id].port));
        report_waits.delete(k);
      end
    end
  endfunction

  always @(posedge clk_core) begin
    cyc = cyc + 1;
    if (!rst_core_n) core_reset_edges++;
    else core_reset_edges = 0;
    for (int i = 0; i < LANES; i++) accepted_now[i] = desc_valid[i] && desc_ready[i] && !noise;
    for (int s = 0; s < PORTS; s++) rx_accepted[s] = cim_rx_valid[s] && cim_rx_ready[s] && !noise;
    if (watch_core) begin
      watch_depth();
      core_monitors();
      if (core_reset_edges == 1) core_reset_clear();
    end
    u_tm.step(cyc);
    while (u_tm.returned.size() > 0) begin
      marker_return_t r;
      r = u_tm.returned.pop_front();
      if (watch_core) marker_back(r.id, r.egress);
    end
    while (u_tm.errors.size() > 0) fail(u_tm.errors.pop_front());
    if (watch_core) core_periodic();
    core_drivers();
  end

  // ---------------------------------------------------------------------
  // Fabric side: bus, slave checks and the AHB master

  bit trace_ahb;
  bit trace_markers;
  int trace_flow;

  always @(posedge clk_fab) begin
    fcyc = fcyc + 1;
    if (trace_ahb && watch_fab)
      $display("ahb %0d: rst %b addr %h trans %b write %b wdata %h | owner %0d hready %b readyout %b rdata %h",
               fcyc, rst_fab_n, m_addr, m_trans, m_write, m_wdata, data_phase_owner, bus_hready, ahb_hreadyout, ahb_hrdata);
    if (bus_hready) data_phase_owner <= m_trans[1] ? (m_addr[8] ? 2 : 1) : 0;
    if (watch_fab) begin
      if (!rst_fab_n && ahb_hreadyout) fail("ahb_hreadyout high while rst_fab_n is low");
      if (data_phase_owner == 1 && ahb_hresp) fail("ahb_hresp is not OKAY");
    end
    if (noise) begin
      m_addr <= rnd();
      m_trans <= rnd();
      m_write <= rnd();
      m_size <= rnd();
      m_burst <= rnd();
      m_prot <= rnd();
      m_wdata <= rnd();
    end
  end

  // One bus master serves every caller, in order
  logic [31:0] ahb_reads[int][$];
  int          ahb_done;

  task automatic ahb_run(input ahb_req_t rq[$], output logic [31:0] rd[$]);
    int ticket;
    ticket = bus.post_list(rq);
    wait (ahb_done > ticket);
    rd = ahb_reads[ticket];
    ahb_reads.delete(ticket);
  endtask

  // The master runs on the clock edge, like the other drivers
  ahb_req_t    ahb_rq[$];
  logic [31:0] ahb_rd[$];
  bit          ahb_active;
  int          ahb_next;
  int          ahb_aph;
  int          ahb_dph;
  int          ahb_guard;
  int          ahb_waits;

  function automatic void ahb_finish();
    ahb_dut_waits += ahb_waits;
    if (ahb_waits > 0 && !ahb_waits_ok) fail($sformatf("AHB slave inserted %0d wait states", ahb_waits));
    ahb_reads[ahb_done] = ahb_rd;
    ahb_done = ahb_done + 1;
    ahb_active = 0;
  endfunction

  always @(posedge clk_fab) begin
    if (!ahb_active && !noise && bus.pending()) begin
      bus.take(ahb_rq);
      ahb_rd.delete();
      ahb_next = 0;
      ahb_aph = -1;
      ahb_dph = -1;
      ahb_guard = 0;
      ahb_waits = 0;
      ahb_active = 1;
    end
    if (ahb_active) begin
      if (bus_hready) begin
        if (ahb_dph >= 0) begin
          if (!ahb_rq[ahb_dph].write) ahb_rd.push_back(bus_hrdata);
          if (bus_hresp) fail($sformatf("AHB ERROR response at %h", ahb_rq[ahb_dph].addr));
          ahb_dph = -1;
        end
        if (ahb_aph >= 0) begin
          ahb_dph = ahb_aph;
          ahb_aph = -1;
          m_wdata <= ahb_rq[ahb_dph].write ? ahb_rq[ahb_dph].data : rnd();
        end
        if (ahb_next < ahb_rq.size()) begin
          m_addr <= ahb_rq[ahb_next].addr;
          m_trans <= ahb_rq[ahb_next].trans;
          m_write <= ahb_rq[ahb_next].write;
          m_size <= ahb_rq[ahb_next].size;
          m_burst <= ahb_rq[ahb_next].burst;
          m_prot <= 4'h3;
          ahb_aph = ahb_next;
          ahb_next++;
        end else begin
          m_trans <= 2'b00;
          m_addr <= {1'b1, 8'(rnd()) & 8'hFC};
          if (ahb_dph < 0) ahb_finish();
        end
      end else if (ahb_dph >= 0 && !ahb_rq[ahb_dph].addr[8]) begin
        ahb_waits++;
      end
      ahb_guard++;
      if (ahb_active && ahb_guard > 4000) begin
        fail("AHB transfer never completed");
        m_trans <= 2'b00;
        ahb_finish();
      end
    end
  end

  task automatic reg_write(logic [7:0] addr, logic [31:0] data);
    int ticket;
    ticket = bus.post({1'b0, addr}, 1, data);
    wait (ahb_done > ticket);
    ahb_reads.delete(ticket);
    regs.write(addr, data);
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
    int ticket;
    ticket = bus.post({1'b0, addr}, 0, 0);
    wait (ahb_done > ticket);
    data = (ahb_reads[ticket].size() > 0) ? ahb_reads[ticket][0] : 32'hDEAD_BEEF;
    ahb_reads.delete(ticket);
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] expected, string what);
    logic [31:0] v;
    reg_read(addr, v);
    if (v !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, v, expected));
  endtask

  task automatic read_status(output logic [31:0] s);
    reg_read(REG_STATUS, s);
  endtask

  // ---------------------------------------------------------------------
  // Test helpers

  task automatic core_wait(int n);
    repeat (n) @(negedge clk_core);
  endtask

  task automatic fab_wait(int n);
    repeat (n) @(negedge clk_fab);
  endtask

  task automatic core_reset_assert();
    @(negedge clk_core);
    rst_core_n = 0;
    core_reset_begin();
    #0.01;
    if (watch_core && desc_ready != 0) fail($sformatf("desc_ready %b still high in the cycle rst_core_n fell", desc_ready));
    if (watch_core && cim_rx_ready != 0) fail($sformatf("cim_rx_ready %b still high in the cycle rst_core_n fell", cim_rx_ready));
  endtask

  task automatic core_reset_release();
    rst_core_n = 1;
    core_release_cyc = cyc;
  endtask

  // Core reset of exactly n cycles, from a falling edge to a falling edge
  task automatic core_reset_pulse(int n);
    core_reset_assert();
    repeat (n) @(negedge clk_core);
    core_reset_release();
  endtask

  task automatic fab_reset_assert();
    @(negedge clk_fab);
    rst_fab_n = 0;
    regs.fabric_reset();
    #0.01;
    if (watch_fab && ahb_hreadyout) fail("ahb_hreadyout still high in the cycle rst_fab_n fell");
  endtask

  task automatic fab_reset_pulse(int n);
    fab_reset_assert();
    repeat (n) @(negedge clk_fab);
    rst_fab_n = 1;
  endtask

  task automatic wait_engine_ready(int limit = 6000);
    for (int k = 0; k < limit && purge_phase; k++) @(negedge clk_core);
    if (purge_phase) begin
      logic [31:0] st;
      logic [31:0] busy;
      read_status(st);
      reg_read(REG_COMMIT, busy);
      fail($sformatf("desc_ready never rose after the core reset (STATUS %h, COMMIT %h); traffic manager:%s", st, busy, u_tm.describe()));
    end
    else note($sformatf("engine ready %0d cycles after rst_core_n rose", engine_ready_cyc - core_release_cyc));
  endtask

  function automatic cfg_t base_cfg();
    cfg_t c;
    c = cfg_reset();
    c.switch_id = 5'h0B;
    for (int e = 0; e < PORTS; e++) begin
      c.on_thr[e] = 20'd4096;
      c.off_thr[e] = 20'd2048;
    end
    c.hold = 16'd64;
    return c;
  endfunction

  task automatic write_cfg(cfg_t c);
    int ticket;
    ticket = bus.post_config(c);
    wait (ahb_done > ticket);
    ahb_reads.delete(ticket);
    regs.regs = c;
  endtask

  task automatic wait_commit_done(int limit = 400);
    logic [31:0] v;
    int k;
    for (k = 0; k < limit; k++) begin
      reg_read(REG_COMMIT, v);
      if (v[31:1] != 0) fail($sformatf("COMMIT reads %h, only bit 0 is defined", v));
      if (!v[0]) break;
    end
    if (k == limit) fail("COMMIT stays busy");
  endtask

  // Write a configuration, commit it and let the core take it
  task automatic commit_cfg(cfg_t c);
    int old_sid;
    write_cfg(c);
    reg_write(REG_COMMIT, 32'h1);
    old_sid = core_cfg.switch_id;
    core_takes(c);
    set_switch_ids(c.switch_id, old_sid, 1);
    wait_commit_done();
    core_wait(40);
    core_settled();
    set_switch_ids(c.switch_id, c.switch_id, 0);
    cim_allowed = c.cim;
    if (!c.cim) cim_off_since = cyc;
  endtask

  function automatic void set_switch_ids(int a, int b, bit both);
    for (int k = 0; k < 32; k++) sid_ok[k] = 0;
    sid_ok[a] = 1;
    if (both) sid_ok[b] = 1;
  endfunction

  // Resets at the start of every run
  task automatic bring_up();
    note("reset");
    rst_core_n = 0;
    rst_fab_n = 0;
    core_reset_begin();
    watch_core = 1;
    watch_fab = 1;
    repeat (12) @(negedge clk_fab);
    rst_fab_n = 1;
    @(negedge clk_core);
    core_reset_release();
    wait_engine_ready();
  endtask

  task automatic wait_quiet(int limit = 20000);
    int k;
    for (k = 0; k < limit; k++) begin
      bit busy;
      busy = 0;
      for (int i = 0; i < LANES; i++) if (directed[i].size() > 0 || lane_pend[i].size() > 0 || desc_valid[i]) busy = 1;
      if (!busy) break;
      @(negedge clk_core);
    end
    if (k == limit) fail("descriptors still waiting for their assignments");
  endtask

  task automatic wait_tm_empty(int limit = 20000);
    int k;
    for (k = 0; k < limit && u_tm.items() > 0; k++) @(negedge clk_core);
    if (k == limit) fail($sformatf("%0d items stay in the traffic manager:%s", u_tm.items(), u_tm.describe()));
  endtask

  // Poll STATUS until every queue is free and no tree is live
  task automatic wait_trees_free(int limit_cycles, string what);
    logic [31:0] s;
    longint start;
    start = cyc;
    forever begin
      read_status(s);
      if (status_free_queues(s) == QUEUES && status_live_trees(s) == 0) break;
      if (cyc - start > limit_cycles) begin
        fail($sformatf("%s: STATUS %h, queues and trees not free after %0d cycles", what, s, limit_cycles));
        break;
      end
      core_wait(16);
    end
    note($sformatf("%s: all trees free after %0d cycles", what, cyc - start));
  endtask

  task automatic wait_live_trees(int n, int limit_cycles, string what);
    logic [31:0] s;
    longint start;
    start = cyc;
    forever begin
      read_status(s);
      if (status_live_trees(s) == n) break;
      if (cyc - start > limit_cycles) begin
        fail($sformatf("%s: STATUS %h, expected %0d live trees", what, s, n));
        break;
      end
      core_wait(8);
    end
  endtask

  function automatic void congest(int e, int mode, int target = 0);
    u_tm.nq_mode[e] = mode;
    u_tm.nq_target[e] = target;
  endfunction

  function automatic void pause_iq(int e, logic [3:0] mask);
    for (int i = 0; i < 4; i++) u_tm.iq_paused[e][i] = mask[i];
  endfunction

  function automatic void free_all();
    for (int e = 0; e < PORTS; e++) begin
      congest(e, u_tm.MODE_FREE);
      pause_iq(e, 4'h0);
      u_tm.rate[e] = 2;
    end
  endfunction

  // Fill the normal queues of a port past ON_THR with new flows
  task automatic fill_port(int e, int packets);
    for (int k = 0; k < packets; k++) begin
      int id;
      id = new_flow(k % 4, 1, e, urand(8));
      send(id);
    end
  endtask

  function automatic void require_isolated(int id, int settle);
    ft.flows[id].iso_after = cyc + settle;
    ft.flows[id].iso_seen = 0;
  endfunction

  function automatic void end_isolated(int id, string what);
    if (ft.flows[id].iso_after >= 0 && ft.flows[id].iso_seen == 0)
      fail($sformatf("%s: flow %0d sent no packet while it had to be isolated", what, id));
    ft.flows[id].iso_after = -1;
  endfunction

  function automatic int count_isolated(int egress);
    int n;
    n = 0;
    foreach (ft.flows[id]) if (ft.flows[id].egress == egress && rules.last_kind(id) == 1) n++;
    return n;
  endfunction

  // Wait until a flow's last assignment has the given kind
  task automatic wait_kind(int id, int kind, int limit, string what, int pace = 4);
    int k;
    for (k = 0; k < limit; k += pace) begin
      send(id);
      core_wait(pace);
      if (rules.last_kind(id) == kind) break;
    end
    if (rules.last_kind(id) != kind)
      fail($sformatf("%s: flow %0d still gets kind %0d, expected %0d", what, id, rules.last_kind(id), kind));
  endtask

  // Learn a new flow on a congested port and read the switch id of its
  // report. Reports and CIMs may be dropped when their queues are full, so
  // new background flows stop meanwhile and up to three flows are tried.
  task automatic probe_switch_id(int e, int s, output int sid, output int tree);
    int id;
    int saved[LANES];
    int mode;
    int target;
    for (int i = 0; i < LANES; i++) begin
      saved[i] = gen_new_pct[i];
      gen_new_pct[i] = 0;
    end
    mode = u_tm.nq_mode[e];
    target = u_tm.nq_target[e];
    congest(e, u_tm.MODE_PAUSE);
    if (u_tm.depth_bytes(e) < thr_on_min[e] + 1024) fill_port(e, 24);
    core_wait(100);
    probe_sid = -1;
    probe_tree = -1;
    for (int attempt = 0; attempt < 3 && probe_sid < 0; attempt++) begin
      id = new_flow(s, 0, e, urand(8));
      probe_flow = id;
      for (int k = 0; k < 150 && probe_sid < 0 && rules.last_kind(id) != 1; k++) begin
        send(id);
        core_wait(4);
      end
      for (int k = 0; k < 100 && probe_sid < 0; k++) core_wait(4);
    end
    sid = probe_sid;
    tree = probe_tree;
    if (sid < 0)
      fail($sformatf("no isolate CIM for flow %0d on port %0d from slice %0d (isolated packets %0d, normal %0d, depth %0d bytes, congested since cycle %0d)",
                     id, e, s, ft.flows[id].k1, ft.flows[id].k0, u_tm.depth_bytes(e), congestion_since[e]));
    probe_flow = -1;
    for (int i = 0; i < LANES; i++) gen_new_pct[i] = saved[i];
    congest(e, mode, target);
  endtask

  function automatic logic [63:0] isolate_cim(logic [11:0] root, int id);
    root_injected[root] = 1;
    return cim_pack(CIM_ISOLATE, root, ft.flows[id].set, ft.flows[id].sig);
  endfunction

  function automatic logic [63:0] release_cim(logic [11:0] root);
    root_injected[root] = 1;
    return cim_pack(CIM_RELEASE, root, 8'd0, 40'd0);
  endfunction

  task automatic read_counter(logic [7:0] addr, output int value);
    logic [31:0] v;
    reg_read(addr, v);
    value = int'(v[15:0]);
  endtask

  // ---------------------------------------------------------------------
  // End of a run

  task automatic drain_all(string what);
    note($sformatf("drain: %s", what));
    traffic_all(0);
    free_all();
    for (int e = 0; e < PORTS; e++) hold_live[e] = 0;
    wait_quiet();
    for (int s = 0; s < PORTS; s++) begin
      int k;
      for (k = 0; k < 4000 && cim_inject[s].size() > 0; k++) @(negedge clk_core);
    end
    for (int k = 0; k < 8; k++) begin
      wait_tm_empty();
      core_wait(200);
      if (u_tm.items() == 0) break;
    end
  endtask

  task automatic finish_run();
    core_periodic();
    if (u_tm.items() > 0) fail($sformatf("%0d items left in the traffic manager: %s", u_tm.items(), u_tm.describe()));
    note($sformatf("summary: %0d flows, %0d packets left egress in order, %0d markers sent, %0d returned, %0d CIMs sent, largest latency %0d",
                   ft.flows.size(), u_tm.departed_packets, markers_sent, markers_back,
                   cim_tx_count[0] + cim_tx_count[1] + cim_tx_count[2] + cim_tx_count[3], lat_max));
    note($sformatf("summary: %0d flows moved by an install between isolation queues, %0d isolated packets held behind a final marker",
                   rules.moves, u_tm.held_isolated));
    finished = 1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Flows that keep sending at a steady pace
  always @(negedge clk_core) begin
    if (steady_gap > 0 && (cyc % steady_gap) == 0)
      foreach (steady[k]) send(steady[k]);
  end

  always @(negedge clk_core) begin
    if (errors >= max_errors && !finished) begin
      finished = 1;
      $display("BENCH FAIL (stopped after %0d errors)", errors);
      $finish;
    end
  end

  // ---------------------------------------------------------------------
  // Run 1: sustained workload at the largest update load

  task automatic test_workload();
    cfg_t c;
    int cycles;
    int phase[PORTS];
    int last_phase[PORTS];
    int episode[PORTS];
    longint t0;
    real worst;
    int worst_port;
    logic [31:0] s;
    int drops;
    int drops_seen;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 38000;
    bring_up();
    c = base_cfg();
    commit_cfg(c);
    note("workload: every lane offered a descriptor in every cycle, 25% new flows, congestion on every port");
    for (int p = 0; p < PORTS; p++) begin
      mac_ready_pct[p] = 90;
      last_phase[p] = -1;
      episode[p] = 0;
    end
    traffic_all(1, 100, 25);
    core_wait(200);
    drops_seen = 0;
    t0 = cyc;
    measuring = 1;
    for (int p = 0; p < PORTS; p++) port_accepts[p] = 0;

    // Each port is congested for 2000 of every 3000 cycles, and carries a
    // downstream tree installed by CIMs while it is not
    while (cyc < t0 + cycles) begin
      for (int e = 0; e < PORTS; e++) begin
        phase[e] = int'((cyc - t0 + 750 * e) % 3000);
        if (last_phase[e] < 0 || phase[e] < last_phase[e]) congest(e, u_tm.MODE_HOLD, 6144);
        if (last_phase[e] >= 0 && last_phase[e] < 2000 && phase[e] >= 2000) congest(e, u_tm.MODE_FREE);
        if (last_phase[e] >= 0 && last_phase[e] < 2100 && phase[e] >= 2100) begin
          logic [11:0] root;
          root = {5'h1C, 7'(e * 32 + episode[e] % 32)};
          for (int k = 0; k < 3; k++) begin
            int lane;
            lane = urand(LANES);
            foreach (gen_pool[lane][j]) begin
              if (ft.flows[gen_pool[lane][j]].egress == e) begin
                cim_inject[e].push_back(isolate_cim(root, gen_pool[lane][j]));
                break;
              end
            end
          end
        end
        if (last_phase[e] >= 0 && last_phase[e] < 2700 && phase[e] >= 2700) begin
          cim_inject[e].push_back(release_cim({5'h1C, 7'(e * 32 + episode[e] % 32)}));
          episode[e]++;
        end
        last_phase[e] = phase[e];
      end
      if ((cyc - t0) % 3000 < 10) begin
        note($sformatf("workload: %0d descriptors accepted, %0d flows", accepts_total, ft.flows.size()));
        read_counter(REG_LEARN_DROPS, drops);
        if (drops < drops_seen) fail($sformatf("LEARN_DROPS fell from %0d to %0d, it must saturate", drops_seen, drops));
        drops_seen = drops;
      end
      core_wait(10);
    end
    measuring = 0;
    measure_cycles = cyc - t0;

    // Throughput of the worst port
    worst = 1.0e9;
    worst_port = 0;
    for (int p = 0; p < PORTS; p++) begin
      real r;
      r = rate_mdps(port_accepts[p], measure_cycles, period_core);
      note($sformatf("port %0d: %0d descriptors in %0d cycles, %.1f M/s", p, port_accepts[p], measure_cycles, r));
      if (r < worst) begin
        worst = r;
        worst_port = p;
      end
    end
    $display("FIGURE port_mdps %.1f", worst);
    if (worst < 1190.0) fail($sformatf("port %0d accepts %.1f M descriptors/s, below the 1190 M/s that 800G needs", worst_port, worst));

    drain_all("workload");
    read_status(s);
    note($sformatf("STATUS %h, largest command to acknowledgment %0d cycles", s, status_cmd_ack_max(s)));
    if (status_cmd_ack_max(s) > CMD_TO_ACK_LIMIT)
      fail($sformatf("STATUS.cmd_ack_max %0d under load, limit %0d", status_cmd_ack_max(s), CMD_TO_ACK_LIMIT));
    read_counter(REG_LEARN_DROPS, drops);
    if (drops < drops_seen) fail($sformatf("LEARN_DROPS fell from %0d to %0d, it must saturate", drops_seen, drops));
    note($sformatf("learn drops %0d%s, uncontended descriptors %0d, largest latency %0d", drops,
                   drops == 16'hFFFF ? " (saturated)" : "", lat_uncontended_count, lat_max));
  endtask

  // ---------------------------------------------------------------------
  // Run 2: latency, registers and command round trip

  // Counters follow the core, so they read zero only before any traffic
  task automatic check_reset_registers(string what, bit counters = 1);
    for (int a = 0; a < 256; a += 4) begin
      logic [7:0] addr;
      addr = 8'(a);
      if (addr == REG_STATUS) continue;
      if (!counters && reg_volatile(addr) && addr != REG_COMMIT) continue;
      if (a > 8'h50 && a != 8'h7C && a != 8'hFC) continue;
      reg_expect(addr, reg_volatile(addr) ? 32'h0 : regs.read(addr), what);
    end
  endtask

  // With learning off and an empty table every update slot is a scrub
  // read. Lane 0 of each port is kept full, so that the slot's lowered
  // ready reaches desc_ready through the skid buffer.
  task automatic check_scrub_spacing(int gap, int cycles);
    longint last[PORTS];
    int reads[PORTS];
    int closest[PORTS];
    bit was_ready[PORTS];
    for (int p = 0; p < PORTS; p++) begin
      last[p] = -1;
      reads[p] = 0;
      closest[p] = cycles;
      was_ready[p] = 1;
      traffic(2 * p, 1, 100, 20);
    end
    core_wait(20);
    repeat (cycles) begin
      @(negedge clk_core);
      for (int p = 0; p < PORTS; p++) begin
        if (was_ready[p] && !desc_ready[2 * p]) begin
          if (last[p] >= 0 && cyc - last[p] < closest[p]) closest[p] = int'(cyc - last[p]);
          last[p] = cyc;
          reads[p]++;
        end
        was_ready[p] = desc_ready[2 * p];
      end
    end
    traffic_all(0);
    wait_quiet();
    for (int p = 0; p < PORTS; p++) begin
      note($sformatf("scrub: port %0d, %0d slots in %0d cycles, closest %0d cycles apart", p, reads[p], cycles, closest[p]));
      if (reads[p] < 3) fail($sformatf("port %0d: only %0d update slots in %0d cycles with the scrubber on", p, reads[p], cycles));
      else if (closest[p] < gap) fail($sformatf("port %0d: scrub reads %0d cycles apart, SCRUB_GAP is %0d", p, closest[p], gap));
    end
  endtask

  // Gapped traffic on every lane with update slots at many offsets. Some
  // flows send on both lanes of their port, and such a pair is offered
  // only when both lanes take a new descriptor at the next edge, so that
  // lane 0 carries the older packet.
  task automatic lane_order_traffic(int cycles);
    cfg_t c;
    longint pairs_before;
    longint shared_sent;
    int shared[PORTS][$];
    c = base_cfg();
    c.scrub = 1;
    c.scrub_gap = 16'd3;
    commit_cfg(c);
    note($sformatf("lanes: every lane valid in about 70%% of cycles, SCRUB_GAP %0d, %0d cycles", c.scrub_gap, cycles));
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 4; k++) shared[p].push_back(new_flow(p, 0, urand(4), urand(8)));
    pairs_before = pairs_together;
    shared_sent = 0;
    traffic_all(1, 65, 20);
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk_core);
      for (int p = 0; p < PORTS; p++) begin
        bit free_next;
        free_next = directed[2 * p].size() == 0 && directed[2 * p + 1].size() == 0;
        for (int l = 0; l < 2; l++) if (desc_valid[2 * p + l] && !desc_ready[2 * p + l]) free_next = 0;
        if (free_next && chance(12)) begin
          int id;
          id = shared[p][urand(shared[p].size())];
          directed[2 * p].push_back(id);
          directed[2 * p + 1].push_back(id);
          shared_sent++;
        end
      end
      if (n % 1000 == 999)
        note($sformatf("lanes: %0d pairs accepted together, %0d out of lane order", pairs_together - pairs_before, lane_order_errors));
    end
    traffic_all(0);
    wait_quiet();
    note($sformatf("lanes: %0d pairs accepted together, %0d shared-flow pairs offered, %0d out of lane order",
                   pairs_together - pairs_before, shared_sent, lane_order_errors));
    if (pairs_together - pairs_before < cycles)
      fail($sformatf("only %0d pairs accepted together in %0d cycles", pairs_together - pairs_before, cycles));
  endtask

  task automatic test_lanes();
    int cycles;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 6000;
    bring_up();
    lane_order_traffic(cycles);
    drain_all("lanes");
  endtask

  task automatic test_latency();
    cfg_t c;
    logic [31:0] s;
    logic [31:0] v;
    ahb_req_t rq[$];
    logic [31:0] rd[$];
    int k;
    logic [15:0] gap;
    bring_up();

    note("registers: reset values");
    check_reset_registers("reset value");
    for (k = 0; k < 200; k++) begin
      read_status(s);
      if (status_ready(s)) break;
    end
    reg_expect(REG_STATUS, 32'h0000_1001, "STATUS of an idle engine");

    note("registers: read and write");
    for (int a = 0; a < 8'h40; a += 4) begin
      logic [7:0] addr;
      logic [31:0] mask;
      addr = 8'(a);
      mask = reg_rw_mask(addr);
      if (mask == 0) continue;
      reg_write(addr, 32'hFFFF_FFFF);
      reg_expect(addr, mask, "all ones");
      reg_write(addr, 32'h0);
      reg_expect(addr, 32'h0, "all zeros");
      reg_write(addr, 32'hA5A5_A5A5 ^ a);
      reg_expect(addr, (32'hA5A5_A5A5 ^ a) & mask, "pattern");
      reg_write(addr, reg_reset_value(addr));
    end
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h0000_1001, "STATUS after a write");
    reg_write(REG_LEARN_DROPS, 32'hFFFF_FFFF);
    reg_write(REG_STALE_MARKERS, 32'hFFFF_FFFF);
    reg_write(REG_CIM_DROPS, 32'hFFFF_FFFF);
    reg_write(REG_COMMIT, 32'hFFFF_FFFE);
    reg_write(8'h0C, 32'hFFFF_FFFF);
    reg_write(8'h50, 32'hFFFF_FFFF);
    reg_write(8'hFC, 32'hFFFF_FFFF);
    check_reset_registers("read-only and unmapped after writes");

    note("registers: byte-sized write, burst and back-to-back reads");
    rq.delete();
    rq.push_back(cie_bus_jobs::req({1'b0, REG_CONTROL}, 1, 32'h0000_1F05, 2'b10, 3'd0));
    ahb_run(rq, rd);
    regs.write(REG_CONTROL, 32'h0000_1F05);
    reg_expect(REG_CONTROL, 32'h0000_1F05, "byte-sized write taken as a word");
    rq.delete();
    rq.push_back(cie_bus_jobs::req({1'b0, REG_HOLD}, 1, 32'h0000_1234, 2'b10, 3'd2, 3'd1));
    rq.push_back(cie_bus_jobs::req({1'b0, REG_MARKER_TIMEOUT}, 1, 32'h0000_2345, 2'b11, 3'd2, 3'd1));
    rq.push_back(cie_bus_jobs::req({1'b0, REG_ROOT_TIMEOUT}, 1, 32'h0000_3456, 2'b11, 3'd2, 3'd1));
    ahb_run(rq, rd);
    regs.write(REG_HOLD, 32'h1234);
    regs.write(REG_MARKER_TIMEOUT, 32'h2345);
    regs.write(REG_ROOT_TIMEOUT, 32'h3456);
    rq.delete();
    rq.push_back(cie_bus_jobs::req({1'b0, REG_ID}, 0));
    rq.push_back(cie_bus_jobs::req({1'b0, REG_HOLD}, 0));
    rq.push_back(cie_bus_jobs::req(9'h104, 0));
    rq.push_back(cie_bus_jobs::req({1'b0, REG_MARKER_TIMEOUT}, 0));
    rq.push_back(cie_bus_jobs::req({1'b0, REG_ROOT_TIMEOUT}, 0));
    ahb_run(rq, rd);
    if (rd.size() != 5 || rd[0] != ID_VALUE || rd[1] != 32'h1234 || rd[2] != 32'h5A00_0001 || rd[3] != 32'h2345 || rd[4] != 32'h3456)
      fail($sformatf("back-to-back reads across two slaves returned %p", rd));
    write_cfg(cfg_reset());

    note("latency: descriptors one at a time, learning and scrubbing off");
    c = base_cfg();
    c.learn = 0;
    c.scrub = 0;
    commit_cfg(c);
    reg_expect(REG_COMMIT, 32'h0, "COMMIT after the snapshot was taken");
    lat_uncontended_count = 0;
    lat_uncontended_max = 0;
    slots_off = 1;
    for (int r = 0; r < 3; r++) begin
      for (int n = 0; n < 24; n++) begin
        for (int i = 0; i < LANES; i++) begin
          bit pick;
          pick = (r == 0) ? (i == n % LANES) : (r == 1) ? (i / 2 == n % PORTS) : 1;
          if (pick) send(new_flow(i / 2, i % 2, urand(4), urand(8)));
        end
        core_wait(12);
      end
      note($sformatf("latency: round %0d done, %0d descriptors without contention", r, lat_uncontended_count));
    end
    wait_quiet();
    slots_off = 0;
    if (lat_uncontended_count < 100) fail($sformatf("only %0d descriptors without contention were measured", lat_uncontended_count));
    $display("FIGURE desc_to_qa_cycles %0d", lat_uncontended_max);
    if (lat_uncontended_max > DESC_TO_QA_LIMIT) fail($sformatf("descriptor to assignment %0d cycles, limit %0d", lat_uncontended_max, DESC_TO_QA_LIMIT));

    note("scrub: SCRUB_GAP spaces the reads of an empty table");
    gap = c.scrub_gap;
    c.scrub = 1;
    c.scrub_gap = 16'd64;
    commit_cfg(c);
    check_scrub_spacing(c.scrub_gap, 700);
    c.scrub = 0;
    c.scrub_gap = gap;
    commit_cfg(c);

    note("command round trip: congestion on and off on port 0");
    congest(0, u_tm.MODE_PAUSE);
    fill_port(0, 24);
    wait_live_trees(1, 3000, "congestion on port 0");
    read_status(s);
    if (status_free_queues(s) != QUEUES - 1) fail($sformatf("STATUS %h with one tree, expected 15 free queues", s));
    congest(0, u_tm.MODE_FREE);
    wait_trees_free(4000, "release of port 0");
    read_status(s);
    $display("FIGURE cmd_to_ack_cycles %0d", status_cmd_ack_max(s));
    if (status_cmd_ack_max(s) == 0) fail("STATUS.cmd_ack_max is 0 after tree-state commands");
    if (status_cmd_ack_max(s) > CMD_TO_ACK_LIMIT)
      fail($sformatf("command to fourth acknowledgment %0d cycles, limit %0d", status_cmd_ack_max(s), CMD_TO_ACK_LIMIT));

    note("congestion on every port ends when the depth samples stop");
    for (int e = 0; e < PORTS; e++) start_tree(e, "without samples");
    wait_live_trees(4, 4000, "congestion on every port");
    u_tm.dep_on = 0;
    wait_trees_free(4000, "ports without depth samples");
    u_tm.dep_on = 1;

    lane_order_traffic(4000);
    drain_all("latency");
  endtask

  // ---------------------------------------------------------------------
  // Run 3: core reset alone in mid-traffic, purge behind a paused queue

  task automatic test_core_reset();
    cfg_t c;
    int sid;
    int tree;
    int probe;
    int ready_before;
    bring_up();
    c = base_cfg();
    commit_cfg(c);
    note("core reset: traffic, a tree on port 1 with its queues paused");
    traffic_all(1, 60, 10);
    congest(1, u_tm.MODE_HOLD, 6144);
    core_wait(1500);
    if (count_isolated(1) == 0) fail("no flow was isolated on port 1 before the reset");
    pause_iq(1, 4'hF);
    core_wait(400);
    note($sformatf("core reset: %0d items held in the paused queues of port 1", u_tm.isolated_items(1, 0) + u_tm.isolated_items(1, 1) + u_tm.isolated_items(1, 2) + u_tm.isolated_items(1, 3)));

    // Reset of minimum length, a descriptor and an AHB access right after it
    traffic_all(1, 100, 10);
    cim_inject[3].push_back(isolate_cim({5'h1D, 7'd3}, new_flow(2, 0, 3, 0)));
    ready_before = engine_ready_events;
    core_reset_assert();
    repeat (RESET_MIN_CYCLES - 1) @(negedge clk_core);
    probe = new_flow(0, 0, 2, 1);
    send(probe);
    @(negedge clk_core);
    core_reset_release();
    reg_write(REG_SCRUB_GAP, cfg_reg_value(c, REG_SCRUB_GAP));
    reg_expect(REG_CONTROL, cfg_reg_value(c, REG_CONTROL), "AHB access right after the core reset");
    core_wait(700);
    if (engine_ready_events != ready_before) fail("desc_ready rose while purge markers were held in a paused queue");
    note("core reset: resume the paused queues");
    pause_iq(1, 4'h0);
    wait_engine_ready();

    note("core reset: programmed configuration still holds");
    for (int a = 4; a < 8'h40; a += 4) if (reg_rw_mask(8'(a)) != 0) reg_expect(8'(a), regs.read(8'(a)), "register after a core reset");

    // Congestion that started while the queues of its port were purging
    // found no free queue, so end it and start it again
    traffic_all(1, 60, 10, 4'b1101);
    congest(1, u_tm.MODE_FREE);
    core_wait(c.hold + 400);
    traffic_all(1, 60, 10);
    start_tree(1, "port 1 after the reset");
    probe_switch_id(1, 2, sid, tree);
    if (sid != c.switch_id) begin
      logic [31:0] st;
      read_status(st);
      fail($sformatf("the core uses switch id %0d after its reset, %0d was committed (STATUS %h)", sid, c.switch_id, st));
    end
    cim_inject[3].push_back(release_cim({5'h1D, 7'd3}));
    core_wait(800);
    drain_all("core reset");
    wait_trees_free(6000, "end of the core reset run");
  endtask

  // ---------------------------------------------------------------------
  // Run 4: fabric reset alone in mid-traffic, access in its first cycle

  task automatic fab_reset_with_access(bit write, int mem_waits, logic [7:0] addr, logic [31:0] data, output logic [31:0] rdata);
    ahb_req_t rq[$];
    logic [31:0] rd[$];
    fab_reset_assert();
    repeat (RESET_MIN_CYCLES - 1) @(negedge clk_fab);
    u_mem.set_waits(mem_waits);
    rq.push_back(cie_bus_jobs::req(9'h100 | 9'(urand(16) * 4), 1, rnd()));
    rq.push_back(cie_bus_jobs::req({1'b0, addr}, write, data));
    fork
      begin
        @(negedge clk_fab);
        rst_fab_n = 1;
      end
      ahb_run(rq, rd);
    join
    u_mem.set_waits(0);
    if (write) regs.write(addr, data);
    rdata = (rd.size() > 0) ? rd[rd.size() - 1] : 32'hDEAD_BEEF;
  endtask

  // Fabric cycles from the release of rst_fab_n to ahb_hreadyout
  task automatic fab_ready_delay(output int n);
    for (n = 0; n < 20 && !ahb_hreadyout; n++) @(posedge clk_fab);
  endtask

  task automatic test_fab_reset();
    cfg_t c;
    int ready_func;
    int ready_test;
    logic [31:0] v;
    longint accepted_before;
    int sid;
    int tree;
    bring_up();
    c = base_cfg();
    commit_cfg(c);
    traffic_all(1, 70, 15);
    congest(2, u_tm.MODE_HOLD, 6144);
    core_wait(800);
    ahb_waits_ok = 1;

    note("fabric reset: write addressed in the first cycle after it ends");
    accepted_before = accepts_total;
    fab_reset_with_access(1, 0, REG_ON_THR + 12, 32'h0001_2345, v);
    if (accepts_total < accepted_before + 20)
      fail($sformatf("the core accepted only %0d descriptors across a fabric reset", accepts_total - accepted_before));
    reg_expect(REG_ON_THR + 12, 32'h0001_2345, "write in the first cycle after rst_fab_n");
    check_reset_registers("register after a fabric reset", 0);
    probe_switch_id(2, 1, sid, tree);
    if (sid != c.switch_id) fail($sformatf("the core switch id is %0d after a fabric reset, it must keep %0d", sid, c.switch_id));

    note("fabric reset: read addressed in the first cycle after it ends");
    fab_reset_with_access(0, 0, REG_ID, 0, v);
    if (v != ID_VALUE) fail($sformatf("read in the first cycle after rst_fab_n returned %h, not the ID", v));
    fab_reset_with_access(0, 2, REG_CONTROL, 0, v);
    if (v != 32'h7) fail($sformatf("read after a slow transfer of the other slave returned %h, not CONTROL", v));
    fab_reset_with_access(1, 1, REG_HOLD, 32'h55, v);
    reg_expect(REG_HOLD, 32'h55, "write after a slow transfer of the other slave");
    ahb_waits_ok = 0;

    note("fabric reset: status crossing and a new snapshot");
    for (int k = 0; k < 400; k++) begin
      read_status(v);
      if (status_ready(v)) break;
    end
    if (!status_ready(v)) fail($sformatf("STATUS %h never shows the core ready after a fabric reset", v));
    c.switch_id = 5'h13;
    commit_cfg(c);
    probe_switch_id(2, 3, sid, tree);
    if (sid != c.switch_id) fail($sformatf("the core switch id is %0d, %0d was committed after the fabric reset", sid, c.switch_id));

    note("fabric reset: in test mode the reset follows its pin, without the synchronizer");
    fab_reset_pulse(RESET_MIN_CYCLES);
    fab_ready_delay(ready_func);
    test_mode = 1;
    fab_reset_pulse(RESET_MIN_CYCLES);
    fab_ready_delay(ready_test);
    test_mode = 0;
    note($sformatf("fabric reset: ahb_hreadyout rose %0d fabric cycles after the pin, %0d in test mode", ready_func, ready_test));
    if (ready_test >= ready_func) fail("in test mode ahb_hreadyout rose no earlier than through the reset synchronizer");
    reg_expect(REG_ID, ID_VALUE, "ID after a fabric reset in test mode");
    drain_all("fabric reset");
    wait_trees_free(6000, "end of the fabric reset run");
  endtask

  // ---------------------------------------------------------------------
  // Run 5: both resets together from a random start

  function automatic void end_noise();
    noise = 0;
    desc_valid = 0;
    cim_rx_valid = 0;
    for (int i = 0; i < LANES; i++) cur_flow[i] = -1;
    m_trans = 0;
    m_addr = 9'h100;
    u_tm.clear();
  endfunction

  task automatic both_resets(real offset_ns);
    #(offset_ns);
    rst_core_n = 0;
    rst_fab_n = 0;
    core_reset_begin();
    regs.fabric_reset();
    #0.01;
    if (watch_core && desc_ready != 0) fail("desc_ready high when both resets fell");
    if (watch_core && cim_rx_ready != 0) fail("cim_rx_ready high when both resets fell");
    if (watch_fab && ahb_hreadyout) fail("ahb_hreadyout high when both resets fell");
    watch_core = 1;
    watch_fab = 1;
    fork
      begin
        #(RESET_MIN_CYCLES * period_core - 0.01);
        if (noise) end_noise();
        rst_core_n = 1;
        core_release_cyc = cyc;
      end
      begin
        #(RESET_MIN_CYCLES * period_fab - 0.01);
        rst_fab_n = 1;
      end
    join
    if (noise) end_noise();
    core_takes(cfg_reset());
    set_switch_ids(0, 0, 0);
  endtask

  task automatic traffic_phase(int cycles, int sid_base);
    cfg_t c;
    c = base_cfg();
    c.switch_id = 5'(sid_base);
    commit_cfg(c);
    traffic_all(1, 50 + urand(50), 5 + urand(25));
    for (int e = 0; e < PORTS; e++) if (chance(60)) congest(e, u_tm.MODE_HOLD, 6144);
    for (int k = 0; k < cycles; k += 100) begin
      if (chance(20)) begin
        int e;
        e = urand(PORTS);
        pause_iq(e, 4'(rnd()));
      end
      if (chance(10)) free_all();
      if (chance(10)) cim_inject[urand(PORTS)].push_back(isolate_cim({5'h1E, 7'(urand(128))}, urand(ft.flows.size())));
      core_wait(100);
    end
  endtask

  task automatic test_resets();
    real offset;
    note("resets: random start, no reset, random inputs");
    rst_core_n = 1;
    rst_fab_n = 1;
    noise = 1;
    core_wait(20 + urand(60));
    offset = real'(urand(1000)) * period_core / 1000.0;
    note($sformatf("resets: both pins fall together, %.3f ns into a cycle", offset));
    both_resets(offset);
    wait_engine_ready();
    traffic_phase(2500, 1 + urand(30));

    offset = real'(urand(1000)) * period_fab / 1000.0;
    note($sformatf("resets: both pins fall together in mid-traffic, %.3f ns later", offset));
    both_resets(offset);
    core_wait(400);
    free_all();
    wait_engine_ready();
    core_wait(200);
    traffic_phase(2000, 1 + urand(30));
    drain_all("resets");
  endtask

  // ---------------------------------------------------------------------
  // Run 6: resets in each cycle of a snapshot transfer

  task automatic commit_switch_id(int sid);
    reg_write(REG_CONTROL, cfg_reg_value(core_cfg, REG_CONTROL) & ~32'h1F00 | (sid << 8));
    reg_write(REG_COMMIT, 32'h1);
  endtask

  task automatic test_snapshot();
    cfg_t c;
    int sid;
    int tree;
    int a;
    int b;
    int next;
    longint t;
    int transfer_fab;
    int transfer_core;
    logic [31:0] v;
    bring_up();
    c = base_cfg();
    c.switch_id = 1;
    commit_cfg(c);
    traffic_all(1, 40, 10, 4'b0111);
    congest(3, u_tm.MODE_HOLD, 6144);
    fill_port(3, 30);
    core_wait(300);
    probe_switch_id(3, 0, sid, tree);
    if (sid != 1) fail($sformatf("switch id %0d, 1 was committed", sid));
    a = 1;
    next = 2;

    // Length of one transfer
    commit_switch_id(a);
    t = fcyc;
    for (int k = 0; k < 200; k++) begin
      reg_read(REG_COMMIT, v);
      if (!v[0]) break;
    end
    transfer_fab = int'(fcyc - t) + 2;
    transfer_core = int'(real'(transfer_fab) * period_fab / period_core) + 3;
    note($sformatf("snapshot: a transfer takes about %0d fabric cycles", transfer_fab));

    note("snapshot: fabric reset in each cycle of a transfer");
    ahb_waits_ok = 1;
    for (int k = 0; k <= transfer_fab; k++) begin
      b = next;
      next = next % 30 + 1;
      commit_switch_id(b);
      fab_wait(k);
      fab_reset_pulse(RESET_MIN_CYCLES);
      wait_commit_done();
      for (int j = 0; j < 32; j++) sid_ok[j] = (j == a || j == b);
      probe_switch_id(3, k % 4, sid, tree);
      if (sid != a && sid != b) fail($sformatf("fabric reset %0d fabric cycles into a commit: core switch id %0d, expected %0d or %0d", k, sid, a, b));
      a = next;
      next = next % 30 + 1;
      c = base_cfg();
      c.switch_id = 5'(a);
      core_cfg.switch_id = 5'(sid);
      commit_cfg(c);
      probe_switch_id(3, (k + 1) % 4, sid, tree);
      if (sid != a) fail($sformatf("after a fabric reset the next commit gave switch id %0d, expected %0d", sid, a));
    end
    ahb_waits_ok = 0;

    note("snapshot: core reset in each cycle of a transfer");
    for (int k = 0; k <= transfer_core; k++) begin
      b = next;
      next = next % 30 + 1;
      commit_switch_id(b);
      core_wait(k);
      core_reset_pulse(RESET_MIN_CYCLES);
      wait_engine_ready();
      c.switch_id = 5'(b);
      core_takes(c);
      core_settled();
      set_switch_ids(b, b, 0);
      wait_commit_done();
      probe_switch_id(3, k % 4, sid, tree);
      if (sid != b) fail($sformatf("core reset %0d cycles into a commit: core switch id %0d, expected %0d", k, sid, b));
      a = b;
    end

    note("snapshot: a commit written while a transfer is busy");
    b = next;
    next = next % 30 + 1;
    commit_switch_id(b);
    commit_switch_id(next);
    set_switch_ids(b, next, 1);
    wait_commit_done();
    core_wait(40);
    set_switch_ids(next, next, 0);
    probe_switch_id(3, 1, sid, tree);
    if (sid != next) fail($sformatf("two commits in a row left switch id %0d, expected %0d", sid, next));
    drain_all("snapshot");
  endtask

  // ---------------------------------------------------------------------
  // Run 7: release of busy trees, late learns and a marker burst

  task automatic start_tree(int e, string what);
    congest(e, u_tm.MODE_PAUSE);
    fill_port(e, 24);
    core_wait(60);
  endtask

  task automatic test_release();
    cfg_t c;
    int f;
    int g;
    int x;
    int y;
    int e0;
    int burst[PORTS];
    longint finals_before;
    int queued;
    int drops;
    int burst_flows[LANES];
    bring_up();
    c = base_cfg();
    commit_cfg(c);
    strict_cim = 1;

    note("release: flow F keeps sending while its tree drains (R1, case 2)");
    start_tree(1, "port 1");
    wait_live_trees(1, 3000, "tree on port 1");
    f = new_flow(0, 0, 1, 3);
    g = new_flow(2, 1, 1, 5);
    wait_kind(f, 1, 400, "F learned");
    wait_kind(g, 1, 400, "G learned");
    hold_live[1] = 1;
    congest(1, u_tm.MODE_HOLD, 6144);
    pause_iq(1, 4'hF);
    steady.push_back(f);
    steady.push_back(g);
    steady_gap = 2;
    core_wait(800);
    note($sformatf("release: %0d packets of F and G held in the paused queue", u_tm.isolated_items(1, 0) + u_tm.isolated_items(1, 1) + u_tm.isolated_items(1, 2) + u_tm.isolated_items(1, 3)));
    finals_before = finals_sent;
    congest(1, u_tm.MODE_FREE);
    core_wait(c.hold + 600);
    hold_live[1] = 0;
    pause_iq(1, 4'h0);
    wait_kind(f, 0, 3000, "F back to its normal queue");
    wait_kind(g, 0, 3000, "G back to its normal queue");
    wait_trees_free(3000, "release with steady traffic");
    if (finals_sent == finals_before) fail("no final marker, although F and G kept sending through the release");
    core_wait(300);
    steady.delete();

    note("release: a flow learned on each lane of each slice is reported");
    start_tree(3, "port 3");
    wait_live_trees(1, 3000, "tree on port 3");
    for (int i = 0; i < LANES; i++) begin
      x = new_flow(i / 2, i % 2, 3, i);
      wait_kind(x, 1, 400, "flow of a lane");
    end

    // Two learns per slice fit the report queues, so none is dropped
    note("release: a flow on every lane learned at once, each is reported");
    for (int i = 0; i < LANES; i++) burst_flows[i] = new_flow(i / 2, i % 2, 3, i);
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < LANES; i++) send(burst_flows[i]);
      core_wait(4);
    end
    for (int i = 0; i < LANES; i++) wait_kind(burst_flows[i], 1, 400, "flow of a burst of learns");
    core_wait(400);
    for (int i = 0; i < LANES; i++)
      if (ft.flows[burst_flows[i]].reported < 0)
        fail($sformatf("flow %0d learned on lane %0d in a burst of eight learns was never reported", burst_flows[i], i));
    congest(3, u_tm.MODE_FREE);
    wait_trees_free(3000, "tree on port 3");

    note("release: a slice learns just before the release (R3)");
    start_tree(2, "port 2");
    wait_live_trees(1, 3000, "tree on port 2");
    e0 = new_flow(0, 0, 2, 1);
    wait_kind(e0, 1, 400, "early flow learned");
    congest(2, u_tm.MODE_HOLD, 6144);
    pause_iq(2, 4'hF);
    x = new_flow(3, 0, 2, 2);
    wait_kind(x, 1, 400, "late flow learned", 2);
    congest(2, u_tm.MODE_FREE);
    steady.push_back(x);
    steady.push_back(e0);
    steady_gap = 4;
    core_wait(c.hold + 400);
    pause_iq(2, 4'h0);
    wait_kind(x, 0, 3000, "late flow back to its normal queue");
    wait_trees_free(3000, "release after a late learn");
    start_tree(2, "port 2 again");
    y = new_flow(1, 1, 2, 4);
    wait_kind(y, 1, 600, "flow of the next tree on port 2");
    congest(2, u_tm.MODE_FREE);
    core_wait(200);
    steady.delete();
    wait_trees_free(3000, "second tree on port 2");

    note("release: four trees released together, markers returned in a burst (R14)");
    for (int e = 0; e < PORTS; e++) start_tree(e, "burst");
    wait_live_trees(4, 4000, "four trees");
    for (int e = 0; e < PORTS; e++) begin
      burst[e] = new_flow(e, 0, e, 6);
      wait_kind(burst[e], 1, 400, "burst flow learned");
    end
    for (int e = 0; e < PORTS; e++) congest(e, u_tm.MODE_FREE);
    core_wait(40);
    for (int e = 0; e < PORTS; e++) pause_iq(e, 4'hF);
    core_wait(c.hold + 400);
    queued = u_tm.markers_queued();
    note($sformatf("release: %0d markers held", queued));
    if (queued < 16) fail($sformatf("only %0d drain markers for four trees released together", queued));
    for (int e = 0; e < PORTS; e++) pause_iq(e, 4'h0);
    wait_trees_free(3000, "marker burst");
    release_install_behind_final(c);
    release_slice_last(c, 0, 3, 2);
    release_slice_last(c, 3, 1, 3);
    detect_threshold_edges(c);
    read_counter(REG_CIM_DROPS, drops);
    note($sformatf("release: %0d CIMs sent, CIM_DROPS %0d", cim_tx_count[0] + cim_tx_count[1] + cim_tx_count[2] + cim_tx_count[3], drops));
    if (drops != 0) fail($sformatf("CIM_DROPS reads %0d, although every MAC took every CIM and every received CIM was valid", drops));
    release_lane1_behind_drain(c);
    drain_all("release");
  endtask

  // Flow F of slice 0 is isolated in local tree B when B is released. Its
  // final marker waits in B's queue behind its packets, and an install puts
  // F straight into downstream tree A on another queue of the same port.
  task automatic release_install_behind_final(cfg_t c);
    int a;
    int f;
    int iq_a;
    int iq_b;
    int q_b;
    int moves_before;
    longint held_before;
    longint since;
    logic [11:0] root;
    note("release: an install moves a flow straight to a second queue behind its final marker (M4)");
    root = {5'h1A, 7'd30};
    a = new_flow(2, 0, 0, 1);
    cim_inject[0].push_back(isolate_cim(root, a));
    wait_kind(a, 1, 1000, "flow of downstream tree A");
    iq_a = rules.st[a].iq;
    start_tree(0, "local tree B on port 0");
    congest(0, u_tm.MODE_HOLD, 6144);
    f = new_flow(0, 0, 0, 3);
    wait_kind(f, 1, 600, "flow F learned into tree B");
    iq_b = rules.st[f].iq;
    q_b = 4 * 0 + iq_b;
    if (iq_a == iq_b) fail($sformatf("trees A and B share isolation queue %0d of port 0", iq_a));

    // Release B with its queue paused while F sends, and stop F a few
    // packets after the drain markers. Then let the queue run up to the
    // drain marker of slice 0, so that the check finds F's assignments.
    moves_before = rules.moves;
    held_before = u_tm.held_isolated;
    since = cyc;
    steady.push_back(f);
    steady_gap = 4;
    pause_iq(0, 4'(1 << iq_b));
    congest(0, u_tm.MODE_FREE);
    for (int k = 0; k < c.hold + 600 && drain_sent_at[0][q_b] < since; k++) core_wait(1);
    core_wait(12);
    steady.delete();
    wait_quiet();
    u_tm.pause_behind[0][iq_b] = 0;
    pause_iq(0, 4'h0);
    for (int k = 0; k < 600 && final_sent_at[0][q_b] < since; k++) core_wait(1);
    if (final_sent_at[0][q_b] < since) fail("slice 0 sent no final marker for tree B");
    if (!u_tm.iq_paused[0][iq_b]) fail("queue of tree B did not pause behind the drain marker of slice 0");

    // Install F into A, then send it again
    cim_inject[0].push_back(isolate_cim(root, f));
    core_wait(200);
    for (int k = 0; k < 6; k++) begin
      send(f);
      core_wait(8);
    end
    wait_quiet();
    if (rules.last_kind(f) != 1 || rules.st[f].iq != iq_a)
      fail($sformatf("flow F did not move to the queue of tree A (last kind %0d, iq %0d)", rules.last_kind(f), rules.st[f].iq));
    if (rules.moves == moves_before) fail("flow F reached tree A through its normal queue, so the case did not line up");
    core_wait(100);
    pause_iq(0, 4'h0);
    u_tm.pause_behind[0][iq_b] = -1;
    core_wait(100);
    if (u_tm.held_isolated == held_before) fail("no packet of tree A waited for the final marker in the queue of tree B");
    cim_inject[0].push_back(release_cim(root));
    wait_trees_free(4000, "trees A and B");
  endtask

  // Slice 0 sends on lane 1 alone while two trees drain: flow P through
  // way 0 of its set, flow R1 through way 1 of a set that R0 shares. Only
  // lane 1 then sets each tree's assignment bit after the drain marker, and
  // each check must be answered with a final marker.
  task automatic release_lane1_behind_drain(cfg_t c);
    int p;
    int r0;
    int r1;
    int q_p;
    int q_r;
    longint since;
    note("release: lane 1 of slice 0 assigns through way 0 and way 1 behind the drain markers (R1)");
    start_tree(1, "port 1");
    wait_live_trees(1, 3000, "tree on port 1");
    congest(1, u_tm.MODE_HOLD, 6144);
    start_tree(2, "port 2");
    wait_live_trees(2, 3000, "trees on ports 1 and 2");
    congest(2, u_tm.MODE_HOLD, 6144);
    p = new_flow(0, 1, 1, 2, unused_set());
    wait_kind(p, 1, 400, "flow of way 0 learned");
    r0 = new_flow(0, 1, 2, 3, unused_set());
    wait_kind(r0, 1, 400, "first flow of the shared set learned");
    r1 = new_flow(0, 1, 2, 4, ft.flows[r0].set);
    wait_kind(r1, 1, 400, "flow of way 1 learned");
    q_p = 4 * 1 + rules.st[p].iq;
    q_r = 4 * 2 + rules.st[r1].iq;

    // Release both trees with their queues paused, and stop P and R1 a few
    // packets after the drain markers of slice 0
    since = cyc;
    steady.push_back(p);
    steady.push_back(r1);
    steady_gap = 4;
    pause_iq(1, 4'hF);
    pause_iq(2, 4'hF);
    congest(1, u_tm.MODE_FREE);
    congest(2, u_tm.MODE_FREE);
    for (int k = 0; k < c.hold + 600 && (drain_sent_at[0][q_p] < since || drain_sent_at[0][q_r] < since); k++) core_wait(1);
    core_wait(12);
    steady.delete();
    wait_quiet();

    // Let the drain markers return, so that slice 0 gets its checks
    pause_iq(1, 4'h0);
    pause_iq(2, 4'h0);
    for (int k = 0; k < 600 && (final_sent_at[0][q_p] < since || final_sent_at[0][q_r] < since); k++) core_wait(1);
    if (drain_sent_at[0][q_p] < since || drain_sent_at[0][q_r] < since)
      fail("slice 0 sent no drain marker for a tree of ports 1 and 2, so the case did not line up");
    if (final_sent_at[0][q_p] < since)
      fail($sformatf("slice 0 sent no final marker for queue %0d, although lane 1 hit way 0 of its tree behind the drain marker", q_p));
    if (final_sent_at[0][q_r] < since)
      fail($sformatf("slice 0 sent no final marker for queue %0d, although lane 1 hit way 1 of its tree behind the drain marker", q_r));
    wait_trees_free(3000, "trees drained behind lane 1");
  endtask

  // Downstream roots fill port e up to queue iq, and the last one names a
  // flow of slice s that keeps sending through its release, so that slice s
  // owes a final marker. Lane 1 of slice s is kept busy, so that its drain
  // marker leaves after those of the other slices, and the queue pauses with
  // that marker at its head until the other slices' parts are settled.
  task automatic release_slice_last(cfg_t c, int e, int iq, int s);
    int flows[4];
    logic [11:0] roots[4];
    int q;
    int first;
    int gens[$];
    int stale_before;
    int stale;
    longint since;
    longint held_at;
    logic [31:0] st;
    q = 4 * e + iq;
    note($sformatf("release: queue %0d drains with the drain marker of slice %0d last", q, s));

    // Roots up to queue iq
    for (int k = 0; k <= iq; k++) begin
      flows[k] = new_flow(k == iq ? s : k, 0, e, k);
      roots[k] = {5'h17, 7'(q - iq + k)};
      cim_inject[e].push_back(isolate_cim(roots[k], flows[k]));
      wait_kind(flows[k], 1, 1000, "flow of a downstream root");
    end
    if (rules.st[flows[iq]].iq != iq)
      fail($sformatf("the root of queue %0d took isolation queue %0d of port %0d, so the case did not line up", q, rules.st[flows[iq]].iq, e));

    // Release the last root with its flow sending
    steady.push_back(flows[iq]);
    steady_gap = 4;
    traffic(2 * s + 1, 1, 100, 10, 4'hF & ~(4'd1 << e));
    core_wait(100);
    read_counter(REG_STALE_MARKERS, stale_before);
    first = marker_next;
    since = cyc;
    u_tm.pause_before[e][iq] = s;
    cim_inject[e].push_back(release_cim(roots[iq]));
    for (int k = 0; k < 1500 && !u_tm.iq_paused[e][iq]; k++) core_wait(1);
    u_tm.pause_before[e][iq] = -1;
    traffic(2 * s + 1, 0);
    held_at = cyc;
    if (!u_tm.iq_paused[e][iq]) fail($sformatf("queue %0d: the drain marker of slice %0d never reached the head of the queue", q, s));
    for (int o = 0; o < PORTS; o++)
      if (o != s && (drain_back_at[o][q] < since || drain_back_at[o][q] > held_at))
        fail($sformatf("queue %0d: the drain marker of slice %0d did not return ahead of that of slice %0d, so the case did not line up", q, o, s));
    core_wait(100);
    pause_iq(e, 4'h0);

    // The release ends with every marker taken and one drain per slice
    wait_live_trees(iq, 1000, "release with the drain marker of one slice last");
    steady.delete();
    read_status(st);
    if (status_live_trees(st) == iq && final_sent_at[s][q] < since)
      fail($sformatf("queue %0d: slice %0d sent no final marker, so the case did not line up", q, s));
    read_counter(REG_STALE_MARKERS, stale);
    if (stale != stale_before)
      fail($sformatf("queue %0d: STALE_MARKERS went from %0d to %0d in a release whose markers all returned in time", q, stale_before, stale));
    for (int o = 0; o < PORTS; o++) begin
      drains_of_slice(o, q, first, gens);
      if (gens.size() != 1)
        fail($sformatf("queue %0d: drain sent %0d times to slice %0d in a release without overdue markers", q, gens.size(), o));
    end
    for (int k = 0; k < iq; k++) cim_inject[e].push_back(release_cim(roots[k]));
    wait_trees_free(3000, "roots beside the queue with one slice last");
  endtask

  // Depths of exactly ON_THR and OFF_THR, and one byte less, on every port.
  // The thresholds take alternating bits and then their complement.
  task automatic detect_threshold_edges(cfg_t c);
    cfg_t t;
    logic [19:0] v;
    logic [31:0] s;
    traffic_all(0);
    wait_quiet();
    wait_tm_empty();
    for (int r = 0; r < 2; r++) begin
      v = r ? 20'h55555 : 20'hAAAAA;
      note($sformatf("release: congestion at depths of exactly ON_THR and OFF_THR %h on every port", v));
      t = c;
      for (int e = 0; e < PORTS; e++) begin
        t.on_thr[e] = v;
        t.off_thr[e] = v;
      end
      commit_cfg(t);

      // One byte below ON_THR starts nothing
      for (int e = 0; e < PORTS; e++) u_tm.standing[e] = int'(v) - 1;
      core_wait(c.hold + 100);
      read_status(s);
      if (status_live_trees(s) != 0) fail($sformatf("STATUS %h: a depth one byte below ON_THR %h started congestion", s, v));

      // ON_THR starts it, and OFF_THR holds it
      for (int e = 0; e < PORTS; e++) u_tm.standing[e] = int'(v);
      wait_live_trees(4, 400, "depth equal to ON_THR on every port");
      core_wait(c.hold + 100);
      read_status(s);
      if (status_live_trees(s) != 4) fail($sformatf("STATUS %h: congestion ended while the depth equalled OFF_THR %h", s, v));

      // One byte below OFF_THR ends it after HOLD
      for (int e = 0; e < PORTS; e++) u_tm.standing[e] = int'(v) - 1;
      wait_trees_free(c.hold + 1000, "depth one byte below OFF_THR");
      for (int e = 0; e < PORTS; e++) u_tm.standing[e] = 0;
    end
    commit_cfg(c);
  endtask

  // ---------------------------------------------------------------------
  // Run 8: pipeline hazards, full sets, incast

  // Slice 1 holds flow A in way 0 and flow B in way 1 of one set, in the
  // trees of two ports. B ages through scrub passes while A keeps hitting,
  // then the tree of A is freed. A learn into the set must take the dead way.
  task automatic hazards_dead_way(cfg_t c, int set_d);
    cfg_t aging;
    int fa;
    int fb;
    int fc;
    int fk;
    int fl;
    note("hazards: a learn takes the dead way and never an older live one (case 1)");
    start_tree(1, "port 1");
    wait_live_trees(1, 3000, "tree on port 1");
    congest(1, u_tm.MODE_HOLD, 6144);
    fa = new_flow(1, 0, 1, 1, set_d);
    wait_kind(fa, 1, 400, "flow A learned");
    start_tree(2, "port 2");
    wait_live_trees(2, 3000, "trees on ports 1 and 2");
    congest(2, u_tm.MODE_HOLD, 6144);
    fb = new_flow(1, 0, 2, 2, set_d);
    wait_kind(fb, 1, 400, "flow B learned");

    // Learn K and L in slice 0, to age with B
    fk = new_flow(0, 0, 2, 1, unused_set());
    wait_kind(fk, 1, 400, "flow K learned");
    fl = new_flow(0, 1, 2, 2, unused_set());
    wait_kind(fl, 1, 400, "flow L learned");

    // Age B with scrub passes, then stop the scrubber
    aging = c;
    aging.scrub = 1;
    aging.scrub_gap = 16'd1;
    commit_cfg(aging);
    steady.push_back(fa);
    steady_gap = 8;
    core_wait(2600);
    aging.scrub = 0;
    commit_cfg(aging);
    core_wait(100);
    steady.delete();
    steady_gap = 4;
    wait_quiet();
    hazards_learn_beside_dropped(fk, fl);
    hazards_quiet_slots();

    // Free the tree of A, then learn C into the set on lane 1
    congest(1, u_tm.MODE_FREE);
    wait_live_trees(1, 3000, "release of the tree of flow A");
    start_tree(3, "port 3");
    wait_live_trees(2, 3000, "trees on ports 2 and 3");
    congest(3, u_tm.MODE_HOLD, 6144);
    fc = new_flow(1, 1, 3, 3, set_d);
    wait_kind(fc, 1, 400, "flow C learned into the dead way");
    require_isolated(fb, 0);
    for (int k = 0; k < 10; k++) begin
      send(fb);
      core_wait(8);
    end
    wait_quiet();
    end_isolated(fb, "live flow B beside a learn into its set");
    congest(2, u_tm.MODE_FREE);
    congest(3, u_tm.MODE_FREE);
    wait_trees_free(4000, "trees of the dead-way case");
    commit_cfg(c);
  endtask

  // K and L have aged, so a hit refreshes them. Lane 0 hits K, and in the
  // next cycle misses on H of K's set while lane 1 misses on F of L's set.
  // The refresh of K drops the learn of H, which would take way 1, and F
  // takes way 1 beside L with the learn token, so the next packet of F hits.
  task automatic hazards_learn_beside_dropped(int fk, int fl);
    int fh;
    int ff;
    int fx;
    note("hazards: lane 1 learns into its own set beside a dropped learn of lane 0 (R2)");
    fh = new_flow(0, 0, 2, 3, ft.flows[fk].set);
    ff = new_flow(0, 1, 2, 4, ft.flows[fl].set);
    fx = new_flow(0, 1, 0, 5);
    send(fk);
    send(fh);
    send(fx);
    send(ff);
    core_wait(40);
    wait_quiet();
    require_isolated(ff, 0);
    send(ff);
    wait_quiet();
    end_isolated(ff, "flow learned on lane 1 beside a dropped learn of lane 0");
  endtask

  // With the scrubber off and no command or marker waiting, slice 0 takes
  // no update slot once its last writes have left the buffer
  task automatic hazards_quiet_slots();
    int slots;
    note("hazards: slice 0 takes no update slot once its writes have left the buffer");
    core_wait(64);
    traffic(0, 1, 100, 20, 4'b0001);
    core_wait(8);
    slots = 0;
    repeat (96) begin
      @(negedge clk_core);
      if (desc_valid[0] && !desc_ready[0]) slots++;
    end
    traffic(0, 0);
    wait_quiet();
    if (slots != 0) fail($sformatf("slice 0 took %0d update slots in 96 cycles with nothing to write and the scrubber off", slots));
  endtask

  // Each round names flow Y of a new set in an isolate CIM of one downstream
  // root, and flow X of the same set learns on lane 1 of slice 1 a few
  // cycles later. The offsets sweep the install's lookup, so that some
  // learns enter between that lookup and the install's entry.
  task automatic hazards_install_meets_learn();
    logic [11:0] root;
    int named;
    int x[48];
    note("hazards: installs meet learns of their sets from lane 1 at every offset (R2)");
    start_tree(3, "port 3");
    wait_live_trees(1, 3000, "tree on port 3");
    congest(3, u_tm.MODE_HOLD, 6144);
    root = {5'h1B, 7'd60};
    named = new_flow(0, 0, 2, 0);
    cim_inject[2].push_back(isolate_cim(root, named));
    wait_kind(named, 1, 1000, "flow of the downstream tree");
    for (int d = 0; d < 48; d++) begin
      int set_x;
      int y;
      set_x = (int'(ft.flows[named].set) + 1 + 5 * d) % 256;
      y = new_flow(1, 0, 2, d % 8, set_x);
      x[d] = new_flow(1, 1, 3, d % 8, set_x);
      cim_inject[2].push_back(isolate_cim(root, y));
      core_wait(d);
      send(x[d]);
      core_wait(64 - d);
      wait_kind(x[d], 1, 400, "flow learned beside an install");
    end
    core_wait(200);
    for (int d = 0; d < 48; d++) send(x[d]);
    wait_quiet();
    cim_inject[2].push_back(release_cim(root));
    congest(3, u_tm.MODE_FREE);
    wait_trees_free(4000, "trees of the installs beside learns");
  endtask

  // With the scrubber off the slots of slice 1 stay quiet, so an install
  // takes its slot at a fixed delay after its CIM. Each round sends flow X
  // on lane 1 one cycle later than the last against the install of flow Y
  // into the same set, so that the learn of X enters in each cycle around
  // the install's lookup. An install never overwrites a learned flow, so
  // once the report of X is seen its next packet must hit.
  task automatic hazards_install_beside_learn(cfg_t c);
    cfg_t quiet;
    logic [11:0] root;
    int named;
    int learned;
    note("hazards: an install and a learn of lane 1 meet in one set, one cycle apart (R2)");
    quiet = c;
    quiet.scrub = 0;
    commit_cfg(quiet);
    u_tm.standing[3] = 8192;
    wait_live_trees(1, 3000, "tree on port 3");
    root = {5'h1B, 7'd62};
    named = new_flow(0, 0, 2, 0);
    cim_inject[2].push_back(isolate_cim(root, named));
    wait_kind(named, 1, 1000, "flow of the downstream tree");
    core_wait(300);
    learned = 0;
    for (int d = 0; d < 16; d++) begin
      int x;
      int y;
      int set_x;
      set_x = (int'(ft.flows[named].set) + 5 * d + 3) % 256;
      y = new_flow(1, 0, 2, d % 8, set_x);
      x = new_flow(1, 1, 3, d % 8, set_x);
      cim_inject[2].push_back(isolate_cim(root, y));
      core_wait(d);
      send(x);
      for (int k = 0; k < 100 && ft.flows[x].reported < 0; k++) core_wait(1);
      wait_quiet();
      if (ft.flows[x].reported >= 0) begin
        learned++;
        send(x);
        wait_quiet();
        if (rules.last_kind(x) != 1)
          fail($sformatf("flow %0d learned on lane 1 of slice 1 %0d cycles after the CIM of an install into its set, and reported, then missed", x, d));
      end
      core_wait(100);
    end
    note($sformatf("hazards: %0d of 16 learns beside an install were reported", learned));
    cim_inject[2].push_back(release_cim(root));
    u_tm.standing[3] = 0;
    wait_trees_free(4000, "trees of the installs beside learns, one cycle apart");
    commit_cfg(c);
  endtask

  // A third flow of a full set on both lanes of one port drops two learns in
  // most cycles, more than the slice's count owed can hold if it is short
  task automatic hazards_learn_drop_stream(int cf, int cf1);
    int saved[$];
    int count_before;
    int count_after;
    int sent;
    note("hazards: a third flow of a full set on both lanes, 300 descriptors each, all counted in LEARN_DROPS");
    saved = steady;
    steady.delete();
    wait_quiet();
    core_wait(200);
    read_counter(REG_LEARN_DROPS, count_before);

    // Send the stream and wait for every pulse owed to reach the counter
    sent = 300;
    send(cf, sent);
    send(cf1, sent);
    wait_quiet();
    core_wait(2 * sent + 200);
    read_counter(REG_LEARN_DROPS, count_after);
    note($sformatf("hazards: LEARN_DROPS %0d before the stream, %0d after, %0d expected", count_before, count_after, count_before + 2 * sent));
    if (count_after != count_before + 2 * sent)
      fail($sformatf("LEARN_DROPS rose by %0d for %0d dropped learns", count_after - count_before, 2 * sent));
    steady = saved;
  endtask

  task automatic test_hazards();
    cfg_t c;
    int set_a;
    int set_b;
    int a;
    int b;
    int cf;
    int cf1;
    int d;
    int e2;
    int drops_before;
    int drops;
    logic [31:0] s;
    bring_up();
    c = base_cfg();
    c.scrub_gap = 4;
    commit_cfg(c);
    strict_cim = 1;
    set_a = urand(256);
    set_b = (set_a + 1 + urand(254)) % 256;
    hazards_dead_way(c, (set_a + 128) % 256 == set_b ? (set_a + 129) % 256 : (set_a + 128) % 256);

    note("hazards: both lanes learn into one set in one cycle (R2)");
    start_tree(1, "port 1");
    wait_live_trees(1, 3000, "tree on port 1");
    congest(1, u_tm.MODE_HOLD, 6144);
    a = new_flow(1, 0, 1, 2, set_a);
    b = new_flow(1, 1, 1, 3, set_a);
    for (int k = 0; k < 40 && (rules.last_kind(a) != 1 || rules.last_kind(b) != 1); k++) begin
      send(a);
      send(b);
      core_wait(4);
    end
    if (rules.last_kind(a) != 1 || rules.last_kind(b) != 1) fail("two flows learned into one set in one cycle did not both get isolated");
    hold_live[1] = 1;

    note("hazards: a third flow in a full set stays in its normal queue (case 1)");
    read_counter(REG_LEARN_DROPS, drops_before);
    cf = new_flow(1, 0, 1, 4, set_a);
    ft.flows[cf].must_normal = 1;
    cf1 = new_flow(1, 1, 1, 5, set_a);
    ft.flows[cf1].must_normal = 1;
    steady.push_back(a);
    steady.push_back(b);
    steady.push_back(cf);
    steady.push_back(cf1);
    steady_gap = 4;
    core_wait(300);
    read_counter(REG_LEARN_DROPS, drops);
    if (drops <= drops_before) fail("learns of a flow whose set is full were not counted in LEARN_DROPS");
    hazards_learn_drop_stream(cf, cf1);

    note("hazards: duplicate learns from back-to-back packets (R2)");
    d = new_flow(2, 0, 1, 1, set_b);
    send(d, 8);
    core_wait(40);
    wait_kind(d, 1, 200, "flow after back-to-back packets");
    e2 = new_flow(2, 1, 1, 6, set_b);
    wait_kind(e2, 1, 600, "second flow of a set after back-to-back learns");

    note("hazards: long pause with the scrubber running, live entries stay (case 1)");
    steady.push_back(d);
    steady.push_back(e2);
    pause_iq(1, 4'hF);
    core_wait(3500);
    pause_iq(1, 4'h0);
    core_wait(300);
    steady.delete();
    hold_live[1] = 0;
    congest(1, u_tm.MODE_FREE);
    wait_trees_free(4000, "release after the long pause");

    note("hazards: incast of new flows, release while it lasts (R4)");
    strict_cim = 0;
    start_tree(2, "port 2");
    wait_live_trees(1, 3000, "tree on port 2");
    traffic_all(1, 100, 60, 4'b0100);
    core_wait(1000);
    u_tm.rate[2] = 12;
    congest(2, u_tm.MODE_FREE);
    wait_trees_free(6000, "release during an incast");
    traffic_all(0);
    wait_quiet();
    u_tm.rate[2] = 2;
    strict_cim = 1;
    read_status(s);
    if (status_cmd_ack_max(s) > CMD_TO_ACK_LIMIT)
      fail($sformatf("STATUS.cmd_ack_max %0d after commands under load, limit %0d", status_cmd_ack_max(s), CMD_TO_ACK_LIMIT));

    note("hazards: install into a set whose entries are refreshed as their tree is freed (R2)");
    for (int r = 0; r < 4; r++) begin
      int p;
      int p2;
      int q;
      int set_c;
      logic [11:0] root;
      set_c = urand(256);
      start_tree(0, "port 0");
      wait_live_trees(1, 3000, "tree on port 0");
      congest(0, u_tm.MODE_HOLD, 6144);
      p = new_flow(2, 0, 0, 1, set_c);
      p2 = new_flow(2, 1, 0, 2, set_c);
      wait_kind(p, 1, 400, "refresh flow learned");
      wait_kind(p2, 1, 400, "second refresh flow learned");
      steady.push_back(p);
      steady.push_back(p2);
      steady_gap = 1;
      core_wait(1200);
      congest(0, u_tm.MODE_FREE);
      core_wait(c.hold + 30 + 15 * r);
      q = new_flow(2, 1, 0, 3, set_c);
      root = {5'h1B, 7'(40 + r)};
      cim_inject[0].push_back(isolate_cim(root, q));
      core_wait(400);
      steady.delete();
      steady_gap = 4;
      wait_kind(q, 1, 1500, "installed flow in a set of refreshed entries");
      cim_inject[0].push_back(release_cim(root));
      wait_trees_free(4000, "release of the installed flow");
    end
    hazards_install_meets_learn();
    hazards_install_beside_learn(c);
    drain_all("hazards");
  endtask

  // ---------------------------------------------------------------------
  // Run 9: tree index reuse and generation wrap

  // After a core reset every tree index counts as freed two scrub epochs
  // before epoch 0, that is in epoch 254 of the 8-bit count. Indices 0 to 3
  // are used and freed at once, so in epochs 254 and 255 the round robin
  // from index 4 passes over 124 indices refused as freed fewer than two
  // epochs ago before it reaches index 0. The bench cannot see the epochs.
  // It times 256 update slots of slice 0 and allocates 255.5 such spans
  // after the scrubber started. A pass reads one set in each slot and may
  // leave one more slot unused at its end, so an epoch lasts 256 or 257
  // slots, and either way the allocation falls in epoch 254 or 255.
  task automatic reuse_epoch_wrap(cfg_t c);
    cfg_t aging;
    longint started;
    longint slots[$];
    longint span;
    longint wrap_at;
    int calib;
    int probe;
    int late;
    note("reuse: allocation in scrub epoch 254, past 124 indices that count as freed in the last two epochs");
    aging = c;
    aging.scrub = 1;
    aging.scrub_gap = 16'd1;
    aging.hold = 16'd1;
    commit_cfg(aging);
    core_reset_pulse(RESET_MIN_CYCLES);
    wait_engine_ready();
    started = engine_ready_cyc;

    // Use indices 0 to 3, and free all but the tree of port 3, which keeps
    // its learn register and generation 1 until the end
    for (int e = 0; e < PORTS; e++) u_tm.standing[e] = 8192;
    wait_live_trees(4, 2000, "four trees after the core reset");
    for (int e = 0; e < 3; e++) u_tm.standing[e] = 0;
    wait_live_trees(1, 2000, "tree of port 3 after the core reset");

    // Time the slots that slice 0 takes while a descriptor waits on lane 0
    // in every cycle
    calib = new_flow(0, 0, 0, 0);
    send(calib, 1400);
    for (int k = 0; k < 1400 && slots.size() < 300; k++) begin
      @(negedge clk_core);
      if (desc_valid[0] && !desc_ready[0]) slots.push_back(cyc);
    end
    directed[0].delete();
    wait_quiet();
    if (slots.size() < 300) begin
      fail($sformatf("only %0d update slots of slice 0 in 1400 cycles of scrubbing", slots.size()));
      return;
    end
    span = slots[256] - slots[0];
    for (int k = 1; k < 44; k++)
      if (slots[k + 256] - slots[k] != span)
        fail($sformatf("256 slots of slice 0 take %0d and %0d cycles", span, slots[k + 256] - slots[k]));
    note($sformatf("reuse: 256 slots of slice 0 take %0d cycles, waiting for epoch 254", span));

    // Allocate a tree in epoch 254 or 255, and learn a flow to name its index
    wrap_at = started + (span * 511) / 2;
    if (wrap_at > cyc) core_wait(int'(wrap_at - cyc));
    u_tm.standing[0] = 8192;
    wait_live_trees(2, 2000, "tree allocated in epoch 254");
    probe = new_flow(1, 0, 0, 2);
    wait_kind(probe, 1, 400, "flow of the tree allocated in epoch 254");
    for (int k = 0; k < 100 && ft.flows[probe].reported_tree < 0; k++) core_wait(4);
    note($sformatf("reuse: the tree allocated in epoch 254 has index %0d", ft.flows[probe].reported_tree));
    if (ft.flows[probe].reported_tree != 0 && ft.flows[probe].reported_tree != 4)
      fail($sformatf("tree index %0d allocated in epoch 254, round robin from index 4 gives 4, or 0 past the refused indices",
                     ft.flows[probe].reported_tree));

    // Index 0 now has generation 2, and its activate must leave the learn
    // register of port 3 at generation 1
    late = new_flow(0, 1, 3, 4);
    wait_kind(late, 1, 400, "flow of port 3 learned after a tree of generation 2 was activated");
    u_tm.standing[0] = 0;
    u_tm.standing[3] = 0;
    wait_trees_free(3000, "tree allocated in epoch 254");
    commit_cfg(c);
  endtask

  // The churned tree of port e drains while slice 0 sends on lane 1 alone,
  // through way 1 of a set that it shares with an earlier flow, or through
  // way 0. Only lane 1 then sets the tree's assignment bit behind the drain
  // marker, and the check must be answered with a final marker. Each tree
  // index has its own decode of the assignment bits, so the case is taken
  // on two indices of the churn, way 1 on tree 32 and way 0 on tree 111.
  task automatic churn_lane1_release(cfg_t c, int e, int tree, bit second_way);
    int w0;
    int w1;
    int f;
    int q;
    longint since;
    note($sformatf("reuse: tree %0d drains while slice 0 hits way %0d of it on lane 1 alone (R1)", tree, second_way));
    w0 = new_flow(0, 1, e, 6, unused_set(0, 8000));
    wait_kind(w0, 1, 400, "flow of way 0 learned");
    f = w0;
    if (second_way) begin
      w1 = new_flow(0, 1, e, 7, ft.flows[w0].set);
      wait_kind(w1, 1, 400, "flow of way 1 learned");
      f = w1;
    end
    q = 4 * e + rules.st[f].iq;

    // Release the tree with its queues paused, and stop the flow a few
    // packets after the drain marker of slice 0
    since = cyc;
    steady.push_back(f);
    steady_gap = 4;
    pause_iq(e, 4'hF);
    congest(e, u_tm.MODE_FREE);
    for (int k = 0; k < c.hold + 600 && drain_sent_at[0][q] < since; k++) core_wait(1);
    core_wait(12);
    steady.delete();
    wait_quiet();
    pause_iq(e, 4'h0);
    for (int k = 0; k < 600 && final_sent_at[0][q] < since; k++) core_wait(1);
    if (drain_sent_at[0][q] < since)
      fail($sformatf("slice 0 sent no drain marker for tree %0d, so the case did not line up", tree));
    else if (final_sent_at[0][q] < since)
      fail($sformatf("slice 0 sent no final marker for tree %0d, although lane 1 hit way %0d of it behind the drain marker", tree, second_way));
  endtask

  task automatic test_reuse();
    cfg_t c;
    int f;
    int f2;
    int tx;
    int allocs_start;
    int state[3];
    int churn[3];
    int churn_tree[3];
    longint since[3];
    longint limit;
    int trees;
    int sid;
    int first_tree;
    longint reported_before;
    int churn_flows[3][PORTS];
    bit churn_ready;
    int churn_round;
    longint held_at;
    int late;
    bit wrapped;
    bit lane1_done[128];
    bring_up();
    c = base_cfg();
    c.scrub_gap = 1;
    c.hold = 16;
    commit_cfg(c);
    strict_cim = 1;
    for (int p = 0; p < PORTS; p++) mac_ready_pct[p] = 100;

    note("reuse: a hit on a freed tree is a miss (R5)");
    start_tree(2, "port 2");
    f = new_flow(0, 0, 2, 1);
    wait_kind(f, 1, 600, "flow of the first tree");
    for (int k = 0; k < 100 && ft.flows[f].reported_tree < 0; k++) core_wait(4);
    first_tree = ft.flows[f].reported_tree;
    congest(2, u_tm.MODE_FREE);
    wait_trees_free(3000, "first tree on port 2");
    wait_kind(f, 0, 600, "flow after its tree was freed");
    reported_before = ft.flows[f].reported;
    start_tree(2, "port 2 again");
    wait_kind(f, 1, 600, "flow learned again by the next tree");
    for (int k = 0; k < 100 && ft.flows[f].reported == reported_before; k++) core_wait(4);
    note($sformatf("reuse: the first two trees after the reset have indices %0d and %0d", first_tree, ft.flows[f].reported_tree));
    if (first_tree < 0 || ft.flows[f].reported == reported_before)
      fail("the trees of the first two allocations were not reported");
    else if (ft.flows[f].reported_tree != (first_tree + 1) % 128)
      fail($sformatf("tree index %0d allocated after index %0d, which round robin over unused indices does not give",
                     ft.flows[f].reported_tree, first_tree));
    congest(2, u_tm.MODE_FREE);
    wait_trees_free(3000, "second tree on port 2");

    note("reuse: a stale entry never hits after its tree index wraps (case 5)");
    start_tree(3, "port 3");
    f2 = new_flow(1, 0, 3, 2);
    wait_kind(f2, 1, 600, "flow of the tree that will wrap");
    for (int k = 0; k < 100 && ft.flows[f2].reported_tree < 0; k++) core_wait(4);
    tx = ft.flows[f2].reported_tree;
    if (tx < 0) fail("the tree index of the flow was never reported");
    congest(3, u_tm.MODE_FREE);
    wait_trees_free(3000, "tree of the stale entry");
    wait_kind(f2, 0, 600, "flow after its tree was freed");
    ft.flows[f2].must_normal = 1;
    allocs_start = tree_allocs[tx < 0 ? 0 : tx];
    note($sformatf("reuse: stale entry of tree %0d, churning trees until the index is allocated four more times", tx));

    for (int e = 0; e < 3; e++) state[e] = 0;
    trees = 0;
    churn_round = 0;
    held_at = -1;
    late = -1;
    limit = cyc + 60000;
    while (tx >= 0 && tree_allocs[tx] < allocs_start + 4 && cyc < limit) begin
      for (int e = 0; e < 3; e++) begin
        case (state[e])
          0: begin
            congest(e, u_tm.MODE_PAUSE);
            for (int k = 0; k < 20; k++) send(new_flow((e + k) % 4, 1, e, k % 8));
            churn[e] = new_flow(urand(4), 0, e, urand(8));
            for (int p = 0; p < PORTS; p++) churn_flows[e][p] = new_flow(p, 0, e, urand(8));
            churn_tree[e] = -1;
            since[e] = cyc;
            state[e] = 1;
          end
          1: begin
            send(churn[e]);
            churn_ready = ft.flows[churn[e]].reported_tree >= 0 && rules.last_kind(churn[e]) == 1;
            for (int p = 0; p < PORTS; p++) begin
              if (churn_round % 2 == 0) send(churn_flows[e][p]);
              if (ft.flows[churn_flows[e][p]].reported_tree < 0 || rules.last_kind(churn_flows[e][p]) != 1) churn_ready = 0;
            end
            if (churn_ready) begin
              churn_tree[e] = ft.flows[churn[e]].reported_tree;
              if ((churn_tree[e] == 32 || churn_tree[e] == 111) && !lane1_done[churn_tree[e]]) begin
                longint start;
                start = cyc;
                lane1_done[churn_tree[e]] = 1;
                churn_lane1_release(c, e, churn_tree[e], churn_tree[e] == 32);
                for (int o = 0; o < 3; o++) since[o] += cyc - start;
                since[e] = cyc;
                state[e] = 2;
              end else if (held_at < 0 && churn_tree[e] >= 120) begin
                held_at = cyc;
                since[e] = cyc;
                state[e] = 3;
              end else begin
                congest(e, u_tm.MODE_FREE);
                state[e] = 2;
              end
            end
          end
          3: begin
            // Hold a tree from the end of one round of the indices until
            // another port gets a tree of the next round, whose generation
            // differs. A later learn into the held tree must still hit.
            wrapped = 0;
            for (int o = 0; o < 3; o++)
              if (o != e && since[o] > held_at && ft.flows[churn[o]].reported_tree >= 0
                  && ft.flows[churn[o]].reported_tree < churn_tree[e]) wrapped = 1;
            if (wrapped) begin
              late = new_flow(0, 1, e, 5);
              since[e] = cyc;
              state[e] = 4;
            end else if (cyc - held_at > 20000) begin
              fail($sformatf("no tree of the next round of indices while tree %0d was held on port %0d", churn_tree[e], e));
              congest(e, u_tm.MODE_FREE);
              state[e] = 2;
            end else begin
              since[e] = cyc;
            end
          end
          4: begin
            send(late);
            if (rules.last_kind(late) == 1) begin
              note($sformatf("reuse: flow %0d learned into tree %0d on port %0d after a tree of the next round of indices", late, churn_tree[e], e));
              congest(e, u_tm.MODE_FREE);
              state[e] = 2;
            end else if (cyc - since[e] > 1000) begin
              fail($sformatf("flow %0d of slice 0 to port %0d, learned into tree %0d after another port got a tree of the next round of indices, never hit",
                             late, e, churn_tree[e]));
              congest(e, u_tm.MODE_FREE);
              state[e] = 2;
            end
          end
          2: begin
            // Every slice frees the tree before its release CIMs, so a
            // packet accepted after them misses
            if (!tree_open[churn_tree[e]]) begin
              for (int p = 0; p < PORTS; p++) begin
                normal_after[churn_flows[e][p]] = cyc;
                send(churn_flows[e][p]);
              end
              trees++;
              state[e] = 0;
              if (trees % 64 == 0) note($sformatf("reuse: %0d trees, index %0d allocated %0d times", trees, tx, tree_allocs[tx] - allocs_start));
            end else if (churn_round % 2 == 0) begin
              for (int p = 0; p < PORTS; p++) send(churn_flows[e][p]);
            end
          end
        endcase
        if (cyc - since[e] > 3000) begin
          fail($sformatf("churn on port %0d stuck in state %0d", e, state[e]));
          since[e] = cyc;
        end
      end
      if (trees % 8 == 0) send(f2);
      churn_round++;
      core_wait(4);
    end
    if (tx >= 0 && tree_allocs[tx] < allocs_start + 4)
      fail($sformatf("tree index %0d allocated only %0d more times in %0d trees", tx, tree_allocs[tx] - allocs_start, trees));
    note($sformatf("reuse: %0d trees churned", trees));
    if (held_at < 0) fail("no churned tree took an index of 120 or more, so no tree was held across the wrap of the indices");
    if (!lane1_done[32] || !lane1_done[111]) fail("trees 32 and 111 were not both churned, so the lane-1 drain case did not run on them");
    for (int k = 0; k < 20; k++) begin
      send(f2);
      core_wait(8);
    end
    drain_all("reuse");
    wait_trees_free(6000, "end of the reuse run");
    reuse_epoch_wrap(c);
  endtask

  // ---------------------------------------------------------------------
  // Run 10: markers across a core reset, overdue markers

  task automatic test_markers();
    cfg_t c;
    int m[PORTS];
    int z;
    int held;
    int stale;
    int stale_before;
    int ready_before;
    int drains_before;
    bring_up();
    c = base_cfg();
    c.marker_timeout = 16'd32;
    commit_cfg(c);
    expect_full_drain = 0;

    note("markers: drain markers held in a paused queue across a core reset (R6)");
    start_tree(1, "port 1");
    wait_live_trees(1, 3000, "tree on port 1");
    for (int s = 0; s < PORTS; s++) begin
      m[s] = new_flow(s, 0, 1, s);
      wait_kind(m[s], 1, 400, "flow of the tree");
    end
    congest(1, u_tm.MODE_HOLD, 6144);
    pause_iq(1, 4'hF);
    traffic_all(1, 50, 10, 4'b1101);
    congest(1, u_tm.MODE_FREE);
    core_wait(c.hold + 200);
    held = u_tm.markers_queued();
    note($sformatf("markers: %0d drain markers held", held));
    if (held < 4) fail($sformatf("only %0d drain markers held before the core reset", held));
    pause_iq(0, 4'hF);
    ready_before = engine_ready_events;
    core_reset_pulse(RESET_MIN_CYCLES);
    core_wait(1400);
    if (engine_ready_events != ready_before) fail("desc_ready rose while purge markers were held");
    for (int q = 0; q < 8; q++)
      if (purge_count[q] < 2) fail($sformatf("the overdue purge of queue %0d was not sent again", q));
    pause_iq(0, 4'h0);
    pause_iq(1, 4'h0);
    wait_engine_ready();
    core_wait(200);
    read_counter(REG_STALE_MARKERS, stale);
    note($sformatf("markers: %0d markers from before the reset returned, STALE_MARKERS %0d", stale_expected, stale));
    if (stale_expected == 0) fail("no marker from before the core reset returned after it");
    if (stale < stale_expected) fail($sformatf("STALE_MARKERS %0d, but %0d markers from before the reset returned", stale, stale_expected));
    start_tree(1, "port 1 after the reset");
    z = new_flow(2, 0, 1, 3);
    wait_kind(z, 1, 600, "flow of a tree on a purged queue");
    congest(1, u_tm.MODE_FREE);
    wait_trees_free(4000, "tree on a purged queue");

    note("markers: drain markers overdue for four timeouts, so that a fourth drain sent again would wrap the generation (M2)");
    start_tree(2, "port 2");
    z = new_flow(0, 0, 2, 5);
    wait_kind(z, 1, 600, "flow of the tree");
    steady.push_back(z);
    steady_gap = 8;
    congest(2, u_tm.MODE_HOLD, 6144);
    pause_iq(2, 4'hF);
    hold_live[2] = 1;
    drains_before = drain_markers_sent;
    read_counter(REG_STALE_MARKERS, stale_before);
    congest(2, u_tm.MODE_FREE);
    // Timeouts of 512, 1024, 2048 and 4096 cycles, each sent-again drain doubling it
    core_wait(c.hold + 8400);
    if (drain_markers_sent < drains_before + 8)
      fail($sformatf("%0d drain markers for a release whose markers stayed overdue, expected them sent again", drain_markers_sent - drains_before));
    hold_live[2] = 0;
    pause_iq(2, 4'h0);
    wait_kind(z, 0, 4000, "flow after an overdue release");
    steady.delete();
    wait_trees_free(4000, "overdue release");
    read_counter(REG_STALE_MARKERS, stale);
    if (stale <= stale_before) fail("markers of an old generation were not counted in STALE_MARKERS");
    markers_one_slice_overdue(c);
    markers_lost_for_good(c);
    markers_drain_of_freed_tree(c);
    markers_long_pauses(c, SHORT_RUN_CYCLES);
    markers_long_pauses(c, BOUNDED_RUN_CYCLES);
    markers_long_pauses(c, FEW_RUN_CYCLES);
    markers_purge_short_runs(c, 2, 1);
    markers_each_slice_lost(c);
    markers_stale_bursts();
    drain_all("markers");
  endtask

  // Lane 1 of slice 1 is kept busy, so that its drain marker leaves after
  // those of the other slices. The queue pauses with that marker at its head.
  task automatic markers_one_slice_overdue(cfg_t c);
    int q;
    longint held_at;
    longint sent_before[PORTS];
    note("markers: the drain marker of slice 1 alone is overdue, drain is sent again to slice 1 only");
    traffic_all(0);
    wait_quiet();
    start_tree(0, "port 0");
    wait_live_trees(1, 3000, "tree on port 0");
    traffic(3, 1, 100, 10, 4'b0100);
    for (int i = 0; i < 4; i++) u_tm.pause_before[0][i] = 1;
    congest(0, u_tm.MODE_FREE);
    q = -1;
    for (int k = 0; k < c.hold + 1000 && q < 0; k++) begin
      core_wait(1);
      for (int i = 0; i < 4; i++) if (u_tm.iq_paused[0][i]) q = i;
    end
    for (int i = 0; i < 4; i++) u_tm.pause_before[0][i] = -1;
    if (q < 0) begin
      fail("the drain marker of slice 1 never reached the head of its queue");
      traffic(3, 0);
      return;
    end
    held_at = cyc;
    for (int s = 0; s < PORTS; s++) sent_before[s] = drain_sent_at[s][q];
    for (int k = 0; k < 16 * c.marker_timeout + 1200 && drain_sent_at[1][q] == sent_before[1]; k++) core_wait(1);
    note($sformatf("markers: queue %0d held at the drain marker of slice 1, drain sent to it again %0d cycles later",
                   q, drain_sent_at[1][q] == sent_before[1] ? -1 : drain_sent_at[1][q] - held_at));
    if (drain_sent_at[1][q] == sent_before[1])
      fail($sformatf("queue %0d: the overdue drain marker of slice 1 was not asked for again", q));
    for (int s = 0; s < PORTS; s++) begin
      if (s == 1) continue;
      if (drain_back_at[s][q] < sent_before[s] || drain_back_at[s][q] > held_at)
        fail($sformatf("queue %0d: the drain marker of slice %0d did not return ahead of that of slice 1, so the case did not line up", q, s));
      else if (drain_sent_at[s][q] != sent_before[s])
        fail($sformatf("queue %0d: drain sent again to slice %0d, whose marker had returned", q, s));
    end
    traffic(3, 0);
    pause_iq(0, 4'h0);
    wait_trees_free(4000, "tree with one overdue slice");
  endtask

  // Drain markers of slice s through queue q from marker number first on
  function automatic void drains_of_slice(int s, int q, int first, ref int gens[$]);
    gens.delete();
    for (int id = first; id < marker_next; id++) begin
      if (!markers.exists(id)) continue;
      if (markers[id].sender != s || qa_kind(markers[id].value) != KIND_DRAIN || qa_final(markers[id].value)) continue;
      if (qa_queue_index(markers[id].value) == q) gens.push_back(qa_qgen(markers[id].value));
    end
  endfunction

  // Four downstream roots on port 2, each naming a new flow of its own slice
  task automatic markers_four_roots(int sid, output int flows[4], output logic [11:0] roots[4]);
    for (int k = 0; k < 4; k++) begin
      flows[k] = new_flow(k, 0, 2, k);
      roots[k] = {5'(sid), 7'(80 + k)};
      cim_inject[2].push_back(isolate_cim(roots[k], flows[k]));
    end
  endtask

  // Egress loses the drain marker of slice 1 for good, and the queue then
  // pauses at the first drain marker sent again, so that the timeout acts
  // three times and no more. The release ends once the late markers return.
  // The queue counts as free but goes to no new tree until a core reset.
  task automatic markers_lost_for_good(cfg_t c);
    int z;
    int iq;
    int q;
    int tree;
    int first;
    int gens[$];
    int named[4];
    logic [11:0] roots[4];
    int stale_before;
    int stale;
    int drops_before;
    int drops;
    bit used;
    logic [31:0] s;
    note("markers: egress loses the drain marker of slice 1 for good (V1)");
    wait_tm_empty();
    u_tm.standing[2] = 8192;
    wait_live_trees(1, 3000, "tree on port 2");
    z = new_flow(1, 0, 2, 6);
    wait_kind(z, 1, 400, "flow of the tree");
    for (int k = 0; k < 100 && ft.flows[z].reported_tree < 0; k++) core_wait(4);
    tree = ft.flows[z].reported_tree;
    iq = rules.st[z].iq;
    q = 4 * 2 + iq;
    read_counter(REG_STALE_MARKERS, stale_before);
    first = marker_next;
    u_tm.lose_drain[2] = 1;
    for (int i = 0; i < 4; i++) u_tm.pause_before[2][i] = 1;
    u_tm.standing[2] = 0;

    // Wait for the drain sent again three times, and then for one more timeout
    for (int k = 0; k < c.hold + 64 * c.marker_timeout + 1000; k += 16) begin
      drains_of_slice(1, q, first, gens);
      if (gens.size() >= 4) break;
      core_wait(16);
    end
    core_wait(16 * c.marker_timeout + 200);
    for (int i = 0; i < 4; i++) u_tm.pause_before[2][i] = -1;
    drains_of_slice(1, q, first, gens);
    note($sformatf("markers: queue %0d lost marker %h, drain sent to slice 1 %0d times", q, u_tm.lost_value, gens.size()));
    if (u_tm.lost_markers != 1 || qa_queue_index(u_tm.lost_value) != q)
      fail($sformatf("queue %0d: the drain marker of slice 1 was not lost (%0d lost, last %h)", q, u_tm.lost_markers, u_tm.lost_value));
    if (!u_tm.iq_paused[2][iq])
      fail($sformatf("queue %0d did not pause at a drain marker of slice 1 sent again", q));
    if (gens.size() != 4)
      fail($sformatf("queue %0d: drain sent to slice 1 %0d times with a marker lost and the rest late, expected 4 (three times again)", q, gens.size()));
    for (int k = 1; k < gens.size(); k++)
      if (gens[k] != (gens[k - 1] + 1) % 4)
        fail($sformatf("queue %0d: drain sent again with generation %0d after %0d", q, gens[k], gens[k - 1]));
    read_status(s);
    if (status_live_trees(s) != 1 || status_free_queues(s) != QUEUES - 1)
      fail($sformatf("STATUS %h while the markers of queue %0d are late, expected 1 live tree and %0d free queues", s, q, QUEUES - 1));

    // The late markers return, and the drain of the last generation ends the release
    pause_iq(2, 4'h0);
    wait_trees_free(4000, "release with a lost marker");
    wait_kind(z, 0, 400, "flow after a release with a lost marker");
    core_wait(100);
    if (tree < 0 || tree_open[tree])
      fail($sformatf("no release CIM for tree %0d after a release with a lost marker", tree));
    read_counter(REG_STALE_MARKERS, stale);
    if (stale != stale_before + 2)
      fail($sformatf("STALE_MARKERS went from %0d to %0d, expected the two late markers of older generations", stale_before, stale));

    // Three roots take the other queues of port 2, the fourth finds none
    read_counter(REG_CIM_DROPS, drops_before);
    markers_four_roots(28, named, roots);
    ft.flows[named[3]].must_normal = 1;
    for (int k = 0; k < 3; k++) begin
      wait_kind(named[k], 1, 1000, "flow of a downstream root beside the held queue");
      if (rules.st[named[k]].iq == iq)
        fail($sformatf("queue %0d given to a new tree while its lost marker is outstanding", q));
    end
    // The fourth flow stays normal, and a congestion start on port 2 makes no tree
    u_tm.standing[2] = 8192;
    for (int k = 0; k < c.hold + 300; k += 8) begin
      send(named[3]);
      core_wait(8);
    end
    wait_quiet();
    read_status(s);
    read_counter(REG_CIM_DROPS, drops);
    note($sformatf("markers: queue %0d held beside three roots on port 2, STATUS %h, CIM_DROPS %0d", q, s, drops));
    if (status_live_trees(s) != 3 || status_free_queues(s) != QUEUES - 3)
      fail($sformatf("STATUS %h with three trees on port 2 beside the held queue, expected 3 live trees and %0d free queues", s, QUEUES - 3));
    if (drops != drops_before + 1)
      fail($sformatf("CIM_DROPS went from %0d to %0d, expected the fourth root on port 2 dropped and counted", drops_before, drops));
    u_tm.standing[2] = 0;
    ft.flows[named[3]].must_normal = 0;
    for (int k = 0; k < 3; k++) cim_inject[2].push_back(release_cim(roots[k]));
    wait_trees_free(4000, "three roots beside the held queue");

    // A core reset gives the queue back
    core_reset_pulse(RESET_MIN_CYCLES);
    wait_engine_ready();
    read_counter(REG_CIM_DROPS, drops_before);
    markers_four_roots(29, named, roots);
    used = 0;
    for (int k = 0; k < 4; k++) begin
      wait_kind(named[k], 1, 1000, "flow of a downstream root after the core reset");
      if (rules.st[named[k]].iq == iq) used = 1;
    end
    read_counter(REG_CIM_DROPS, drops);
    note($sformatf("markers: after the core reset queue %0d %s", q, used ? "takes a root again" : "is still held"));
    if (!used || drops != drops_before)
      fail($sformatf("queue %0d not given back by the core reset (CIM_DROPS from %0d to %0d)", q, drops_before, drops));
    for (int k = 0; k < 4; k++) cim_inject[2].push_back(release_cim(roots[k]));
    wait_trees_free(4000, "four roots after the core reset");
  endtask

  // A downstream root on every isolation queue, released together. Egress
  // loses the drain marker of slice (q + r) % 4 of queue q, so that this
  // slice alone waits for a marker once the others have ended their parts.
  // Drain must be sent again to it after MARKER_TIMEOUT. The lost markers
  // hold every queue, and a core reset gives them back.
  task automatic markers_one_slice_lost(cfg_t fast, int r);
    int flows[PORTS][4];
    logic [11:0] roots[PORTS][4];
    int lost_from[QUEUES];
    int drains_before[QUEUES];
    longint started;
    longint lost_at[QUEUES];
    longint resent_at[QUEUES];
    longint last_back[QUEUES];
    int resent;
    int s;
    note($sformatf("markers: sixteen trees released together, slice (q + %0d) %% 4 of each queue q loses its drain marker", r));

    // Make a downstream root on every isolation queue
    for (int e = 0; e < PORTS; e++)
      for (int k = 0; k < 4; k++) begin
        flows[e][k] = new_flow(k, 0, e, k);
        roots[e][k] = {5'h1B, 7'(16 * r + 4 * e + k)};
        cim_inject[e].push_back(isolate_cim(roots[e][k], flows[e][k]));
      end
    wait_live_trees(QUEUES, 1000, "a root on every queue");

    // Lose one drain marker of every queue and release every root
    for (int q = 0; q < QUEUES; q++) begin
      lost_from[q] = (q + r) % 4;
      u_tm.lose_drain_of[q / 4][q % 4] = lost_from[q];
      drains_before[q] = drains_of[q];
      lost_at[q] = -1;
      resent_at[q] = -1;
    end
    started = cyc;
    for (int e = 0; e < PORTS; e++)
      for (int k = 0; k < 4; k++) cim_inject[e].push_back(release_cim(roots[e][k]));

    // Wait for the lost marker and for drain sent again to its slice
    resent = 0;
    for (int k = 0; k < 16 * fast.marker_timeout + 1500 && resent < QUEUES; k++) begin
      core_wait(1);
      for (int q = 0; q < QUEUES; q++) begin
        s = lost_from[q];
        if (lost_at[q] < 0 && drain_sent_at[s][q] > started) begin
          lost_at[q] = drain_sent_at[s][q];
        end else if (lost_at[q] >= 0 && resent_at[q] < 0 && drain_sent_at[s][q] > lost_at[q]) begin
          resent_at[q] = drain_sent_at[s][q];
          resent++;
        end
      end
    end

    // Check each queue: the other slices' markers returned, the slice of the
    // lost marker alone was asked again, and not before MARKER_TIMEOUT
    // after the last marker of the queue returned
    for (int q = 0; q < QUEUES; q++) begin
      s = lost_from[q];
      last_back[q] = -1;
      if (u_tm.lose_drain_of[q / 4][q % 4] >= 0) begin
        fail($sformatf("queue %0d: the drain marker of slice %0d was never lost, so the case did not line up", q, s));
        u_tm.lose_drain_of[q / 4][q % 4] = -1;
        continue;
      end
      for (int o = 0; o < PORTS; o++) begin
        if (o == s) continue;
        if (drain_back_at[o][q] < started)
          fail($sformatf("queue %0d: the drain marker of slice %0d did not return, so the case did not line up", q, o));
        else if (drain_back_at[o][q] > last_back[q])
          last_back[q] = drain_back_at[o][q];
      end
      if (resent_at[q] < 0)
        fail($sformatf("queue %0d: the lost drain marker of slice %0d was not asked for again", q, s));
      else if (resent_at[q] - last_back[q] <= 16 * (fast.marker_timeout - 1))
        fail($sformatf("queue %0d: drain sent again to slice %0d %0d cycles after the last returned marker, before MARKER_TIMEOUT %0d",
                       q, s, resent_at[q] - last_back[q], fast.marker_timeout));
      else if (resent_at[q] - last_back[q] > 16 * fast.marker_timeout + CHECK_CYCLES)
        fail($sformatf("queue %0d: drain sent again to slice %0d %0d cycles after the last returned marker, MARKER_TIMEOUT %0d allows %0d with the checks",
                       q, s, resent_at[q] - last_back[q], fast.marker_timeout, 16 * fast.marker_timeout + CHECK_CYCLES));
    end
    note($sformatf("markers: %0d queues asked their slice again, from %0d to %0d cycles after their last returned marker",
                   resent, min_wait(resent_at, last_back), max_wait(resent_at, last_back)));

    // Let every release end, then check that no other slice was asked again
    wait_trees_free(4000, "releases with a lost drain marker on every queue");
    for (int q = 0; q < QUEUES; q++)
      if (drains_of[q] - drains_before[q] != PORTS + 1)
        fail($sformatf("queue %0d: %0d drain markers for a release with one marker lost, expected %0d", q, drains_of[q] - drains_before[q], PORTS + 1));

    // Give the held queues back
    core_reset_pulse(RESET_MIN_CYCLES);
    wait_engine_ready();
  endtask

  function automatic longint min_wait(longint at[QUEUES], longint from[QUEUES]);
    longint m;
    m = -1;
    for (int q = 0; q < QUEUES; q++)
      if (at[q] >= 0 && from[q] >= 0 && (m < 0 || at[q] - from[q] < m)) m = at[q] - from[q];
    return m;
  endfunction

  function automatic longint max_wait(longint at[QUEUES], longint from[QUEUES]);
    longint m;
    m = -1;
    for (int q = 0; q < QUEUES; q++)
      if (at[q] >= 0 && from[q] >= 0 && at[q] - from[q] > m) m = at[q] - from[q];
    return m;
  endfunction

  task automatic markers_each_slice_lost(cfg_t c);
    cfg_t fast;
    wait_quiet();
    wait_tm_empty();
    fast = c;
    fast.marker_timeout = 16'd8;
    commit_cfg(fast);
    for (int r = 0; r < PORTS; r++) markers_one_slice_lost(fast, r);
    commit_cfg(c);
  endtask

  // Return stale words on all four ports in the same cycles, in bursts with
  // quiet gaps and then as a steady stream. The engine takes up to four a
  // cycle but STALE_MARKERS counts one a cycle, so the count lags each burst
  // by up to three times its length.
  function automatic logic [15:0] stale_word(int e, int k, bit mixed);
    logic [15:0] w;
    w = 16'(rnd()) & 16'hFFE0;
    if (!mixed || k % 3 == 0) begin
      w[15:14] = 2'(KIND_NORMAL);
    end else if (k % 3 == 1) begin
      w[15:14] = 2'(KIND_ISOLATE);
      w[13:12] = 2'(e);
    end else begin
      w[15:14] = 2'(KIND_DRAIN + k % 2);
      w[13:12] = 2'(e + 1 + k % 3);
    end
    return w;
  endfunction

  task automatic markers_stale_bursts();
    int lengths[5] = '{1, 2, 4, 8, 256};
    int stale_before;
    int stale;
    note("markers: stale words on all four ports in the same cycles, in bursts of 1, 2, 4 and 8 cycles and a stream of 256");
    wait_tm_empty();
    core_wait(64);
    for (int b = 0; b < 5; b++) begin
      read_counter(REG_STALE_MARKERS, stale_before);

      // Queue the burst on every port at once
      @(negedge clk_core);
      for (int k = 0; k < lengths[b]; k++)
        for (int e = 0; e < PORTS; e++) u_tm.put_stale(e, stale_word(e, k, lengths[b] > 8));

      // Wait for the last pulse and the status copy
      core_wait(PORTS * lengths[b] + 100);
      read_counter(REG_STALE_MARKERS, stale);
      note($sformatf("markers: burst of %0d cycles, %0d stale words, STALE_MARKERS from %0d to %0d",
                     lengths[b], PORTS * lengths[b], stale_before, stale));
      if (stale != stale_before + PORTS * lengths[b])
        fail($sformatf("STALE_MARKERS went from %0d to %0d for %0d stale words returned on all four ports in %0d cycles",
                       stale_before, stale, PORTS * lengths[b], lengths[b]));
    end
  endtask

  // Flow F of slice 0 moves from tree A to tree B through way 1 of its set
  // while A's final marker waits in A's paused queue. Drain sent again to
  // slice 0 for A must leave A free, so that F's dead entry in way 0 stays
  // dead and F stays in B's queue, behind the final marker.
  task automatic markers_drain_of_freed_tree(cfg_t c);
    cfg_t quiet;
    int e;
    int f;
    int iq_a;
    int iq_b;
    int q_a;
    longint since;
    longint final_at;
    longint again_at;
    note("markers: drain sent again to slice 0 after it freed tree A, while its flow F hits tree B through way 1");
    traffic_all(0);
    wait_quiet();
    wait_tm_empty();

    // Keep the scrubber from clearing F's dead entry in way 0
    quiet = c;
    quiet.scrub = 0;
    commit_cfg(quiet);

    // Learn F into way 0 for local tree A
    e = 3;
    start_tree(e, "tree A on port 3");
    wait_live_trees(1, 3000, "tree A on port 3");
    f = new_flow(0, 0, e, 2, unused_set(0, cyc - core_release_cyc));
    wait_kind(f, 1, 400, "F learned into tree A");
    iq_a = rules.st[f].iq;
    q_a = 4 * e + iq_a;

    // Release A with F sending in every cycle, and pause A's queue behind
    // the drain marker of slice 0, so that its final marker waits there
    since = cyc;
    steady.push_back(f);
    steady_gap = 1;
    u_tm.pause_behind[e][iq_a] = 0;
    congest(e, u_tm.MODE_FREE);
    for (int k = 0; k < c.hold + 800 && final_sent_at[0][q_a] < since; k++) core_wait(1);
    final_at = final_sent_at[0][q_a];
    if (final_at < since) begin
      fail($sformatf("queue %0d: slice 0 sent no final marker for tree A, so the case did not line up", q_a));
      steady.delete();
      pause_iq(e, 4'h0);
      u_tm.pause_behind[e][iq_a] = -1;
      commit_cfg(c);
      return;
    end
    if (!u_tm.iq_paused[e][iq_a]) fail($sformatf("queue %0d did not pause behind the drain marker of slice 0", q_a));

    // F's held packets congest the port again, and F is learned into B
    for (int k = 0; k < 1000 && !(rules.last_kind(f) == 1 && rules.st[f].iq != iq_a); k++) core_wait(1);
    iq_b = rules.st[f].iq;
    note($sformatf("markers: final marker of slice 0 for queue %0d sent in cycle %0d, F isolated to queue %0d from cycle %0d",
                   q_a, final_at, 4 * e + iq_b, rules.st[f].queue_start));
    if (rules.last_kind(f) != 1 || iq_b == iq_a)
      fail($sformatf("F was not learned into a second tree on port %0d, so the case did not line up", e));

    // Wait for the overdue drain to slice 0, then for F's next packets
    for (int k = 0; k < 16 * c.marker_timeout + 400 && drain_sent_at[0][q_a] <= final_at; k++) core_wait(1);
    again_at = drain_sent_at[0][q_a];
    if (again_at <= final_at)
      fail($sformatf("queue %0d: drain was not sent again to slice 0, so the case did not line up", q_a));
    core_wait(100);
    note($sformatf("markers: drain sent again to slice 0 in cycle %0d", again_at));
    if (rules.last_kind(f) != 1 || rules.st[f].iq != iq_b)
      fail($sformatf("F left queue %0d after the drain sent again to slice 0 for the tree that it had freed (last kind %0d, queue %0d)",
                     4 * e + iq_b, rules.last_kind(f), 4 * e + rules.st[f].iq));

    // Run A's queue again and release B. The order of F's packets is
    // checked as they leave.
    steady.delete();
    steady_gap = 4;
    pause_iq(e, 4'h0);
    u_tm.pause_behind[e][iq_a] = -1;
    wait_trees_free(4000, "trees A and B");
    wait_tm_empty();
    commit_cfg(c);
  endtask

  // Sixteen downstream roots, one on every isolation queue, each with a flow
  // that keeps sending. Every queue runs for run_cycles of every
  // PAUSE_PERIOD cycles at its own phase, with pauses much longer than
  // MARKER_TIMEOUT, while all sixteen trees are released together.
  //
  // The release has a bound only when a run gives back everything queued
  // before it. That is up to 16 markers (four generations from four slices)
  // and one packet of the queue's flow every 32 cycles, 17 in a period.
  // Egress takes two items of a port in a cycle and at most one marker, so
  // every cycle takes a marker or two packets, and 16 + 9 = 25 cycles empty
  // the queue while the port's normal queues are idle. BOUNDED_RUN_CYCLES is
  // 32, the phase step, so that the runs of two queues never overlap, and
  // run_emptied checks each run. Runs of SHORT_RUN_CYCLES can't empty the
  // queue, so there every release must only end.
  //
  // FEW_RUN_CYCLES is shorter than the markers that a release keeps in a
  // queue (four from each slice), so that a run can return only older
  // generations while the current one waits behind them. The release must
  // still end, because a drain is sent again only after a whole timeout
  // without a returned marker, and each one doubles that timeout.
  localparam int PAUSE_PERIOD = 520;
  localparam int SHORT_RUN_CYCLES = 18;
  localparam int BOUNDED_RUN_CYCLES = 32;
  localparam int FEW_RUN_CYCLES = 8;

  bit pausing;
  int run_cycles;

  task automatic pause_in_turn();
    longint run_from[QUEUES];
    bit paused;
    int q;
    for (q = 0; q < QUEUES; q++) run_from[q] = -1;
    while (pausing) begin
      for (int e = 0; e < PORTS; e++)
        for (int i = 0; i < 4; i++) begin
          q = 4 * e + i;
          paused = ((cyc + 32 * q) % PAUSE_PERIOD) >= run_cycles;
          if (!paused && u_tm.iq_paused[e][i]) run_from[q] = cyc;
          if (paused && !u_tm.iq_paused[e][i] && run_from[q] >= 0 && run_cycles >= BOUNDED_RUN_CYCLES)
            run_emptied(e, i, run_from[q]);
          u_tm.iq_paused[e][i] = paused;
        end
      @(negedge clk_core);
    end
    for (int e = 0; e < PORTS; e++) pause_iq(e, 4'h0);
  endtask

  // Check that a run gave back every marker queued before it, as the bound
  // of the release assumes
  function automatic void run_emptied(int e, int i, longint from);
    foreach (u_tm.isolation_queue[e][i][k])
      if (u_tm.isolation_queue[e][i][k].marker && u_tm.isolation_queue[e][i][k].arrived <= from) begin
        fail($sformatf("queue %0d: a run of %0d cycles left marker %h, queued in cycle %0d, so the case did not line up",
                       4 * e + i, run_cycles, u_tm.isolation_queue[e][i][k].value, u_tm.isolation_queue[e][i][k].arrived));
        return;
      end
  endfunction

  task automatic markers_long_pauses(cfg_t c, int run);
    cfg_t fast;
    int flows[PORTS][4];
    logic [11:0] roots[PORTS][4];
    int drains_before[QUEUES];
    int stale_before;
    int stale;
    int bound;
    int first;
    longint longest;
    longint released_at;
    longint ended;
    logic [31:0] s;
    note($sformatf("markers: sixteen trees released together, each queue paused %0d of every %0d cycles, MARKER_TIMEOUT 8",
                   PAUSE_PERIOD - run, PAUSE_PERIOD));
    traffic_all(0);
    wait_quiet();
    wait_tm_empty();
    // Raise ON_THR out of reach, so that packets held behind final markers
    // start no local tree
    fast = c;
    fast.marker_timeout = 16'd8;
    for (int e = 0; e < PORTS; e++) begin
      fast.on_thr[e] = 20'hFFFFF;
      fast.off_thr[e] = 20'hFFFFF;
    end
    commit_cfg(fast);

    // Make a downstream root on every isolation queue
    for (int e = 0; e < PORTS; e++)
      for (int k = 0; k < 4; k++) begin
        flows[e][k] = new_flow(k, 0, e, k);
        roots[e][k] = {5'h19, 7'(96 + 4 * e + k)};
        cim_inject[e].push_back(isolate_cim(roots[e][k], flows[e][k]));
      end
    for (int e = 0; e < PORTS; e++)
      for (int k = 0; k < 4; k++) wait_kind(flows[e][k], 1, 1000, "flow of a root on every queue");
    wait_live_trees(QUEUES, 400, "a root on every queue");

    // Send a packet every 2 cycles over the sixteen flows, and pause the
    // queues in turn for one period before the release
    for (int e = 0; e < PORTS; e++)
      for (int k = 0; k < 4; k++) steady.push_back(flows[e][k]);
    steady_gap = 32;
    run_cycles = run;
    pausing = 1;
    fork
      pause_in_turn();
    join_none
    core_wait(PAUSE_PERIOD);
    for (int q = 0; q < QUEUES; q++) drains_before[q] = drains_of[q];
    read_counter(REG_STALE_MARKERS, stale_before);

    // Release all sixteen trees. A queue's first drain markers reach its
    // next run within one period. Markers return oldest first and restart
    // the timer, so no drain goes out in a run, and only a drain sent just
    // before the first run can leave some current markers behind for the
    // second. That run returns them, and a final marker that misses it
    // returns in the third run, with the drain sent again behind it. Every
    // release therefore ends within three periods and a run of its first
    // drain, which the last returned marker of its queue shows. This holds
    // only while each run empties its queue (see BOUNDED_RUN_CYCLES). With
    // shorter runs the current markers can stay behind older ones for some
    // runs, until the doubled timeout outlasts the pauses, so the release
    // must end within the wait below but no bound is checked.
    bound = 3 * PAUSE_PERIOD + run;
    first = marker_next;
    released_at = cyc;
    for (int e = 0; e < PORTS; e++)
      for (int k = 0; k < 4; k++) cim_inject[e].push_back(release_cim(roots[e][k]));
    ended = -1;
    for (int k = 0; k <= 16 * PAUSE_PERIOD && ended < 0; k += 16) begin
      read_status(s);
      if (status_live_trees(s) == 0 && status_free_queues(s) == QUEUES) ended = cyc;
      else core_wait(16);
    end
    if (ended < 0)
      fail($sformatf("releases under pauses longer than MARKER_TIMEOUT still running %0d cycles after the release CIMs (STATUS %h)",
                     cyc - released_at, s));
    else
      note($sformatf("markers: releases under long pauses ended %0d cycles after the release CIMs", ended - released_at));

    // Time each release from its first drain marker to its last returned marker
    longest = 0;
    for (int q = 0; q < QUEUES; q++) begin
      longint start;
      longint last;
      start = -1;
      last = -1;
      for (int id = first; id < marker_next; id++) begin
        if (!markers.exists(id) || qa_queue_index(markers[id].value) != q) continue;
        if (start < 0) start = markers[id].sent;
        if (markers[id].returned < 0) last = cyc;
        else if (markers[id].returned > last) last = markers[id].returned;
      end
      note($sformatf("markers: queue %0d drained from cycle %0d to %0d (%0d cycles), %0d drain markers",
                     q, start, last, last - start, drains_of[q] - drains_before[q]));
      if (start < 0) fail($sformatf("queue %0d: no drain marker after the release CIM of its root", q));
      else if (run >= BOUNDED_RUN_CYCLES && last - start > bound)
        fail($sformatf("queue %0d: release took %0d cycles from its first drain marker, the bound is %0d", q, last - start, bound));
      if (last - start > longest) longest = last - start;
    end
    if (run >= BOUNDED_RUN_CYCLES)
      note($sformatf("markers: longest release under long pauses %0d cycles, bound %0d", longest, bound));
    else
      note($sformatf("markers: longest release under long pauses %0d cycles, runs too short for a bound", longest));

    // Stop the pauses and the flows, and let every release end
    pausing = 0;
    core_wait(2);
    steady.delete();
    steady_gap = 4;
    wait_trees_free(4000, "releases after long pauses");

    // Forget the final markers of the freed queues, since the next case
    // gives its new trees the same queues and can draw the same generations
    for (int s = 0; s < PORTS; s++)
      for (int q = 0; q < QUEUES; q++) final_gen[s][q] = -1;
    read_counter(REG_STALE_MARKERS, stale);
    note($sformatf("markers: STALE_MARKERS went from %0d to %0d", stale_before, stale));
    wait_tm_empty();
    commit_cfg(c);
  endtask

  // A core reset while one isolation queue runs for PURGE_RUN_CYCLES of
  // every PAUSE_PERIOD cycles, from the cycle in which rst_core_n falls,
  // with MARKER_TIMEOUT 8. The purge is sent again during the first pause,
  // and a run gives back only two purge markers, so the purge ends only if
  // the purges sent again stop queueing new markers behind the current one.
  // desc_ready must then rise within a few runs.
  localparam int PURGE_RUN_CYCLES = 2;
  localparam int PURGE_RUN_LIMIT = 6 * PAUSE_PERIOD;

  bit purge_pausing;

  task automatic pause_one_queue(int e, int i, longint from);
    while (purge_pausing) begin
      u_tm.iq_paused[e][i] = ((cyc - from) % PAUSE_PERIOD) >= PURGE_RUN_CYCLES;
      @(negedge clk_core);
    end
    u_tm.iq_paused[e][i] = 0;
  endtask

  task automatic markers_purge_short_runs(cfg_t c, int e, int i);
    cfg_t fast;
    int stale_before;
    int stale;
    longint fell;
    note($sformatf("markers: core reset while queue %0d runs %0d of every %0d cycles, MARKER_TIMEOUT 8",
                   4 * e + i, PURGE_RUN_CYCLES, PAUSE_PERIOD));
    traffic_all(0);
    wait_quiet();
    wait_tm_empty();
    fast = c;
    fast.marker_timeout = 16'd8;
    commit_cfg(fast);
    read_counter(REG_STALE_MARKERS, stale_before);

    core_reset_assert();
    fell = cyc;
    purge_pausing = 1;
    fork
      pause_one_queue(e, i, fell);
    join_none
    repeat (8) @(negedge clk_core);
    core_reset_release();
    wait_engine_ready(PURGE_RUN_LIMIT);
    note($sformatf("markers: purge of queue %0d sent %0d times, %s %0d cycles after rst_core_n fell",
                   4 * e + i, purge_count[4 * e + i], purge_phase ? "still purging" : "ready", cyc - fell));
    if (purge_count[4 * e + i] < 2)
      fail($sformatf("queue %0d: purge sent %0d times, so the case did not pause it past a timeout",
                     4 * e + i, purge_count[4 * e + i]));
    purge_pausing = 0;
    core_wait(2);
    wait_tm_empty();
    read_counter(REG_STALE_MARKERS, stale);
    note($sformatf("markers: STALE_MARKERS went from %0d to %0d", stale_before, stale));
    commit_cfg(c);
  endtask

  // ---------------------------------------------------------------------
  // Run 11: CIMs in and out

  // Space the CIMs of each port by gaps of alternating parity, so that each
  // receive queue pops both of its entries after odd and even idle spells
  task automatic cim_renewals_at_gaps();
    int flows[PORTS][6];
    logic [11:0] roots[PORTS];
    note("cim: isolate CIMs of one root at changing gaps, each naming a new flow, on every port");
    for (int e = 0; e < PORTS; e++) begin
      roots[e] = {5'h18, 7'(40 + e)};
      for (int k = 0; k < 6; k++) begin
        flows[e][k] = new_flow(k % 4, 0, e, k);
        cim_inject[e].push_back(isolate_cim(roots[e], flows[e][k]));
        core_wait(24 + k);
      end
    end
    wait_live_trees(4, 400, "one downstream root on every port");
    for (int e = 0; e < PORTS; e++)
      for (int k = 0; k < 6; k++) wait_kind(flows[e][k], 1, 400, "flow named by an isolate CIM that renewed its root");
    for (int e = 0; e < PORTS; e++) cim_inject[e].push_back(release_cim(roots[e]));
    wait_trees_free(3000, "roots renewed at changing gaps");
  endtask

  // Return a stale drain or final marker naming each isolation queue of
  // every port in turn, from each slice and generation, one every 8 cycles
  // on each port, until cycle last_cycle
  task automatic stale_drains_until(longint last_cycle);
    int k;
    k = 0;
    while (cyc < last_cycle) begin
      for (int e = 0; e < PORTS; e++)
        u_tm.put_stale(e, qa_marker(KIND_DRAIN, e, k % 4, (k / 4) % 4, (k / 16) % 4, (k / 64) % 2));
      k++;
      core_wait(8);
    end
  endtask

  task automatic test_cim();
    cfg_t c;
    int stale;
    int stale_before;
    int named[20];
    longint isolated_from[20];
    int drains_before[QUEUES];
    int first;
    longint taken_first;
    longint stale_until;
    int a0;
    int a3;
    int b;
    int l;
    int n;
    int drops;
    int drops_before;
    logic [31:0] s;
    logic [11:0] root;
    bring_up();
    c = base_cfg();
    c.root_timeout = 16'd8;
    c.marker_timeout = 16'd16;
    commit_cfg(c);
    strict_cim = 1;

    note("cim: a downstream root names flow A on port 2, flow B stays normal (case 3)");
    a0 = new_flow(0, 0, 2, 1);
    a3 = same_flow(a0, 3, 1);
    b = new_flow(0, 1, 2, 1);
    ft.flows[b].must_normal = 1;
    send(a0, 2);
    send(a3, 2);
    send(b, 2);
    core_wait(40);
    root = {5'h1A, 7'd5};
    cim_inject[2].push_back(isolate_cim(root, a0));
    wait_kind(a0, 1, 1000, "named flow from slice 0");
    wait_kind(a3, 1, 1000, "named flow from slice 3");
    require_isolated(a0, 0);
    require_isolated(a3, 0);
    steady.push_back(a0);
    steady.push_back(a3);
    steady.push_back(b);
    core_wait(300);
    wait_live_trees(1, 200, "downstream tree");
    steady.delete();
    end_isolated(a0, "downstream tree");
    end_isolated(a3, "downstream tree");

    note("cim: release CIM of the downstream root");
    cim_inject[2].push_back(release_cim(root));
    wait_kind(a0, 0, 3000, "named flow after the release CIM");
    wait_kind(a3, 0, 3000, "named flow after the release CIM");
    wait_trees_free(3000, "release CIM");

    note("cim: a local tree follows its root downstream and stops learning");
    start_tree(2, "port 2");
    congest(2, u_tm.MODE_HOLD, 6144);
    l = new_flow(1, 0, 2, 2);
    wait_kind(l, 1, 600, "locally learned flow");
    root = {5'h1A, 7'd9};
    cim_inject[2].push_back(isolate_cim(root, a0));
    core_wait(300);
    hold_live[2] = 1;
    n = new_flow(3, 0, 2, 3);
    ft.flows[n].must_normal = 1;
    steady.push_back(l);
    steady.push_back(n);
    wait_kind(a0, 1, 1000, "named flow installed in the followed tree");
    core_wait(400);
    steady.delete();
    hold_live[2] = 0;

    note("cim: the downstream root times out");
    congest(2, u_tm.MODE_FREE);
    wait_kind(a0, 0, 6000, "named flow after ROOT_TIMEOUT", 16);
    wait_trees_free(6000, "root timeout");

    note("cim: repeated isolate CIMs renew the root");
    root = {5'h1A, 7'd17};
    cim_inject[2].push_back(isolate_cim(root, a0));
    wait_kind(a0, 1, 1000, "named flow");
    hold_live[2] = 1;
    steady.push_back(a0);
    steady_gap = 16;
    for (int k = 0; k < 4; k++) begin
      core_wait(1000);
      cim_inject[2].push_back(isolate_cim(root, a0));
    end
    steady.delete();
    steady_gap = 4;
    hold_live[2] = 0;
    wait_kind(a0, 0, 6000, "named flow once the CIMs stopped", 16);
    wait_trees_free(6000, "renewed root");

    note("cim: invalid kinds are dropped and counted");
    read_counter(REG_CIM_DROPS, drops_before);
    ft.flows[a0].must_normal = 1;
    cim_inject[2].push_back(cim_pack(0, {5'h1A, 7'd21}, ft.flows[a0].set, ft.flows[a0].sig));
    cim_inject[2].push_back(cim_pack(3, {5'h1A, 7'd22}, ft.flows[a0].set, ft.flows[a0].sig));
    for (int k = 0; k < 30; k++) begin
      send(a0);
      core_wait(8);
    end
    read_counter(REG_CIM_DROPS, drops);
    if (drops < drops_before + 2) fail($sformatf("CIM_DROPS went from %0d to %0d after two invalid CIMs", drops_before, drops));
    read_status(s);
    if (status_live_trees(s) != 0) fail($sformatf("STATUS %h: an invalid CIM made a tree", s));
    ft.flows[a0].must_normal = 0;
    cim_renewals_at_gaps();

    note("cim: four downstream roots on every port take all 16 queues, and a fifth finds none");
    read_counter(REG_CIM_DROPS, drops_before);
    read_counter(REG_STALE_MARKERS, stale_before);
    first = marker_next;
    for (int e = 0; e < PORTS; e++)
      for (int k = 0; k < 5; k++) named[5 * e + k] = new_flow(k % 4, 0, e, k);
    for (int k = 0; k < 20; k++) if (k % 5 != 4) steady.push_back(named[k]);
    steady_gap = 8;
    core_wait(40);
    for (int e = 0; e < PORTS; e++)
      for (int k = 0; k < 5; k++) cim_inject[e].push_back(isolate_cim({5'h19, 7'(8 * e + k)}, named[5 * e + k]));
    wait_live_trees(16, 2000, "four downstream roots on every port");

    // Return stale markers of every queue while the roots are active, and
    // stop short of the earliest ROOT_TIMEOUT. They must leave the root
    // timers alone, although the marker timer of a draining queue restarts
    // at each of them.
    taken_first = -1;
    for (int k = 0; k < 20; k++)
      if (k % 5 != 4 && (taken_first < 0 || root_taken_at[{5'h19, 7'(8 * (k / 5) + k % 5)}] < taken_first))
        taken_first = root_taken_at[{5'h19, 7'(8 * (k / 5) + k % 5)}];
    stale_until = taken_first + 256 * (c.root_timeout - 1) - 64;
    note($sformatf("cim: stale drain and final markers of all 16 queues returned until cycle %0d", stale_until));
    fork
      stale_drains_until(stale_until);
    join_none
    for (int k = 0; k < 20; k++) if (k % 5 != 4) wait_kind(named[k], 1, 400, "flow named by a downstream root");
    for (int k = 0; k < 20; k++) if (k % 5 != 4) isolated_from[k] = rules.st[named[k]].queue_start;
    core_wait(100);
    read_counter(REG_CIM_DROPS, drops);
    read_status(s);
    if (status_live_trees(s) != 16 || status_free_queues(s) != 0)
      fail($sformatf("STATUS %h after five downstream roots on every port, expected 16 trees", s));
    if (drops != drops_before + 4) fail($sformatf("CIM_DROPS went from %0d to %0d after four roots found no free queue", drops_before, drops));

    // Hold every queue past MARKER_TIMEOUT as the roots time out, while the
    // named flows keep sending
    note("cim: the 16 downstream roots time out with every queue paused and their flows sending");
    for (int e = 0; e < PORTS; e++) pause_iq(e, 4'hF);
    for (int q = 0; q < QUEUES; q++) drains_before[q] = drains_of[q];
    core_wait(c.root_timeout * 256 + 800);

    // Time each root's ROOT_TIMEOUT by the first drain marker of its queue.
    // The acceptance of its CIM comes before the allocation, and the first
    // isolated packet after it.
    for (int k = 0; k < 20; k++) begin
      int q;
      longint taken;
      longint drained;
      if (k % 5 == 4) continue;
      q = 4 * (k / 5) + rules.st[named[k]].iq;
      taken = root_taken_at[{5'h19, 7'(8 * (k / 5) + k % 5)}];
      drained = -1;
      for (int id = first; id < marker_next && drained < 0; id++)
        if (markers.exists(id) && qa_queue_index(markers[id].value) == q
            && qa_kind(markers[id].value) == KIND_DRAIN && !qa_final(markers[id].value))
          drained = markers[id].sent;
      if (drained < 0) begin
        fail($sformatf("queue %0d: no drain %0d cycles after its root's CIM, ROOT_TIMEOUT %0d", q, cyc - taken, c.root_timeout));
        continue;
      end
      note($sformatf("cim: queue %0d drained %0d cycles after its root's CIM and %0d after its first isolated packet",
                     q, drained - taken, drained - isolated_from[k]));
      if (drained - taken <= 256 * (c.root_timeout - 1))
        fail($sformatf("queue %0d: drained %0d cycles after its root's CIM, before ROOT_TIMEOUT %0d", q, drained - taken, c.root_timeout));
      else if (drained - isolated_from[k] > 256 * c.root_timeout + RELEASE_CYCLES)
        fail($sformatf("queue %0d: drained %0d cycles after its first isolated packet, ROOT_TIMEOUT %0d allows %0d with the release",
                       q, drained - isolated_from[k], c.root_timeout, 256 * c.root_timeout + RELEASE_CYCLES));
    end
    for (int e = 0; e < PORTS; e++) pause_iq(e, 4'h0);
    wait_trees_free(6000, "16 downstream roots");
    steady.delete();
    steady_gap = 4;
    for (int q = 0; q < QUEUES; q++)
      if (drains_of[q] - drains_before[q] < 8)
        fail($sformatf("queue %0d: %0d drain markers while its markers were overdue, expected a drain sent again", q, drains_of[q] - drains_before[q]));
    read_counter(REG_STALE_MARKERS, stale);
    if (stale <= stale_before) fail("no marker overdue while the queues were paused was counted in STALE_MARKERS");

    note("cim: a MAC that is not ready fills the transmit queue");
    strict_cim = 0;
    mac_ready_pct[1] = 0;
    start_tree(0, "port 0");
    congest(0, u_tm.MODE_HOLD, 6144);
    read_counter(REG_CIM_DROPS, drops_before);
    for (int k = 0; k < 60; k++) begin
      int id;
      id = new_flow(1, k % 2, 0, k % 8);
      send(id, 3);
      core_wait(6);
    end
    core_wait(400);
    read_counter(REG_CIM_DROPS, drops);
    if (drops <= drops_before) fail("CIMs to a MAC that is not ready were not dropped and counted");
    mac_ready_pct[1] = 40;
    core_wait(600);
    mac_ready_pct[1] = 100;
    congest(0, u_tm.MODE_FREE);
    wait_trees_free(4000, "tree with dropped CIMs");

    note("cim: nothing is sent with CONTROL.cim clear");
    c.cim = 0;
    commit_cfg(c);
    start_tree(3, "port 3");
    l = new_flow(0, 0, 3, 1);
    wait_kind(l, 1, 600, "flow learned with CIMs off");
    core_wait(300);
    congest(3, u_tm.MODE_FREE);
    wait_trees_free(4000, "tree with CIMs off");
    drain_all("cim");
  endtask


  // ---------------------------------------------------------------------
  // Start

  real fab_offset;

  // Edges fall on whole picoseconds, clk_core's at multiples of its half
  // period and clk_fab's at the offset plus multiples of its own
  function automatic bit clocks_meet(real core_ns, real fab_ns, real offset_ns);
    longint a;
    longint b;
    longint t;
    a = longint'(core_ns * 500.0);
    b = longint'(fab_ns * 500.0);
    while (b != 0) begin
      t = a % b;
      a = b;
      b = t;
    end
    return longint'(offset_ns * 1000.0) % a == 0;
  endfunction

  initial begin
    period_core = 1.176;
    period_fab = 2.5;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    trace_ahb = $test$plusargs("trace_ahb");
    trace_markers = $test$plusargs("trace_markers");
    if (!$value$plusargs("trace_flow=%d", trace_flow)) trace_flow = -1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 10;
    if (!$value$plusargs("period_ns=%f", period_core)) period_core = 1.176;
    rng = new(seed);
    u_tm.seed(seed);

    clk_core = 0;
    clk_fab = 0;
    rst_core_n = 0;
    rst_fab_n = 0;
    cyc = 0;
    fcyc = 0;
    errors = 0;
    finished = 0;
    noise = 0;
    rules = new(1000);
    ft = new();
    bus = new();
    qgens = new();
    regs = new();

    desc_valid = 0;
    cim_tx_ready = 0;
    cim_rx_valid = 0;
    noise_dep_valid = 0;
    noise_dep_data = 0;
    noise_drn_valid = 0;
    noise_drn_data = 0;
    m_addr = 9'h100;
    m_trans = 0;
    m_write = 0;
    m_size = 3'd2;
    m_burst = 0;
    m_prot = 0;
    m_wdata = 0;
    data_phase_owner = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    for (int i = 0; i < LANES; i++) begin
      lane_data[i] = 0;
      gen_on[i] = 0;
      gen_valid_pct[i] = 100;
      gen_new_pct[i] = 20;
      gen_egress[i] = 4'hF;
      cur_flow[i] = -1;
      cur_seq[i] = 0;
      accepted_now[i] = 0;
      ready_history[i] = 0;
    end
    gen_pool_max = 48;
    lat_uncontended_max = 0;
    lat_uncontended_count = 0;
    lat_max = 0;
    slots_off = 0;
    measuring = 0;
    measure_start = 0;
    measure_cycles = 0;
    for (int s = 0; s < PORTS; s++) begin
      cim_rx_word[s] = 0;
      rx_accepted[s] = 0;
      mac_ready_pct[s] = 100;
      tx_was_waiting[s] = 0;
      tx_last_word[s] = 0;
      cim_tx_count[s] = 0;
      port_accepts[s] = 0;
      hold_live[s] = 0;
    end
    cim_tx_isolates = 0;
    cim_tx_releases = 0;
    for (int k = 0; k < 4096; k++) root_injected[k] = 0;
    for (int k = 0; k < 128; k++) tree_branch[k] = 0;
    cim_allowed = 1;
    cim_off_since = 0;
    strict_cim = 0;
    probe_flow = -1;
    probe_sid = -1;
    probe_tree = -1;
    core_cfg = cfg_reset();
    core_settled();
    set_switch_ids(0, 0, 0);
    learn_slack = 300;
    learn_on_last = 0;
    core_epoch = 0;
    watch_core = 0;
    watch_fab = 0;
    core_reset_edges = 0;
    core_live = 0;
    core_release_cyc = -1;
    purge_phase = 0;
    engine_ready_cyc = -1;
    engine_ready_events = 0;
    marker_next = 0;
    for (int q = 0; q < QUEUES; q++) drains_of[q] = 0;
    for (int s = 0; s < PORTS; s++)
      for (int q = 0; q < QUEUES; q++) begin
        drain_sent_at[s][q] = -1;
        final_sent_at[s][q] = -1;
        drain_back_at[s][q] = -1;
        for (int g = 0; g < 4; g++) drain_back_epoch[s][q][g] = -1;
      end
    for (int s = 0; s < PORTS; s++)
      for (int e = 0; e < PORTS; e++) drain_seen[s][e] = -1;
    expect_full_drain = 1;
    group_limit = 400;
    stale_expected = 0;
    markers_sent = 0;
    markers_back = 0;
    finals_sent = 0;
    ahb_waits_ok = 0;
    ahb_dut_waits = 0;
    ahb_done = 0;
    ahb_active = 0;
    steady_gap = 4;
    accepts_total = 0;
    pairs_together = 0;
    lane_order_errors = 0;
    drain_markers_sent = 0;
    for (int t = 0; t < 128; t++) tree_allocs[t] = 0;
    core_reset_begin();

    // Start clk_fab 371 ps late, an odd number of picoseconds, so that no
    // clk_fab edge falls in the time step of a clk_core edge. The blocks of
    // the two clocks share the random numbers, the bus jobs and the CIM
    // queues, and Verilator orders two blocks that wake in one time step
    // differently from one build to the next (RTL or netlist).
    fab_offset = 0.371;
    if (clocks_meet(period_core, period_fab, fab_offset))
      fail($sformatf("clk_core %.3f ns and clk_fab %.3f ns started %.3f ns later have edges in the same time step",
                     period_core, period_fab, fab_offset));
    fork
      forever #(period_core / 2.0) clk_core = ~clk_core;
      begin
        #(fab_offset);
        forever #(period_fab / 2.0) clk_fab = ~clk_fab;
      end
    join_none

    note($sformatf("test %s, seed %0d, clk_core %.3f ns, clk_fab %.3f ns", test, seed, period_core, period_fab));
    case (test)
      "workload":  test_workload();
      "latency":   test_latency();
      "core_reset": test_core_reset();
      "fab_reset": test_fab_reset();
      "resets":    test_resets();
      "snapshot":  test_snapshot();
      "release":   test_release();
      "hazards":   test_hazards();
      "reuse":     test_reuse();
      "markers":   test_markers();
      "cim":       test_cim();
      "lanes":     test_lanes();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    real limit_us;
    // The reuse run waits for 255 scrub passes
    if (!$value$plusargs("watchdog_us=%f", limit_us)) limit_us = $test$plusargs("test=reuse") ? 800.0 : 400.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: the run did not end within %.0f us", limit_us));
    finished = 1;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
