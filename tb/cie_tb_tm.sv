// Traffic-manager model

`timescale 1ns/1ps

module cie_tb_tm (
  input  logic         clk_core,
  output logic [3:0]   dep_valid,
  output logic [127:0] dep_data,
  output logic [3:0]   drn_valid,
  output logic [63:0]  drn_data
);
  import cie_ref_pkg::*;

  localparam int MODE_FREE = 0;
  localparam int MODE_HOLD = 1;
  localparam int MODE_PAUSE = 2;

  typedef struct {
    bit marker;
    int flow;
    int seq;
    int ingress;
    int tc;
    longint stamp;
    logic [15:0] value;
    int id;
    int barrier;
    longint arrived;
    bit held;
  } item_t;

  item_t normal_queue[4][8][$];
  item_t isolation_queue[4][4][$];
  longint normal_stamps[4][8][4][$];
  int finals_waiting[4][4][$];

  int nq_mode[4];
  int nq_target[4];
  bit iq_paused[4][4];
  int pause_behind[4][4];
  int pause_before[4][4];
  int lose_drain[4];
  int lose_drain_of[4][4];
  int lost_markers;
  logic [15:0] lost_value;
  int rate[4];
  int pkt_bytes;
  int dep_gap;
  bit dep_on;
  int nq_count[4];
  int standing[4];

  longint stamp;
  int rotate[4];
  bit assist[4][8];
  longint departed_packets;
  longint departed_markers;
  longint held_isolated;
  longint rnd_state;

  string errors[$];
  string last_from[int];
  marker_return_t returned[$];
  logic [15:0] stale_words[4][$];
  cie_order order;

  initial begin
    order = new();
    stamp = 0;
    pkt_bytes = 256;
    dep_gap = 1;
    dep_on = 1;
    departed_packets = 0;
    departed_markers = 0;
    held_isolated = 0;
    rnd_state = 64'h2545_F491_4F6C_DD1D;
    lost_markers = 0;
    lost_value = 0;
    for (int e = 0; e < 4; e++) begin
      nq_mode[e] = MODE_FREE;
      nq_target[e] = 0;
      rate[e] = 2;
      rotate[e] = 0;
      nq_count[e] = 0;
      lose_drain[e] = -1;
      standing[e] = 0;
      for (int i = 0; i < 4; i++) begin
        iq_paused[e][i] = 0;
        pause_behind[e][i] = -1;
        pause_before[e][i] = -1;
        lose_drain_of[e][i] = -1;
      end
      for (int t = 0; t < 8; t++) assist[e][t] = 0;
    end
    dep_valid = 0;
    dep_data = 0;
    drn_valid = 0;
    drn_data = 0;
  end

  function automatic logic [31:0] rnd();
    rnd_state = rnd_state ^ (rnd_state << 13);
    rnd_state = rnd_state ^ (rnd_state >> 7);
    rnd_state = rnd_state ^ (rnd_state << 17);
    return rnd_state[31:0];
  endfunction

  function void seed(int s);
    rnd_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(s) * 64'd2862933555777941757;
    if (rnd_state == 0) rnd_state = 1;
  endfunction

  // Empty every queue, for a start from a random state
  function void clear();
    for (int e = 0; e < 4; e++) begin
      nq_count[e] = 0;
      for (int t = 0; t < 8; t++) begin
        normal_queue[e][t].delete();
        for (int s = 0; s < 4; s++) normal_stamps[e][t][s].delete();
      end
      for (int i = 0; i < 4; i++) isolation_queue[e][i].delete();
      for (int s = 0; s < 4; s++) finals_waiting[s][e].delete();
      stale_words[e].delete();
    end
    returned.delete();
  endfunction

  function int depth_bytes(int e);
    return nq_count[e] * pkt_bytes;
  endfunction

  function int normal_items(int e);
    return nq_count[e];
  endfunction

  function int isolated_items(int e, int i);
    return isolation_queue[e][i].size();
  endfunction

  function int items();
    int n;
    n = 0;
    for (int e = 0; e < 4; e++) begin
      n += nq_count[e];
      for (int i = 0; i < 4; i++) n += isolation_queue[e][i].size();
    end
    return n;
  endfunction

  // Markers still queued
  function int markers_queued();
    int n;
    n = 0;
    for (int e = 0; e < 4; e++)
      for (int i = 0; i < 4; i++)
        foreach (isolation_queue[e][i][k]) if (isolation_queue[e][i][k].marker) n++;
    return n;
  endfunction

  // Arrivals, in the order of the assignments
  function void put_packet(int egress, int kind, int tc, int iq, int flow, int seq, int ingress, longint cyc);
    item_t it;
    it.marker = 0;
    it.flow = flow;
    it.seq = seq;
    it.ingress = ingress;
    it.tc = tc;
    it.stamp = stamp;
    stamp = stamp + 1;
    it.value = 0;
    it.id = -1;
    it.arrived = cyc;
    it.held = 0;
    it.barrier = -1;
    if (finals_waiting[ingress][egress].size() > 0)
      it.barrier = finals_waiting[ingress][egress][finals_waiting[ingress][egress].size() - 1];
    if (kind == KIND_NORMAL) begin
      normal_queue[egress][tc].push_back(it);
      normal_stamps[egress][tc][ingress].push_back(it.stamp);
      nq_count[egress]++;
    end else begin
      isolation_queue[egress][iq].push_back(it);
    end
  endfunction

  function void put_marker(logic [15:0] value, int ingress, int id, longint cyc);
    item_t it;
    int e;
    int i;
    e = qa_egress(value);
    i = qa_iq(value);
    // Lose a chosen slice's next drain marker, of the port or of one
    // queue, as egress does when it flushes the marker with its queue
    if (qa_kind(value) == KIND_DRAIN && !qa_final(value) && (lose_drain[e] == ingress || lose_drain_of[e][i] == ingress)) begin
      if (lose_drain[e] == ingress) lose_drain[e] = -1;
      else lose_drain_of[e][i] = -1;
      lost_markers++;
      lost_value = value;
      return;
    end
    it.marker = 1;
    it.flow = -1;
    it.seq = -1;
    it.ingress = ingress;
    it.tc = 0;
    it.stamp = stamp;
    stamp = stamp + 1;
    it.value = value;
    it.id = id;
    it.arrived = cyc;
    it.held = 0;
    it.barrier = -1;
    isolation_queue[e][i].push_back(it);
    if (qa_kind(value) == KIND_DRAIN && qa_final(value)) finals_waiting[ingress][e].push_back(id);
  endfunction

  // Return a word that no marker sent, in the next cycle in which the port
  // returns no marker
  function void put_stale(int e, logic [15:0] value);
    stale_words[e].push_back(value);
  endfunction

  // Where a packet left from, for the messages
  function string where(item_t it, int e, int q, bit isolated);
    string s;
    s = $sformatf("(from %s queue %0d of port %0d, ingress %0d, arrived in cycle %0d", isolated ? "isolation" : "normal", q, e, it.ingress, it.arrived);
    s = {s, ")"};
    if (last_from.exists(it.flow)) s = {s, ", the later one ", last_from[it.flow]};
    return s;
  endfunction

  function string describe();
    string s;
    s = "";
    for (int e = 0; e < 4; e++) begin
      for (int t = 0; t < 8; t++)
        if (normal_queue[e][t].size() > 0) s = {s, $sformatf(" normal %0d/%0d: %0d items, head flow %0d barrier %0d;", e, t, normal_queue[e][t].size(), normal_queue[e][t][0].flow, normal_queue[e][t][0].barrier)};
      for (int i = 0; i < 4; i++)
        if (isolation_queue[e][i].size() > 0) s = {s, $sformatf(" isolation %0d/%0d%s: %0d items, head %s %h;", e, i, iq_paused[e][i] ? " paused" : "", isolation_queue[e][i].size(), isolation_queue[e][i][0].marker ? "marker" : "flow", isolation_queue[e][i][0].marker ? isolation_queue[e][i][0].value : 16'(isolation_queue[e][i][0].flow))};
      for (int t = 0; t < 4; t++) if (finals_waiting[t][e].size() > 0) s = {s, $sformatf(" finals from %0d to %0d waiting: %0d;", t, e, finals_waiting[t][e].size())};
    end
    return s;
  endfunction

  // Hold behind the final markers of the packet's ingress slice
  function bit past_finals(item_t it, int e);
    bit waiting;
    waiting = finals_waiting[it.ingress][e].size() > 0;
    return tm_past_final(it.barrier, waiting, waiting ? finals_waiting[it.ingress][e][0] : 0);
  endfunction

  function bit normal_ready(int e, int t);
    item_t it;
    if (normal_queue[e][t].size() == 0) return 0;
    if (nq_mode[e] == MODE_PAUSE) return 0;
    if (nq_mode[e] == MODE_HOLD && depth_bytes(e) <= nq_target[e] && !assist[e][t]) return 0;
    it = normal_queue[e][t][0];
    return past_finals(it, e);
  endfunction

  function bit isolated_ready(int e, int i, bit marker_done);
    item_t it;
    int n;
    if (isolation_queue[e][i].size() == 0 || iq_paused[e][i]) return 0;
    it = isolation_queue[e][i][0];
    // Pause the queue with a chosen slice's drain marker at its head, so
    // that this marker alone stays overdue
    if (it.marker && qa_kind(it.value) == KIND_DRAIN && !qa_final(it.value) && pause_before[e][i] == it.ingress) begin
      iq_paused[e][i] = 1;
      pause_before[e][i] = -1;
      return 0;
    end
    if (it.marker) return !marker_done;
    n = normal_stamps[e][it.tc][it.ingress].size();
    if (!past_finals(it, e)) begin
      isolation_queue[e][i][0].held = 1;
      return 0;
    end
    return tm_isolated_may_leave(it.stamp, n > 0, n > 0 ? normal_stamps[e][it.tc][it.ingress][0] : 0);
  endfunction

  function void remove_final(int s, int e, int id);
    foreach (finals_waiting[s][e][k]) begin
      if (finals_waiting[s][e][k] == id) begin
        finals_waiting[s][e].delete(k);
        return;
      end
    end
  endfunction

  // Egress service of one cycle
  task step(longint cyc);
    logic [3:0] marker_valid;
    logic [15:0] marker_value[4];
    item_t it;
    marker_return_t r;
    string msg;
    int picks;
    int sel;
    marker_valid = 0;
    for (int e = 0; e < 4; e++) marker_value[e] = rnd();

    for (int e = 0; e < 4; e++) begin
      // Find normal queues that an isolated head waits for
      for (int t = 0; t < 8; t++) assist[e][t] = 0;
      for (int i = 0; i < 4; i++) begin
        if (isolation_queue[e][i].size() > 0 && !isolation_queue[e][i][0].marker) begin
          it = isolation_queue[e][i][0];
          if (normal_stamps[e][it.tc][it.ingress].size() > 0 && normal_stamps[e][it.tc][it.ingress][0] < it.stamp)
            assist[e][it.tc] = 1;
        end
      end

      picks = 0;
      for (int k = 0; k < 12 && picks < rate[e]; k++) begin
        sel = (rotate[e] + k) % 12;
        if (sel < 8) begin
          while (picks < rate[e] && normal_ready(e, sel)) begin
            it = normal_queue[e][sel].pop_front();
            void'(normal_stamps[e][sel][it.ingress].pop_front());
            nq_count[e]--;
            msg = order.depart(it.flow, it.seq);
            if (msg != "") errors.push_back({msg, " ", where(it, e, sel, 0)});
            last_from[it.flow] = $sformatf("(from normal queue %0d of port %0d, arrived in cycle %0d, left in cycle %0d)", sel, e, it.arrived, cyc);
            departed_packets++;
            picks++;
          end
        end else begin
          while (picks < rate[e] && isolated_ready(e, sel - 8, marker_valid[e])) begin
            it = isolation_queue[e][sel - 8].pop_front();
            picks++;
            if (it.marker) begin
              marker_valid[e] = 1;
              marker_value[e] = it.value;
              if (qa_kind(it.value) == KIND_DRAIN && qa_final(it.value)) remove_final(it.ingress, e, it.id);
              // Pause the queue behind a chosen slice's drain marker, so that
              // what follows it waits with the final marker
              if (qa_kind(it.value) == KIND_DRAIN && !qa_final(it.value) && pause_behind[e][sel - 8] == it.ingress) begin
                iq_paused[e][sel - 8] = 1;
                pause_behind[e][sel - 8] = -1;
              end
              r.id = it.id;
              r.value = it.value;
              r.egress = e;
              r.cyc = cyc;
              returned.push_back(r);
              departed_markers++;
            end else begin
              msg = order.depart(it.flow, it.seq);
              if (msg != "") errors.push_back({msg, " ", where(it, e, sel - 8, 1)});
              if (it.held) held_isolated++;
              last_from[it.flow] = $sformatf("(from isolation queue %0d of port %0d, arrived in cycle %0d, left in cycle %0d)", sel - 8, e, it.arrived, cyc);
              departed_packets++;
            end
          end
        end
      end
      rotate[e] = (rotate[e] + 1) % 12;
    end

    for (int e = 0; e < 4; e++) begin
      logic [31:0] sample;
      int d;
      // Traffic from outside the bench's flows adds its standing depth
      d = depth_bytes(e) + standing[e];
      if (d > 20'hFFFFF) d = 20'hFFFFF;
      sample = rnd();
      sample[19:0] = 20'(d);
      dep_valid[e] <= dep_on && (dep_gap <= 1 || (cyc % dep_gap) == 0);
      dep_data[32*e +: 32] <= sample;
      if (!marker_valid[e] && stale_words[e].size() > 0) begin
        marker_valid[e] = 1;
        marker_value[e] = stale_words[e].pop_front();
      end
      drn_valid[e] <= marker_valid[e];
      drn_data[16*e +: 16] <= marker_value[e];
    end
  endtask

endmodule
