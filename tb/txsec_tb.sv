`timescale 1ns/1ps

module txsec_tb;
  import txsec_model_pkg::*;

  // PORTS AND CLOCKS

  logic        clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  wire  [23:0] scan_out;
  logic [63:0] s_axis_tdata = '0;
  logic [7:0]  s_axis_tkeep = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire  [7:0]  m_axis_tkeep;
  wire         m_axis_tlast;
  wire  [3:0]  m_axis_tuser;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b0;

  txsec dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  real    period_ns = 0.8889;
  string  test_name = "workload";
  int     seed = 1;
  longint max_cycles = 400000;

  // Half periods in whole picoseconds that add up to the period, so 0.8889 ns stays 889 ps.
  initial begin
    int period_ps, high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(high_ps * 1ps) clk = 1'b1;
      #((period_ps - high_ps) * 1ps) clk = 1'b0;
    end
  end

  initial forever #2.5ns scan_clk = ~scan_clk;

  // RANDOM NUMBERS

  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int n);
    if (n <= 1) return 0;
    return int'(random64() % longint'(n));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [255:0] random_key();
    return {random64(), random64(), random64(), random64()};
  endfunction

  // Log-uniform sizes, so that short and long MPDUs both occur often.
  function automatic int random_size(int low, int high);
    real span = $ln(real'(high - low + 1));
    int value = low + int'($exp(span * real'(random_below(1000000)) / 1000000.0)) - 1;
    if (value < low) value = low;
    if (value > high) value = high;
    return value;
  endfunction

  // FAILURES

  longint cycle = 0;
  int     errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [%s] cycle %0d: %s", test_name, cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL [%s]: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // QUEUE MANAGER

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic        start;          // beat 0 of a packet
    logic        t_mark;         // holds MPDU byte 15
    logic [15:0] block;          // p + 1 when it holds the last byte of payload block p
    logic [7:0]  base;           // 6 + 2R
    logic [7:0]  rate;           // R/U
    logic [7:0]  tag;
    logic [1:0]  mark;           // its handshake cycle goes to mark_cycle
  } drive_beat_t;

  drive_beat_t drive_q[$];
  bit          qm_valid = 0;
  bit          qm_mid_packet = 0;
  bit          qm_not_reset = 0;    // keeps its packet through a reset
  int          qm_gap_percent = 0;
  bit          t_valid = 0;
  longint      t_cycle = 0;
  longint      s_beats = 0;
  longint      mark_cycle [4];

  // FRAMER

  int fr_mode = 0;                  // 0 ready always, 1 random, 2 token bucket at 1.28 bytes a cycle
  int fr_ready_percent = 100;
  int fr_credit = 0;                // hundredths of a byte
  int fr_pause_percent = 0;
  bit random_pressure = 0;
  int pressure_countdown = 0;

  // SCOREBOARD STATE

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic [3:0]  user;
    longint      cycle;
  } obs_beat_t;

  typedef struct packed {
    logic [63:0] beat0;
    logic [63:0] beat1;
    longint      cycle;
  } obs_status_t;

  txsec_model  model;
  in_beat_t    in_packet[$];
  logic [7:0]  in_tag = 0;
  bit          in_discard = 1;
  obs_beat_t   obs_beats[$];
  obs_status_t obs_statuses [2][$];  // front end, merge
  status_t     expected_statuses [2][$];
  obs_status_t status_log[$];
  int          match_index = 0;
  int          match_bad_beats = 0;
  int          code_count [256];
  int          seen_code_count [256];
  bit          malformed_allowed = 0;
  byte_q_t     match_bytes;
  bit          armed = 0;
  int          low_edges = 0;
  int          rise_edges = 0;
  bit          rise_ready_seen = 0;
  bit          ppdu_open = 0;
  bit          in_mpdu = 0;
  int          status_index = 0;
  logic [63:0] status_beat0 = '0;
  bit          check_underrun = 0;
  int          lost_reported = 0;
  int          lost_skipped = 0;
  bit          lost_saturated = 0;
  longint      last_status_cycle = 0;
  obs_status_t last_front_status = '0;
  longint      last_progress = 0;
  int          resets_done = 0;
  int          mpdus_checked = 0;
  int          statuses_checked = 0;
  bit          m_prev_stall = 0;
  bit          prev_rst_high = 0;
  logic [76:0] m_prev = '0;
  logic [47:0] pn_last [64];
  int          pn_epoch [64];
  bit          pn_seen [64];

  // figures
  int     latency_max_rate = -1;
  int     latency_max_back = -1;
  int     latency_worst_header = 0;
  int     latency_worst_payload = 0;
  longint measure_start = -1;
  longint measure_end = -1;

  // known-answer stream
  localparam int VECTOR_DEPTH = 1 << 17;
  logic [79:0] vectors_in  [VECTOR_DEPTH];
  logic [79:0] vectors_out [VECTOR_DEPTH];
  logic [79:0] vector_mpdu_q[$];
  logic [159:0] vector_status_q [2][$];  // beat 1 and beat 0 of each status packet, by source
  logic [79:0] vector_status_beat0 = '0;
  bit          vectors_active = 0;
  int          vector_statuses_expected = 0;
  int          vector_statuses_seen = 0;

  // EXPECTED EGRESS

  function automatic void expected_beat(expected_mpdu e, int index, output logic [63:0] data, output logic [63:0] mask,
                                        output logic [7:0] keep, output logic last, output logic [3:0] user);
    int total = e.bytes.size();
    int beats = (total + 7) / 8;
    data = '0;
    mask = '0;
    for (int k = 0; k < 8; k++)
      if (8 * index + k < total) begin
        data[8*k +: 8] = e.bytes[8 * index + k];
        mask[8*k +: 8] = 8'hff;
      end
    last = (index == beats - 1);
    keep = last ? 8'((9'h1 << (total - 8 * index)) - 9'h1) : 8'hff;
    user = {last && e.bad, last && e.last, index == 0 && e.first, 1'b0};
  endfunction

  function automatic logic [47:0] observed_pn(int header_length);
    return {match_bytes[header_length + 7], match_bytes[header_length + 6], match_bytes[header_length + 5],
            match_bytes[header_length + 4], match_bytes[header_length + 1], match_bytes[header_length]};
  endfunction

  function automatic void check_known_answer(expected_mpdu e);
    byte_q_t expected = hex_bytes(e.tag == 4 ? TC3_CIPHER : TC15_CIPHER);
    for (int i = 0; i < expected.size(); i++)
      if (match_bytes[e.header_length + 8 + i] !== expected[i]) begin
        fail($sformatf("known-answer MPDU %0d (GCMP-%0d): ciphertext byte %0d is %02h, the GCM test case gives %02h",
                       e.id, e.tag == 4 ? 128 : 256, i, match_bytes[e.header_length + 8 + i], expected[i]));
        return;
      end
  endfunction

  function automatic void mpdu_done(expected_mpdu e, obs_beat_t o);
    mpdus_checked++;
    if (e.new_pn) begin
      logic [47:0] pn = observed_pn(e.header_length);
      if (pn_seen[e.slot] && pn_epoch[e.slot] == e.epoch && pn <= pn_last[e.slot])
        fail($sformatf("PN order: MPDU %0d on slot %0d has PN %0h after PN %0h", e.id, e.slot, pn, pn_last[e.slot]));
      pn_seen[e.slot] = 1;
      pn_epoch[e.slot] = e.epoch;
      pn_last[e.slot] = pn;
    end
    if (e.tag == 1 || e.tag == 2) begin
      int latency = int'(o.cycle - e.in_last_cycle);
      if (e.tag == 1 && latency > latency_max_rate) begin
        latency_max_rate = latency;
        latency_worst_header = e.header_length;
        latency_worst_payload = e.bytes.size() - 24 - e.header_length;
      end
      if (e.tag == 2 && latency > latency_max_back) latency_max_back = latency;
    end
    if (e.tag == 4 || e.tag == 5) check_known_answer(e);
  endfunction

  function automatic void match_mpdus();
    while (obs_beats.size() > 0 && model.mpdus.size() > 0) begin
      expected_mpdu e = model.mpdus[0];
      obs_beat_t    o = obs_beats.pop_front();
      logic [63:0]  data, mask;
      logic [7:0]   keep;
      logic         last;
      logic [3:0]   user;
      expected_beat(e, match_index, data, mask, keep, last, user);
      if (((o.data ^ data) & mask) != 0 || o.keep != keep || o.last != last || o.user != user) begin
        if (match_bad_beats == 0) begin
          string kind = e.dropped ? "dropped" : (e.bad ? "aborted" : "good");
          fail($sformatf("MPDU %0d (%s, code %02h, slot %0d, PN %012h, FC %02h %02h, header %0d, output %0d bytes) beat %0d at cycle %0d: got data %016h keep %02h last %0d user %04b, expected data %016h mask %016h keep %02h last %0d user %04b",
                         e.id, kind, e.code, e.slot, e.pn, e.header_length > 0 ? e.bytes[0] : 8'h00,
                         e.header_length > 0 ? e.bytes[1] : 8'h00, e.header_length, e.bytes.size(), match_index, o.cycle,
                         o.data, o.keep, o.last, o.user, data, mask, keep, last, user));
        end else begin
          errors++;
        end
        match_bad_beats++;
      end
      for (int k = 0; k < 8; k++) match_bytes.push_back(o.data[8*k +: 8]);
      if (e.tag == 3) begin
        if (match_index == (e.header_length + 8 + 16 * 64) / 8) measure_start = o.cycle;
        if (match_index == (e.header_length + 8 + 16 * 576) / 8) measure_end = o.cycle;
      end
      if (last) begin
        if (match_bad_beats > 1) $display("BENCH FAIL [%s]: MPDU %0d has %0d beats that differ", test_name, e.id, match_bad_beats);
        match_bad_beats = 0;
        mpdu_done(e, o);
        void'(model.mpdus.pop_front());
        match_index = 0;
        match_bytes.delete();
      end else begin
        match_index++;
      end
    end
  endfunction

  function automatic bit status_matches(status_t e, obs_status_t o);
    logic [63:0] beat0 = {32'h0, 8'h00, e.opcode, e.tid, 2'b00, e.slot, e.code};
    logic [63:0] beat1 = {12'h0, e.valid, e.cipher, e.key_id, e.pn};
    logic [63:0] mask1 = '1;
    if (!e.pn_known) mask1[47:0] = '0;
    if (!e.kc_known) mask1[50:48] = '0;
    return ((o.beat0 ^ beat0) & 64'hffff_ffff_00ff_ffff) == 0 && ((o.beat1 ^ beat1) & mask1) == 0;
  endfunction

  function automatic string status_text(status_t e);
    string pn_note = "";
    string kc_note = "";
    if (!e.pn_known) pn_note = " (unknown)";
    if (!e.kc_known) kc_note = " (unknown)";
    return $sformatf("code %02h slot %0d TID %0d opcode %0d PN %012h%s key ID %0d cipher %0d%s valid %0d",
                     e.code, e.slot, e.tid, e.opcode, e.pn, pn_note, e.key_id, e.cipher, kc_note, e.valid);
  endfunction

  function automatic string observed_text(obs_status_t o);
    return $sformatf("code %02h slot %0d TID %0d opcode %0d lost %0d PN %012h key ID %0d cipher %0d valid %0d (beats %016h %016h)",
                     o.beat0[7:0], o.beat0[13:8], o.beat0[19:16], o.beat0[23:20], o.beat0[31:24], o.beat1[47:0],
                     o.beat1[49:48], o.beat1[50], o.beat1[51], o.beat0, o.beat1);
  endfunction

  function automatic string source_name(int source);
    return source == 0 ? "front-end" : "merge";
  endfunction

  // Each source keeps its own order, and the two interleave freely. A status that matches a later event of its
  // source means that the events in between found no room in the block.
  function automatic void match_statuses();
    for (int source = 0; source < 2; source++)
      while (obs_statuses[source].size() > 0) begin
        int found = -1;
        for (int i = 0; i < expected_statuses[source].size(); i++)
          if (status_matches(expected_statuses[source][i], obs_statuses[source][0])) begin
            found = i;
            break;
          end
        if (found < 0) break;
        lost_skipped += found;
        seen_code_count[expected_statuses[source][found].code]++;
        repeat (found + 1) void'(expected_statuses[source].pop_front());
        void'(obs_statuses[source].pop_front());
        statuses_checked++;
      end
  endfunction

  function automatic bit statuses_pending();
    return expected_statuses[0].size() > 0 || expected_statuses[1].size() > 0 || obs_statuses[0].size() > 0 ||
           obs_statuses[1].size() > 0 || status_index != 0;
  endfunction

  function automatic void report_unmatched(string where);
    for (int source = 0; source < 2; source++)
      if (obs_statuses[source].size() > 0)
        fail($sformatf("%s: %0d %s status packets match no expected event, the first at cycle %0d: %s; next expected of that source: %s",
                       where, obs_statuses[source].size(), source_name(source), obs_statuses[source][0].cycle,
                       observed_text(obs_statuses[source][0]),
                       expected_statuses[source].size() > 0 ? status_text(expected_statuses[source][0]) : "none"));
  endfunction

  // RESET OF THE SCOREBOARD
  // Called at the fourth rising edge with rst_n low, after which nothing may transfer.

  function automatic void flush_for_reset();
    // Lost events not yet reported are forgotten at a reset, so only an upper bound holds here. The packet being
    // received may already have raised a drop that the model does not know yet.
    int unseen = lost_skipped + expected_statuses[0].size() + expected_statuses[1].size() + (in_packet.size() > 0 ? 1 : 0);
    if (lost_reported > unseen)
      fail($sformatf("before reset %0d: status packets reported %0d lost events, at most %0d events were not sent",
                     resets_done, lost_reported, unseen));
    model.reset_state();
    obs_beats.delete();
    for (int source = 0; source < 2; source++) begin
      obs_statuses[source].delete();
      expected_statuses[source].delete();
      vector_status_q[source].delete();
    end
    in_packet.delete();
    match_bytes.delete();
    match_index = 0;
    match_bad_beats = 0;
    in_discard = 1;
    ppdu_open = 0;
    in_mpdu = 0;
    status_index = 0;
    lost_reported = 0;
    lost_skipped = 0;
    lost_saturated = 0;
    for (int s = 0; s < 64; s++) pn_seen[s] = 0;
    vector_mpdu_q.delete();
    armed = 1;
    resets_done++;
  endfunction

  // QUEUE MANAGER AFTER A RESET
  // A queue manager that is reset drops its packet and offers a no-op at once; one that is not reset finishes
  // its packet, which the block discards, and sends the no-op behind it.

  function automatic drive_beat_t noop_beat();
    drive_beat_t b = '0;
    b.data = 64'h2;
    b.keep = 8'hff;
    b.last = 1;
    b.start = 1;
    return b;
  endfunction

  function automatic void queue_manager_reset();
    if (qm_not_reset && qm_mid_packet) begin
      drive_beat_t rest[$];
      int i = 0;
      while (i < drive_q.size()) begin
        rest.push_back(drive_q[i]);
        if (drive_q[i].last) break;
        i++;
      end
      rest.push_back(noop_beat());
      drive_q = rest;
    end else begin
      drive_q = {noop_beat()};
      qm_valid = 1;
      qm_mid_packet = 0;
    end
    t_valid = 0;
  endfunction

  function automatic bit may_offer(drive_beat_t b);
    if (b.block != 0)
      return t_valid && (cycle + 1 >= t_cycle + longint'(b.base) + longint'(b.rate) * longint'(b.block));
    if (qm_gap_percent > 0 && chance(qm_gap_percent)) return 0;
    return 1;
  endfunction

  // EVERY RISING EDGE

  always @(posedge clk) begin : bench_edge
    bit s_handshake, m_handshake;
    cycle++;
    s_handshake = s_axis_tvalid && s_axis_tready;
    m_handshake = m_axis_tvalid && m_axis_tready;

    // reset rules
    if (!rst_n) begin
      low_edges++;
      rise_edges = 0;
    end else begin
      if (low_edges > 0) begin
        rise_edges = 1;
        rise_ready_seen = 0;
      end else if (rise_edges > 0) begin
        rise_edges++;
      end
      low_edges = 0;
    end
    if (low_edges >= 4 && (s_handshake || m_handshake))
      fail($sformatf("a handshake completed at rising edge %0d with rst_n low (s %0d, m %0d)", low_edges, s_handshake, m_handshake));
    if (armed && rise_edges >= 1 && rise_edges <= 13) begin
      if (rise_edges <= 3 && (s_axis_tready || m_axis_tvalid))
        fail($sformatf("s_axis_tready %0d, m_axis_tvalid %0d at rising edge %0d after rst_n rose (low for at least 3)",
                       s_axis_tready, m_axis_tvalid, rise_edges));
      if (rise_edges > 3 && s_axis_tready) rise_ready_seen = 1;
      if (rise_edges == 13 && !rise_ready_seen) fail("s_axis_tready still low 12 cycles after rst_n rose");
    end
    if (s_handshake || m_handshake) last_progress = cycle;
    if (s_handshake) s_beats++;

    // ingress monitor
    if (armed && low_edges < 4 && s_handshake) begin
      in_beat_t b;
      b.data = s_axis_tdata;
      b.keep = s_axis_tkeep;
      b.last = s_axis_tlast;
      if (in_packet.size() == 0) in_tag = (qm_valid && drive_q.size() > 0) ? drive_q[0].tag : 8'd0;
      in_packet.push_back(b);
      if (s_axis_tlast) begin
        if (in_discard) in_discard = 0;
        else begin
          model.process(in_packet, cycle, int'(in_tag));
          foreach (model.statuses[i]) begin
            code_count[model.statuses[i].code]++;
            if (model.statuses[i].code[7:4] == 4'h3 && !malformed_allowed)
              fail($sformatf("the bench sent a malformed configuration packet (descriptor %016h, %0d beats)", in_packet[0].data, in_packet.size()));
            expected_statuses[status_source(model.statuses[i].code)].push_back(model.statuses[i]);
          end
          model.statuses.delete();
        end
        in_packet.delete();
      end
    end

    // egress monitor
    if (armed && check_underrun && ppdu_open && !m_axis_tvalid)
      fail("m_axis_tvalid dropped inside a started PPDU");
    if (armed && m_prev_stall && rst_n && prev_rst_high) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid fell before its beat transferred");
      else if ({m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser} != m_prev)
        fail($sformatf("m_axis beat changed while stalled: %h to %h", m_prev, {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser}));
    end
    m_prev_stall = m_axis_tvalid && !m_axis_tready;
    m_prev = {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser};
    prev_rst_high = rst_n;

    if (armed && low_edges < 4 && m_handshake) begin
      if (m_axis_tuser[0]) begin
        if (ppdu_open) fail("status beat inside an open PPDU");
        if (in_mpdu) fail("status beat inside an MPDU");
        if (m_axis_tkeep != 8'hff || m_axis_tuser[3:1] != 3'b000)
          fail($sformatf("status beat with tkeep %02h tuser %04b", m_axis_tkeep, m_axis_tuser));
        if (model.carries_secret(m_axis_tdata))
          fail($sformatf("status beat %016h carries key material", m_axis_tdata));
        last_status_cycle = cycle;
        if (vectors_active) begin
          automatic logic [79:0] beat = {3'b000, m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata};
          if (status_index == 0) begin
            vector_status_beat0 = beat;
          end else begin
            automatic int source = status_source(vector_status_beat0[7:0]);
            if (vector_status_q[source].size() > 0) begin
              automatic logic [159:0] v = vector_status_q[source].pop_front();
              if (v != {beat, vector_status_beat0})
                fail($sformatf("%s status packet %h %h differs from the known answer %h %h", source_name(source),
                               vector_status_beat0, beat, v[79:0], v[159:80]));
              vector_statuses_seen += 2;
            end
          end
        end
        if (status_index == 0) begin
          if (m_axis_tlast) fail("status beat 0 has tlast");
          status_beat0 = m_axis_tdata;
          status_index = 1;
        end else begin
          obs_status_t o;
          if (!m_axis_tlast) fail("status beat 1 has no tlast");
          o.beat0 = status_beat0;
          o.beat1 = m_axis_tdata;
          o.cycle = cycle;
          if (known_status_code(status_beat0[7:0])) begin
            obs_statuses[status_source(status_beat0[7:0])].push_back(o);
            if (status_source(status_beat0[7:0]) == 0) last_front_status = o;
          end else begin
            fail($sformatf("status packet with an unknown code: %s", observed_text(o)));
          end
          status_log.push_back(o);
          lost_reported += int'(status_beat0[31:24]);
          if (status_beat0[31:24] == 8'hff) lost_saturated = 1;
          status_index = 0;
        end
      end else begin
        obs_beat_t o;
        if (status_index != 0) begin
          fail("MPDU beat inside a status packet");
          status_index = 0;
        end
        if (!in_mpdu) begin
          if (m_axis_tuser[1]) ppdu_open = 1;
          in_mpdu = 1;
        end
        if (m_axis_tlast) begin
          in_mpdu = 0;
          if (m_axis_tuser[2]) ppdu_open = 0;
        end
        if (vectors_active) begin
          if (vector_mpdu_q.size() == 0) begin
            fail("MPDU beat beyond the known-answer stream");
          end else begin
            automatic logic [79:0] v = vector_mpdu_q.pop_front();
            automatic logic [63:0] mask = '0;
            for (int k = 0; k < 8; k++) if (v[64 + k]) mask[8*k +: 8] = 8'hff;
            if (((v[63:0] ^ m_axis_tdata) & mask) != 0 || v[71:64] != m_axis_tkeep || v[75:72] != m_axis_tuser || v[76] != m_axis_tlast)
              fail($sformatf("MPDU beat %h differs from the known answer %h", {m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata}, v));
          end
        end
        o.data = m_axis_tdata;
        o.keep = m_axis_tkeep;
        o.last = m_axis_tlast;
        o.user = m_axis_tuser;
        o.cycle = cycle;
        obs_beats.push_back(o);
      end
    end

    if (armed) begin
      match_mpdus();
      match_statuses();
    end
    if (low_edges == 4) flush_for_reset();

    // queue manager
    if (qm_valid && s_axis_tready) begin
      if (drive_q[0].mark != 0) mark_cycle[drive_q[0].mark] = cycle;
      if (drive_q[0].start) t_valid = 0;
      if (drive_q[0].t_mark) begin
        t_valid = 1;
        t_cycle = cycle;
      end
      qm_mid_packet = !drive_q[0].last;
      void'(drive_q.pop_front());
      qm_valid = 0;
    end
    if (low_edges == 4) queue_manager_reset();
    if (!qm_valid && drive_q.size() > 0 && may_offer(drive_q[0])) qm_valid = 1;
    s_axis_tvalid <= qm_valid;
    if (qm_valid) begin
      s_axis_tdata <= drive_q[0].data;
      s_axis_tkeep <= drive_q[0].keep;
      s_axis_tlast <= drive_q[0].last;
    end else begin
      s_axis_tdata <= random64();
      s_axis_tkeep <= 8'(random64());
      s_axis_tlast <= 1'(random64());
    end

    // framer
    if (random_pressure) begin
      if (pressure_countdown == 0) begin
        pressure_countdown = random_range(300, 3000);
        qm_gap_percent = chance(30) ? 0 : random_range(5, 80);
        fr_mode = chance(25) ? 0 : 1;
        fr_ready_percent = random_range(5, 95);
      end else begin
        pressure_countdown--;
      end
    end
    if (m_axis_tvalid && m_axis_tready) fr_credit -= 800;
    case (fr_mode)
      0: m_axis_tready <= 1'b1;
      1: m_axis_tready <= chance(fr_ready_percent);
      // A fixed 1.28 bytes a cycle with a 9.28-byte bucket keeps every window from a PPDU's first beat within
      // 1.28 t + 8 bytes. A random fill would overrun that bound on its upward runs.
      default: begin
        fr_credit += 128;
        if (fr_credit > 928) fr_credit = 928;
        m_axis_tready <= (fr_credit >= 800) && !chance(fr_pause_percent);
      end
    endcase

    // watchdogs
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
      $finish;
    end
    if (armed && cycle - last_progress > 30000 && (drive_q.size() > 0 || model.mpdus.size() > 0)) begin
      fail($sformatf("watchdog: no transfer for 30000 cycles (%0d beats to send, %0d MPDUs expected)", drive_q.size(), model.mpdus.size()));
      if (model.mpdus.size() > 0)
        $display("BENCH FAIL [%s]: waiting for MPDU %0d (code %02h, slot %0d, %0d output bytes), %0d of its beats seen",
                 test_name, model.mpdus[0].id, model.mpdus[0].code, model.mpdus[0].slot, model.mpdus[0].bytes.size(), match_index);
      $finish;
    end
  end

  // PACKETS

  function automatic drive_beat_t plain_beat(logic [63:0] data, logic [7:0] keep, bit last, bit start);
    drive_beat_t b = '0;
    b.data = data;
    b.keep = keep;
    b.last = last;
    b.start = start;
    return b;
  endfunction

  function automatic logic [63:0] config_descriptor(int slot, int opcode, int kind = 2);
    logic [63:0] d = '0;
    d[1:0] = 2'(kind);
    d[7:2] = 6'(slot);
    d[35:32] = 4'(opcode);
    return d;
  endfunction

  function automatic void send_words(logic [63:0] words[$], logic [7:0] tag = 0);
    foreach (words[i]) begin
      drive_beat_t b = plain_beat(words[i], 8'(random64()), i == words.size() - 1, i == 0);
      b.tag = tag;
      drive_q.push_back(b);
    end
  endfunction

  function automatic void send_noop();
    send_words({config_descriptor(0, 0)});
  endfunction

  function automatic void send_install(int slot, bit aes256, logic [1:0] key_id, logic [255:0] key);
    logic [63:0] words[$];
    words.push_back(config_descriptor(slot, 1));
    words.push_back({61'h0, key_id, aes256});
    for (int i = 0; i < (aes256 ? 4 : 2); i++) words.push_back(key[64*i +: 64]);
    send_words(words);
  endfunction

  function automatic void send_pn_set(int slot, logic [47:0] pn);
    logic [63:0] value = {16'h0, pn};
    send_words({config_descriptor(slot, 2), value});
  endfunction

  function automatic void send_delete(int slot);
    send_words({config_descriptor(slot, 3)});
  endfunction

  function automatic void send_read(int slot);
    send_words({config_descriptor(slot, 4)});
  endfunction

  // MPDU with a MAC header of the given length and random fields; management frames have neither ToDS nor FromDS.
  function automatic byte_q_t make_mpdu(int header_length, int payload_length, bit management = 0);
    byte_q_t m = {};
    logic [7:0] fc0 = 8'(random64());
    logic [7:0] fc1 = 8'(random64());
    bit qos = 0, a4 = 0, order = 0;
    if (!chance(20)) fc0[1:0] = 2'b00;
    case (header_length)
      24: begin
        qos = 0;
        a4 = 0;
        management = management || chance(15);
      end
      26: begin qos = 1; a4 = 0; order = 0; management = 0; end
      28: begin management = 1; order = 1; end
      30: begin
        management = 0;
        if (chance(50)) begin qos = 0; a4 = 1; end
        else begin qos = 1; a4 = 0; order = 1; end
      end
      32: begin management = 0; qos = 1; a4 = 1; order = 0; end
      default: begin management = 0; qos = 1; a4 = 1; order = 1; end
    endcase
    if (management) begin
      fc0[3:2] = 2'd0;
      fc1[1:0] = 2'b00;
      fc1[7] = (header_length == 28);
    end else begin
      fc0[3:2] = 2'd2;
      fc0[7] = qos;
      if (a4) fc1[1:0] = 2'b11;
      else if (fc1[1:0] == 2'b11) fc1[1:0] = 2'b01;
      if (qos) fc1[7] = order;
    end
    m.push_back(fc0);
    m.push_back(fc1);
    for (int i = 2; i < header_length + payload_length; i++) m.push_back(8'(random64()));
    return m;
  endfunction

  function automatic int header_length_of(byte_q_t m);
    return model.header_length_of(m);
  endfunction

  // early: tlast that many beats before the beat with byte length-1, with early_keep on that beat; late: that many
  // extra beats.
  // schedule: -1 back to back, 0 GCMP-128 engine rate, 1 GCMP-256 engine rate.
  function automatic void send_mpdu(bit retry, int slot, int tid, bit first, bit last, byte_q_t m,
                                    logic [47:0] retry_pn = '0, int early = 0, int late = 0, bit bad_keep = 0,
                                    int schedule = -1, logic [7:0] tag = 0, int length = -1, int early_keep = 255);
    logic [63:0] d = '0;
    int beats, sent;
    int header_length = (m.size() >= 2) ? header_length_of(m) : 24;
    int rounds = (schedule == 1) ? 14 : 10;
    int rate = (schedule == 1) ? 7 : 5;
    if (length < 0) length = m.size();
    beats = (length + 7) / 8;
    sent = beats - early + late;
    d[1:0] = {1'b0, retry};
    d[7:2] = 6'(slot);
    d[11:8] = 4'(tid);
    d[12] = first;
    d[13] = last;
    d[29:16] = 14'(length);
    drive_q.push_back(plain_beat(d, 8'(random64()), sent == -1, 1));
    if (sent == -1) begin
      drive_q[$].tag = tag;
      return;
    end
    drive_q.push_back(plain_beat({16'h0, retry ? retry_pn : 48'(random64())}, sent == 0 ? 8'hff : 8'(random64()), sent == 0, 0));
    drive_q[$ - 1].tag = tag;
    for (int b = 0; b < sent; b++) begin
      drive_beat_t beat;
      logic [63:0] data = random64();
      logic [7:0] keep = 8'(random64());
      for (int k = 0; k < 8; k++) if (8 * b + k < m.size()) data[8*k +: 8] = m[8 * b + k];
      if (b == beats - 1) begin
        keep = 8'((9'h1 << ((length - 1) % 8 + 1)) - 9'h1);
        if (bad_keep) begin
          logic [7:0] wrong = keep;
          while (wrong == keep) wrong = 8'(random64());
          keep = wrong;
        end
      end
      if (b == sent - 1 && early > 0) keep = 8'(early_keep);
      beat = plain_beat(data, keep, b == sent - 1, 0);
      if (schedule >= 0) begin
        beat.base = 8'(6 + 2 * rounds);
        beat.rate = 8'(rate);
        beat.t_mark = (b == 1);
        for (int p = 0; header_length + 16 * p < length; p++) begin
          int end_byte = header_length + 16 * p + 15;
          if (end_byte > length - 1) end_byte = length - 1;
          if (end_byte / 8 == b) beat.block = 16'(p + 1);
        end
      end
      drive_q.push_back(beat);
    end
  endfunction

  // SEQUENCING HELPERS

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_sent();
    while (drive_q.size() > 0 || qm_valid) @(posedge clk);
  endtask

  task automatic wait_queue_below(int beats);
    while (drive_q.size() > beats) @(posedge clk);
  endtask

  task automatic wait_mpdus(int limit = 200000);
    longint start = cycle;
    while (drive_q.size() > 0 || qm_valid || in_packet.size() > 0 || model.mpdus.size() > 0 || obs_beats.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("output did not arrive: %0d beats to send, %0d MPDUs expected, %0d beats unmatched",
                       drive_q.size(), model.mpdus.size(), obs_beats.size()));
        return;
      end
    end
  endtask

  task automatic wait_idle();
    wait_mpdus();
    for (int i = 0; i < 400 && statuses_pending(); i++) @(posedge clk);
  endtask

  // SETTLING THE STATUS ACCOUNT
  // A slot read sent while the block is idle with no status waiting finds room, and once it has arrived every
  // event lost before it has been counted by some status sent. Events never sent must then add up to the lost
  // counts received, unless a count saturated.

  task automatic settle_statuses(string where);
    status_t flush;
    longint  flush_cycle;
    int      unseen;
    random_pressure = 0;
    fr_mode = 0;
    qm_gap_percent = 0;
    wait_mpdus();
    for (int i = 0; i < 5000 && (cycle - last_status_cycle < 300 || status_index != 0); i++) @(posedge clk);
    if (ppdu_open) fail($sformatf("%s: a PPDU is still open on m_axis with every MPDU sent", where));
    send_read(0);
    wait_sent();
    if (expected_statuses[0].size() == 0) begin
      fail($sformatf("%s: the model raised no event for the slot read", where));
      return;
    end
    flush = expected_statuses[0][$];
    flush_cycle = cycle;
    for (int i = 0; i < 5000; i++) begin
      @(posedge clk);
      if (last_front_status.cycle > flush_cycle && obs_statuses[0].size() == 0 && obs_statuses[1].size() == 0 &&
          status_index == 0 && cycle - last_status_cycle > 50)
        break;
    end
    if (!(last_front_status.cycle > flush_cycle && status_matches(flush, last_front_status)))
      fail($sformatf("%s: the status of a slot read sent with no status waiting did not arrive (%s)", where, status_text(flush)));
    report_unmatched(where);
    unseen = lost_skipped + expected_statuses[0].size() + expected_statuses[1].size();
    if (lost_saturated ? (lost_reported > unseen) : (lost_reported != unseen))
      fail($sformatf("%s: status packets reported %0d lost events, %0d events were never sent (%0d skipped, %0d front-end and %0d merge at the end, the first %s)",
                     where, lost_reported, unseen, lost_skipped, expected_statuses[0].size(), expected_statuses[1].size(),
                     expected_statuses[0].size() > 0 ? status_text(expected_statuses[0][0]) :
                     (expected_statuses[1].size() > 0 ? status_text(expected_statuses[1][0]) : "none")));
    for (int source = 0; source < 2; source++) begin
      obs_statuses[source].delete();
      expected_statuses[source].delete();
    end
    lost_reported = 0;
    lost_skipped = 0;
    lost_saturated = 0;
  endtask

  task automatic apply_reset(int low_cycles, bit random_phase);
    real phase = random_phase ? period_ns * real'(random_range(5, 95)) / 100.0 : period_ns * 0.3;
    real extra = random_phase ? period_ns * real'(random_below(100)) / 100.0 : 0.0;
    @(posedge clk);
    #(phase * 1ns) rst_n = 1'b0;
    #((real'(low_cycles) * period_ns + extra) * 1ns) rst_n = 1'b1;
  endtask

  int installed_slots[$];
  bit slot_cipher [64];

  task automatic install_slots(int count, int first_slot = -1);
    installed_slots.delete();
    for (int i = 0; i < count; i++) begin
      int slot = first_slot >= 0 ? first_slot + i : random_below(64);
      bit aes256 = (i % 2 == 0);
      bit taken = 0;
      foreach (installed_slots[j]) if (installed_slots[j] == slot) taken = 1;
      if (taken) begin
        i--;
        continue;
      end
      installed_slots.push_back(slot);
      slot_cipher[slot] = aes256;
      send_install(slot, aes256, 2'(random_below(4)), random_key());
    end
  endtask

  function automatic int random_header_length();
    int lengths[6] = '{24, 26, 28, 30, 32, 36};
    return lengths[random_below(6)];
  endfunction

  // One PPDU of random MPDUs on the installed slots; a few go to an invalid slot or retry.
  function automatic void send_ppdu(int count, int max_length, int drop_percent = 0, int retry_percent = 10,
                                    int min_length = 24);
    for (int i = 0; i < count; i++) begin
      int header_length = random_header_length();
      int length = random_size(min_length > header_length ? min_length : header_length, max_length);
      int slot = installed_slots[random_below(installed_slots.size())];
      bit retry = chance(retry_percent);
      if (chance(drop_percent)) slot = 63 - random_below(4);
      send_mpdu(retry, slot, random_below(16), i == 0, i == count - 1, make_mpdu(header_length, length - header_length),
                48'(random64()) >> random_below(48));
    end
  endfunction

  function automatic void send_known_answers(int slot128, int slot256);
    byte_q_t plain = hex_bytes(TC_PLAIN_64);
    for (int k = 0; k < 2; k++) begin
      byte_q_t m = make_mpdu(26, 0);
      byte_q_t iv = hex_bytes(TC_IV);
      for (int i = 0; i < 6; i++) m[10 + i] = iv[i];
      foreach (plain[i]) m.push_back(plain[i]);
      send_mpdu(1, k == 0 ? slot128 : slot256, 5, k == 0, k == 1, m, 48'hdbad_deca_f888, 0, 0, 0, -1, 8'(4 + k));
    end
  endfunction

  task automatic install_known_answer_keys(int slot128, int slot256);
    send_install(slot128, 0, 2'd1, key_from_hex(TC_KEY_128));
    send_install(slot256, 1, 2'd2, key_from_hex(TC_KEY_256));
  endtask

  // TESTS

  task automatic run_workload();
    real gbps;
    longint start_ns, end_ns;
    fr_mode = 0;
    qm_gap_percent = 0;
    send_install(5, 1, 2'd1, random_key());
    wait_sent();
    start_ns = longint'($realtime);
    for (int i = 0; i < 5; i++)
      send_mpdu(0, 5, i, 1, 1, make_mpdu(26, 11454 - 26), '0, 0, 0, 0, -1, i == 2 ? 8'd3 : 8'd0);
    wait_mpdus();
    end_ns = longint'($realtime);
    if (measure_start < 0 || measure_end <= measure_start) begin
      fail("the rate window was not observed");
      return;
    end
    gbps = 512.0 * 128.0 / real'(measure_end - measure_start) * 1.125;
    // one block of slack for the phase of the window against the 7-cycle block period
    if (measure_end - measure_start > 7 * 512 + 7)
      fail($sformatf("512 GCMP-256 blocks took %0d cycles, 7 a block allows %0d", measure_end - measure_start, 7 * 512));
    $display("FIGURE gcmp256_gbps %.2f", gbps);
    $display("FIGURE workload_cycles_per_512_blocks %0d", measure_end - measure_start);
    $display("FIGURE steady_start_ns %0d", start_ns);
    $display("FIGURE steady_end_ns %0d", end_ns);
  endtask

  task automatic run_latency();
    int headers[5] = '{24, 26, 30, 32, 36};
    int short_payloads[8] = '{1, 19, 64, 100, 200, 400, 600, 760};
    fr_mode = 0;
    qm_gap_percent = 0;
    send_install(1, 1, 2'd0, random_key());
    send_install(2, 0, 2'd3, random_key());
    wait_idle();
    for (int pass = 0; pass < 2; pass++)
      for (int aes256 = 1; aes256 >= 0; aes256--)
        foreach (headers[h])
          for (int extra = 0; extra < 16; extra++) begin
            if (pass == 1 && !(extra == 0 || extra == 1 || extra == 6 || extra == 15)) continue;
            send_mpdu(0, aes256 ? 1 : 2, 0, 1, 1, make_mpdu(headers[h], 16 * 60 + extra), '0, 0, 0, 0,
                      pass == 0 ? aes256 : -1, pass == 0 ? 8'd1 : 8'd2);
            wait_mpdus();
            wait_cycles(40);
          end
    // short MPDUs, each a PPDU of its own into an empty egress buffer
    for (int aes256 = 1; aes256 >= 0; aes256--)
      foreach (short_payloads[p]) begin
        send_mpdu(0, aes256 ? 1 : 2, 0, 1, 1, make_mpdu(26, short_payloads[p]), '0, 0, 0, 0, aes256, 8'd1);
        wait_mpdus();
        wait_cycles(40);
      end
    $display("FIGURE tag_latency_cycles %0d", latency_max_rate);
    $display("FIGURE tag_latency_back_to_back_cycles %0d", latency_max_back);
    $display("latency: worst at the engine's rate with a %0d-byte header and %0d payload bytes", latency_worst_header, latency_worst_payload);
    if (latency_max_rate < 0) fail("no tag latency was measured");
    if (latency_max_rate > 20) fail($sformatf("tag latency %0d cycles exceeds 20", latency_max_rate));
  endtask

  task automatic run_mixed();
    int count = 0;
    random_pressure = 1;
    install_slots(8);
    install_known_answer_keys(40, 41);
    while (count < 64) begin
      int action = random_below(100);
      wait_queue_below(400);
      if (action < 60) begin
        int n = random_range(1, 6);
        send_ppdu(n, 11454, 3, 15);
        count += n;
      end else if (action < 68) begin
        // alternating ciphers back to back, short payloads
        int n = random_range(2, 8);
        int s128 = 40, s256 = 41;
        foreach (installed_slots[i]) if (slot_cipher[installed_slots[i]]) s256 = installed_slots[i]; else s128 = installed_slots[i];
        for (int i = 0; i < n; i++) begin
          int header_length = random_header_length();
          send_mpdu(0, (i % 2) ? s128 : s256, random_below(16), i == 0, i == n - 1,
                    make_mpdu(header_length, random_range(1, 200)));
        end
        count += n;
      end else if (action < 74) begin
        send_known_answers(40, 41);
        count += 2;
      end else if (action < 80) begin
        send_read(chance(80) ? installed_slots[random_below(installed_slots.size())] : random_below(64));
      end else if (action < 86) begin
        send_pn_set(installed_slots[random_below(installed_slots.size())], 48'(random64()) >> random_range(8, 47));
      end else if (action < 92) begin
        int slot = installed_slots[random_below(installed_slots.size())];
        bit aes256 = chance(50);
        slot_cipher[slot] = aes256;
        send_install(slot, aes256, 2'(random_below(4)), random_key());
      end else begin
        // maximal MPDU
        send_mpdu(0, installed_slots[random_below(installed_slots.size())], random_below(16), 1, 1, make_mpdu(30, 11454 - 30));
        count++;
      end
    end
    wait_sent();
    random_pressure = 0;
    fr_mode = 0;
    qm_gap_percent = 0;
    wait_idle();
  endtask

  task automatic run_config();
    int a = 10, b = 11, c = 12;
    random_pressure = 0;
    fr_mode = 1;
    fr_ready_percent = 70;
    qm_gap_percent = 0;
    send_install(a, 0, 2'd0, random_key());
    send_install(b, 1, 2'd1, random_key());
    send_install(c, 1, 2'd3, random_key());
    send_read(a);

    // key install right behind and right ahead of MPDUs of its slot
    send_mpdu(0, a, 1, 1, 0, make_mpdu(26, 3000));
    send_install(a, 1, 2'd2, random_key());
    send_mpdu(0, a, 1, 0, 0, make_mpdu(24, 100));
    send_mpdu(0, a, 1, 0, 1, make_mpdu(32, 5));
    send_read(a);
    // PN set right behind and ahead
    send_mpdu(0, b, 2, 1, 0, make_mpdu(26, 700));
    send_pn_set(b, 48'h0000_1234_5678);
    send_mpdu(0, b, 2, 0, 1, make_mpdu(26, 64));
    send_pn_set(b, 48'h0000_0000_0005);
    send_read(b);
    send_mpdu(0, b, 2, 1, 1, make_mpdu(36, 17));
    // key delete right behind and ahead
    send_mpdu(0, c, 3, 1, 0, make_mpdu(30, 1500));
    send_delete(c);
    send_mpdu(0, c, 3, 0, 1, make_mpdu(30, 40));
    send_read(c);
    send_pn_set(c, 48'h0000_0000_0100);
    send_read(c);
    send_install(c, 0, 2'd1, random_key());
    send_mpdu(0, c, 3, 1, 1, make_mpdu(24, 33));
    wait_idle();

    // a long MPDU and a re-key of its slot back to back
    for (int i = 0; i < 4; i++) begin
      send_mpdu(0, a, 4, 1, 1, make_mpdu(26, random_range(2000, 11000)));
      send_install(a, i % 2, 2'(i), random_key());
      send_mpdu(0, a, 4, 1, 1, make_mpdu(26, random_range(1, 400)));
    end
    wait_idle();

    // key install right behind MPDUs of every kind, with no gap, then checked by known answers
    fr_mode = 0;
    for (int round = 0; round < 16; round++) begin
      int kind = round % 4;
      int s128 = 40 + 2 * (round / 8), s256 = 41 + 2 * (round / 8);
      int ahead = (round / 4) % 2 == 0 ? (chance(50) ? s128 : s256) : c;
      int header_length = random_header_length();
      int payload = chance(50) ? 0 : random_size(1, 3000);
      send_install(s128, 1, 2'(random_below(4)), random_key());
      send_install(s256, 0, 2'(random_below(4)), random_key());
      if (ahead == c) send_install(c, chance(50), 2'(random_below(4)), random_key());
      if (chance(50)) wait_idle();
      case (kind)
        0: send_mpdu(0, ahead, 6, 1, 1, make_mpdu(header_length, payload));
        1: send_mpdu(1, ahead, 6, 1, 1, make_mpdu(header_length, payload), 48'(random64()));
        2: send_mpdu(0, chance(50) ? 50 : ahead, 6, 1, 1, make_mpdu(header_length, payload), '0, 0, 0, 0, -1, 0,
                     chance(50) ? -1 : 20);
        default: begin
          send_mpdu(0, ahead, 6, 1, 0, make_mpdu(header_length, payload));
          send_mpdu(0, 50, 6, 0, 0, make_mpdu(24, random_range(0, 40)));
          send_mpdu(1, ahead, 6, 0, 1, make_mpdu(26, 0), 48'(random64()));
        end
      endcase
      if (chance(50)) begin
        send_install(s128, 0, 2'd1, key_from_hex(TC_KEY_128));
        send_install(s256, 1, 2'd2, key_from_hex(TC_KEY_256));
      end else begin
        send_install(s256, 1, 2'd2, key_from_hex(TC_KEY_256));
        send_install(s128, 0, 2'd1, key_from_hex(TC_KEY_128));
      end
      send_known_answers(s128, s256);
      send_mpdu(0, ahead, 7, 1, 1, make_mpdu(24, random_range(0, 20)));
    end
    wait_idle();

    // key installs into an idle block, at random distances from the last job push
    begin
      int hold [2] = '{-1, -1};
      for (int round = 0; round < 12; round++) begin
        int aes256 = round % 2;
        int cycles;
        send_mpdu(0, a, 8, 1, 1, make_mpdu(24, random_range(0, 40)));
        wait_idle();
        wait_cycles(random_range(4, 19));
        send_install(a, aes256, 2'(round), random_key());
        drive_q[$].mark = 1;
        send_noop();
        send_noop();
        drive_q[$].mark = 2;
        wait_sent();
        cycles = int'(mark_cycle[2] - mark_cycle[1]);
        if (hold[aes256] < 0) hold[aes256] = cycles;
        // With the block idle the install starts at once, so every install of a cipher takes the same time.
        if (cycles != hold[aes256])
          fail($sformatf("a GCMP-%0d install into an idle block held s_axis for %0d cycles, an earlier one for %0d",
                         aes256 ? 256 : 128, cycles, hold[aes256]));
      end
      $display("config: an install into an idle block holds s_axis for %0d cycles (GCMP-128) and %0d (GCMP-256)",
               hold[0], hold[1]);
    end
    send_mpdu(0, a, 8, 1, 1, make_mpdu(26, 64));
    wait_idle();
    fr_mode = 1;

    // random collisions on three slots
    for (int i = 0; i < 220; i++) begin
      int slot = (i % 7 == 3) ? random_below(64) : (random_below(3) == 0 ? a : (chance(50) ? b : c));
      int action = random_below(100);
      wait_queue_below(300);
      if (i % 50 == 0) begin
        fr_mode = random_below(2);
        fr_ready_percent = random_range(10, 90);
        qm_gap_percent = chance(50) ? 0 : random_range(5, 50);
      end
      if (action < 50) begin
        int header_length = random_header_length();
        int n = random_range(1, 3);
        for (int k = 0; k < n; k++)
          send_mpdu(chance(10), slot, random_below(16), k == 0, k == n - 1,
                    make_mpdu(header_length, random_size(0, 1500)), 48'(random64()));
      end else if (action < 62) begin
        send_install(slot, chance(50), 2'(random_below(4)), random_key());
      end else if (action < 74) begin
        send_pn_set(slot, chance(10) ? 48'hffff_ffff_fffe : 48'(random64()) >> random_range(1, 47));
      end else if (action < 80) begin
        send_delete(slot);
      end else begin
        send_read(slot);
      end
    end
    wait_sent();
    fr_mode = 0;
    qm_gap_percent = 0;
    wait_idle();
  endtask

  task automatic run_errors();
    int a = 20, b = 21;
    fr_mode = 1;
    fr_ready_percent = 80;
    send_install(a, 1, 2'd1, random_key());
    send_install(b, 0, 2'd2, random_key());

    // tlast early: on the descriptor, on beat 1, inside the header, inside the payload
    send_mpdu(0, a, 1, 1, 1, make_mpdu(26, 300), '0, (300 + 26 + 7) / 8 + 1);
    for (int beat = 0; beat < 4; beat++) begin
      send_mpdu(0, a, 1, 1, 1, make_mpdu(36, 200), '0, (236 + 7) / 8 - beat);
      send_mpdu(0, a, 2, 1, 1, make_mpdu(26, 50));
    end
    for (int i = 0; i < 6; i++) begin
      int length = random_range(60, 2000);
      send_mpdu(0, chance(50) ? a : b, 3, 1, 1, make_mpdu(24, length - 24), '0, random_range(1, (length + 7) / 8 - 4));
      send_mpdu(0, a, 3, 1, 1, make_mpdu(24, 100));
    end

    // tlast early with tkeep clear from some lane on, inside the header and inside the payload
    begin
      logic [7:0] keeps[6] = '{8'h00, 8'h01, 8'h3f, 8'hfe, 8'hb7, 8'h7f};
      foreach (keeps[i]) begin
        int early = (i < 3) ? (236 + 7) / 8 - 1 - i : random_range(1, 20);
        send_mpdu(i % 2, chance(50) ? a : b, 3, 1, 1, make_mpdu(36, 200), 48'(random64()), early, 0, 0, -1, 0, -1, keeps[i]);
        send_mpdu(0, a, 3, 1, 1, make_mpdu(24, 100));
      end
    end

    // a retry with tlast on its descriptor reads its PN from a missing beat 1 as zero
    send_mpdu(1, b, 3, 1, 1, make_mpdu(26, 60), 48'h0000_0bad_0001, (86 + 7) / 8 + 1);
    send_mpdu(1, a, 3, 1, 1, make_mpdu(26, 60), 48'h0000_0bad_0002, (86 + 7) / 8);

    // tlast late, also when the length ends right behind the header
    for (int i = 0; i < 6; i++) begin
      int header_length = random_header_length();
      int payload = i < 2 ? i : random_range(0, 1500);
      send_mpdu(0, chance(50) ? a : b, 4, 1, 1, make_mpdu(header_length, payload), '0, 0, random_range(1, 4));
      send_mpdu(0, b, 4, 1, 1, make_mpdu(24, 40));
    end

    // tkeep wrong
    for (int i = 0; i < 4; i++) begin
      send_mpdu(0, chance(50) ? a : b, 5, 1, 1, make_mpdu(26, random_range(1, 900)), '0, 0, 0, 1);
      send_mpdu(0, a, 5, 1, 1, make_mpdu(26, 8));
    end

    // aborted MPDU retried with the same PN
    send_pn_set(a, 48'h0000_0100_0000);
    begin
      byte_q_t m = make_mpdu(26, 500);
      send_mpdu(0, a, 6, 1, 1, m, '0, 30);
      send_mpdu(1, a, 6, 1, 1, m, 48'h0000_0100_0001);
      m = make_mpdu(32, 333);
      send_mpdu(0, a, 6, 1, 1, m, '0, 0, 2);
      send_mpdu(1, a, 6, 1, 1, m, 48'h0000_0100_0002);
    end

    // drops: header too short, frame types 1 and 3, slot invalid
    send_mpdu(0, a, 7, 1, 1, make_mpdu(24, 0), '0, 0, 0, 0, -1, 0, 1);
    begin
      byte_q_t m = make_mpdu(24, 0);
      send_mpdu(0, a, 7, 1, 1, m, '0, 0, 0, 0, -1, 0, 23);
      m = make_mpdu(26, 0);
      send_mpdu(0, b, 7, 1, 1, m, '0, 0, 0, 0, -1, 0, 25);
      m = make_mpdu(36, 0);
      send_mpdu(1, b, 7, 1, 1, m, 48'h1234, 0, 0, 0, -1, 0, 35);
      for (int frame_type = 1; frame_type <= 3; frame_type += 2) begin
        m = make_mpdu(24, random_range(0, 300));
        m[0][3:2] = 2'(frame_type);
        send_mpdu(0, a, 8, 1, 1, m);
      end
    end
    send_mpdu(0, 50, 9, 1, 1, make_mpdu(26, 100));
    send_mpdu(1, 51, 9, 1, 1, make_mpdu(24, 10), 48'h77);
    send_delete(b);
    send_mpdu(0, b, 9, 1, 1, make_mpdu(26, 100));

    // key delete between the MPDUs of one PPDU
    send_install(b, 1, 2'd3, random_key());
    send_mpdu(0, b, 10, 1, 0, make_mpdu(26, 800));
    send_delete(b);
    send_mpdu(0, b, 10, 0, 0, make_mpdu(26, 300));
    send_mpdu(0, b, 10, 0, 1, make_mpdu(26, 200));
    send_install(b, 0, 2'd0, random_key());
    wait_idle();

    // dropped MPDUs whose tlast or tkeep is also wrong report only their drop code
    send_pn_set(b, 48'hffff_ffff_ffff);
    for (int i = 0; i < 12; i++) begin
      int error = i % 3;
      int drop = i / 3;
      byte_q_t m = make_mpdu(26, random_range(20, 300));
      int slot = drop == 0 ? 52 : (drop == 3 ? b : a);
      int length = drop == 2 ? 20 : -1;
      if (drop == 1) m[0][3:2] = 2'd1;
      send_mpdu(0, slot, 12, 1, 1, m, '0, error == 0 ? random_range(1, 3) : 0, error == 1 ? random_range(1, 3) : 0,
                error == 2, -1, 0, length);
      send_mpdu(0, a, 12, 1, 1, make_mpdu(24, random_range(0, 40)));
    end
    send_pn_set(b, 48'h0000_0000_2000);

    // PN exhaustion, also on a first MPDU
    send_pn_set(a, 48'hffff_ffff_fffe);
    send_mpdu(0, a, 11, 1, 0, make_mpdu(26, 100));
    send_mpdu(0, a, 11, 0, 1, make_mpdu(26, 100));
    send_mpdu(0, a, 11, 1, 0, make_mpdu(26, 100));
    send_mpdu(1, a, 11, 0, 1, make_mpdu(26, 100), 48'hffff_ffff_fff0);
    send_read(a);
    send_install(a, 1, 2'd1, random_key());

    // reserved kind, unknown opcodes, bad configuration lengths
    send_words({config_descriptor(7, 0, 3)});
    send_words({config_descriptor(8, 0, 3), random64(), random64()});
    for (int op = 5; op < 16; op += 3) send_words({config_descriptor(9, op), random64()});
    send_words({config_descriptor(9, 15)});
    send_words({config_descriptor(a, 1), 64'h0, random64(), random64(), random64()});             // GCMP-128 with 5 beats
    send_words({config_descriptor(a, 1), 64'h1, random64(), random64()});                         // GCMP-256 with 4 beats
    send_words({config_descriptor(a, 1), 64'h1, random64(), random64(), random64(), random64(), random64()});
    send_words({config_descriptor(a, 1), 64'h0, random64()});

    // discarded configuration packets with several beats after the error, also offered with gaps
    for (int i = 0; i < 8; i++) begin
      logic [63:0] words[$];
      int tail = random_range(2, 5);
      qm_gap_percent = i < 4 ? 0 : 40;
      case (i % 4)
        0: words = {config_descriptor(9, 6 + i)};
        1: words = {config_descriptor(b, 0)};
        2: words = {config_descriptor(b, 2), 64'h0};
        default: words = {config_descriptor(a, 1), 64'h0, random64(), random64()};
      endcase
      repeat (tail) words.push_back(random64());
      send_words(words);
      send_read(b);
    end
    wait_sent();
    qm_gap_percent = 0;
    send_words({config_descriptor(a, 1)});
    send_words({config_descriptor(a, 2)});
    send_words({config_descriptor(a, 2), 64'h5, 64'h6});
    send_words({config_descriptor(a, 3), 64'h0});
    send_words({config_descriptor(a, 4), 64'h0});
    send_words({config_descriptor(a, 0), 64'h0});
    send_read(a);
    send_mpdu(0, a, 12, 1, 1, make_mpdu(26, 64));

    // maximum accepted length
    send_mpdu(0, b, 13, 1, 1, make_mpdu(24, 16383 - 24));
    send_mpdu(0, b, 13, 1, 1, make_mpdu(24, 100));
    wait_sent();
    fr_mode = 0;
    wait_idle();
  endtask

  task automatic run_framer();
    fr_mode = 2;
    fr_credit = 0;
    qm_gap_percent = 0;
    check_underrun = 1;
    install_slots(4, 30);
    for (int ppdu = 0; ppdu < 6; ppdu++) begin
      int n = random_range(3, 6);
      wait_sent();
      fr_pause_percent = (ppdu % 3 == 2) ? 10 : 0;
      if (ppdu > 0) send_install(installed_slots[random_below(4)], chance(50), 2'(random_below(4)), random_key());
      for (int i = 0; i < n; i++) begin
        int header_length = random_header_length();
        int length = (ppdu % 2 == 0) ? random_range(header_length, 11454) : random_size(header_length, 11454);
        int slot = installed_slots[random_below(4)];
        if (i > 0 && chance(15)) slot = 3;
        if (i > 0 && chance(10)) length = 20;
        if (ppdu == 4) length = i == 0 ? random_range(600, 1200) : random_range(header_length, 200);
        send_mpdu(chance(10), slot, random_below(16), i == 0, i == n - 1, make_mpdu(header_length, length - header_length),
                  48'(random64()));
        if (i < n - 1 && ppdu % 3 == 1) send_install(installed_slots[random_below(4)], chance(50), 2'(random_below(4)), random_key());
      end
    end
    wait_sent();
    wait_idle();
    check_underrun = 0;
    fr_pause_percent = 0;

    // A stalled framer backs the pipeline up until the ingress FIFO is full and s_axis stops. Each release lets a
    // random number of beats out before the next stall, so the FIFO refills from many read positions.
    for (int round = 0; round < 6; round++) begin
      int n = random_range(2, 3);
      fr_mode = 1;
      fr_ready_percent = 0;
      for (int i = 0; i < n; i++) begin
        int header_length = random_header_length();
        send_mpdu(chance(20), installed_slots[random_below(4)], random_below(16), i == 0, i == n - 1,
                  make_mpdu(header_length, random_range(3000, 11454 - header_length)), 48'(random64()));
      end
      for (int stall = 0; stall < 4 && drive_q.size() > 0; stall++) begin
        longint start = cycle;
        while (cycle - last_progress < 200 && cycle - start < 20000) @(posedge clk);
        if (cycle - start >= 20000) fail("watchdog: s_axis still moving 20000 cycles into a framer stall");
        fr_ready_percent = chance(50) ? 100 : random_range(20, 90);
        wait_cycles(random_range(1, 160));
        fr_ready_percent = 0;
      end
      fr_mode = round % 2;
      fr_ready_percent = 50;
      wait_idle();
    end

    // fill level behind a stalled framer, from both parities of the FIFO read position
    // Every buffer has a fixed size, so the same two MPDUs must fill the block to the same beat each round. The
    // MPDU sent between rounds has an odd number of words, which moves the FIFO's read position by one.
    begin
      longint filled = -1;
      for (int round = 0; round < 6; round++) begin
        longint first;
        fr_mode = 0;
        if (round > 0)
          send_mpdu(0, installed_slots[0], 0, 1, 1, make_mpdu(24, 16 * random_range(2, 60) + random_range(1, 8) - 24));
        wait_idle();
        fr_mode = 1;
        fr_ready_percent = 0;
        first = s_beats;
        for (int i = 0; i < 2; i++)
          send_mpdu(0, installed_slots[1], 1, i == 0, i == 1, make_mpdu(26, 4096 - 26));
        while (s_beats == first || cycle - last_progress < 200) @(posedge clk);
        if (filled < 0) filled = s_beats - first;
        if (s_beats - first != filled)
          fail($sformatf("a stalled framer let s_axis take %0d beats of two 4096-byte MPDUs, an earlier round %0d",
                         s_beats - first, filled));
        fr_mode = 0;
        wait_idle();
      end
      $display("framer: a stalled framer lets s_axis take %0d beats of two 4096-byte MPDUs", filled);
    end
    fr_mode = 0;
  endtask

  // Back-to-back jobs on alternating keys and ciphers, many without payload, so that each job's H and first round
  // key are fetched while the job ahead is still hashed. Drops, retries and installs fall between them.
  task automatic send_job_races(int count);
    for (int i = 0; i < count; i++) begin
      int slot = installed_slots[i % installed_slots.size()];
      int header_length = random_header_length();
      int action = random_below(100);
      if (action < 40) begin
        send_mpdu(0, slot, random_below(16), 1, 1, make_mpdu(header_length, 0));
      end else if (action < 55) begin
        send_mpdu(0, slot, random_below(16), 1, 1, make_mpdu(header_length, random_range(1, 48)));
      end else if (action < 65) begin
        send_mpdu(1, slot, random_below(16), 1, 1, make_mpdu(header_length, random_range(0, 16)), 48'(random64()));
      end else if (action < 75) begin
        send_mpdu(0, 60 + random_below(4), random_below(16), 1, 1, make_mpdu(header_length, random_range(0, 32)));
      end else if (action < 82) begin
        send_mpdu(0, slot, random_below(16), 1, 1, make_mpdu(header_length, random_range(0, 32)), '0, 0, 0, 0, -1, 0,
                  random_range(1, 23));
      end else if (action < 92) begin
        slot_cipher[slot] = !slot_cipher[slot];
        send_install(slot, slot_cipher[slot], 2'(random_below(4)), random_key());
      end else begin
        send_mpdu(0, slot, random_below(16), 1, 1, make_mpdu(header_length, random_range(100, 400)));
      end
    end
  endtask

  task automatic run_short();
    install_slots(4, 0);
    qm_gap_percent = 0;

    // more short MPDUs than the rate buffer keeps end flags for, held by a stalled framer
    for (int round = 0; round < 3; round++) begin
      int n = random_range(40, 60);
      fr_mode = 1;
      fr_ready_percent = 0;
      for (int k = 0; k < n; k++) begin
        int header_length = random_header_length();
        bit ppdu_edge = round == 2 || chance(30);
        send_mpdu(0, installed_slots[random_below(4)], random_below(16), ppdu_edge, ppdu_edge, make_mpdu(header_length,
                  random_range(0, 24)), '0, 0, 0, chance(30));
      end
      wait_cycles(100);
      while (drive_q.size() > 0 && cycle - last_progress < 200) @(posedge clk);
      wait_cycles(100);
      fr_mode = 0;
      wait_idle();
    end
    for (int phase = 0; phase < 2; phase++) begin
      fr_mode = phase;
      fr_ready_percent = 70;
      send_job_races(300);
      wait_idle();
    end
    for (int phase = 0; phase < 3; phase++) begin
      fr_mode = phase == 1 ? 1 : 0;
      fr_ready_percent = 60;
      for (int i = 0; i < 120; i++) begin
        int n = random_range(1, 8);
        for (int k = 0; k < n; k++) begin
          int header_length = random_header_length();
          send_mpdu(chance(10), installed_slots[random_below(4)], random_below(16), k == 0, k == n - 1,
                    make_mpdu(header_length, random_range(0, 64)), 48'(random64()));
        end
        i += n - 1;
        wait_queue_below(200);
      end
      wait_idle();
    end
  endtask

  task automatic run_reset();
    random_pressure = 0;
    for (int round = 0; round < 24; round++) begin
      int variant = round % 6;
      install_slots(3);
      wait_sent();
      qm_not_reset = (variant == 4) || (variant == 5 && chance(50));
      fr_mode = 1;
      fr_ready_percent = random_range(30, 100);
      qm_gap_percent = chance(50) ? 0 : 20;
      $display("reset round %0d: variant %0d, queue manager kept out of reset %0d, from cycle %0d", round, variant,
               qm_not_reset, cycle);
      case (variant)
        0: begin
          // alone, idle, minimum length
          wait_idle();
          apply_reset(16, 1);
        end
        1, 4: begin
          // mid-traffic with both streams moving
          send_ppdu(random_range(2, 5), 3000);
          wait_cycles(random_range(50, 1500));
          apply_reset(16, 1);
        end
        2: begin
          // each cycle of one transfer: a reset lands k cycles into the MPDU
          send_mpdu(0, installed_slots[0], 1, 1, 1, make_mpdu(26, 200));
          while (!(qm_valid && drive_q.size() > 0 && drive_q[0].start)) @(posedge clk);
          while (qm_valid && drive_q.size() > 0 && drive_q[0].start) @(posedge clk);
          wait_cycles((round / 6) * 7 + random_below(7));
          apply_reset(16, 0);
        end
        3: begin
          // random start state, random length and phase
          random_pressure = 1;
          send_ppdu(random_range(1, 4), 6000, 10);
          send_read(installed_slots[0]);
          send_ppdu(random_range(1, 3), 2000);
          wait_cycles(random_range(10, 4000));
          random_pressure = 0;
          apply_reset(random_range(16, 40), 1);
        end
        default: begin
          // status packets waiting and a PPDU cut short
          send_mpdu(0, 62, 1, 1, 0, make_mpdu(24, 40));
          send_ppdu(3, 2500);
          send_read(installed_slots[1]);
          wait_cycles(random_range(100, 800));
          apply_reset(16, 1);
        end
      endcase
      qm_gap_percent = 0;
      wait_cycles(20);
      // traffic after the reset, checked against a freshly reset model
      install_slots(2);
      send_read(installed_slots[0]);
      send_ppdu(random_range(1, 3), 1500);
      if (round % 4 == 0) wait_idle();
    end
    fr_mode = 0;
    wait_idle();
    if (resets_done != 25) fail($sformatf("%0d resets were applied, 25 expected", resets_done));
  endtask

  task automatic run_vectors();
    int in_count = -1, out_count = -1;
    for (int i = 0; i < VECTOR_DEPTH; i++) begin
      vectors_in[i] = '0;
      vectors_out[i] = '0;
    end
    $readmemh("tests/cases/vectors_in.hex", vectors_in);
    $readmemh("tests/cases/vectors_out.hex", vectors_out);
    for (int i = 0; i < VECTOR_DEPTH; i++) if (in_count < 0 && vectors_in[i] == '1) in_count = i;
    for (int i = 0; i < VECTOR_DEPTH; i++) if (out_count < 0 && vectors_out[i] == '1) out_count = i;
    if (in_count <= 0 || out_count <= 0) begin
      fail("tests/cases/vectors_in.hex or vectors_out.hex is missing, empty or has no terminating line");
      return;
    end
    for (int i = 0; i < out_count; i++)
      if (vectors_out[i][72]) begin
        if (vectors_out[i][76]) vector_status_q[status_source(vectors_out[i - 1][7:0])].push_back({vectors_out[i], vectors_out[i - 1]});
        vector_statuses_expected++;
      end else begin
        vector_mpdu_q.push_back(vectors_out[i]);
      end
    vectors_active = 1;
    fr_mode = 0;
    qm_gap_percent = 0;
    for (int i = 0; i < in_count; i++)
      drive_q.push_back(plain_beat(vectors_in[i][63:0], vectors_in[i][71:64], vectors_in[i][72], i == 0 || vectors_in[i - 1][72]));
    wait_idle();
    if (vector_mpdu_q.size() != 0) fail($sformatf("%0d known-answer MPDU beats did not arrive", vector_mpdu_q.size()));
    $display("vectors: %0d ingress beats, %0d egress beats, %0d status beats", in_count, out_count, vector_statuses_expected);
  endtask

  task automatic run_status();
    int a = 33, b = 63;
    fr_mode = 0;
    send_install(a, 1, 2'd3, random_key());
    send_install(b, 0, 2'd1, random_key());
    send_pn_set(b, 48'hfedc_ba98_7650);
    wait_idle();

    // more than 8 events inside one open PPDU, then enough to saturate the count
    for (int round = 0; round < 2; round++) begin
      int events = round == 0 ? 12 : 300;
      int slots[$];
      wait_idle();
      status_log.delete();
      send_mpdu(0, a, 1, 1, 0, make_mpdu(26, 3000));
      while (!ppdu_open) @(posedge clk);
      for (int i = 0; i < events; i++) begin
        int slot = (i % 3 == 0) ? a : (i % 3 == 1 ? b : random_below(64));
        slots.push_back(slot);
        send_read(slot);
      end
      send_mpdu(0, a, 1, 0, 1, make_mpdu(26, 500));
      wait_mpdus();
      for (int i = 0; i < 2000 && status_log.size() < 8; i++) @(posedge clk);
      wait_cycles(100);
      if (status_log.size() != 8) begin
        fail($sformatf("%0d status packets after %0d events inside one PPDU, 8 expected", status_log.size(), events));
      end else begin
        for (int i = 0; i < 8; i++) begin
          int expected_lost = (i == 0) ? (events - 8 > 255 ? 255 : events - 8) : 0;
          if (int'(status_log[i].beat0[31:24]) != expected_lost || int'(status_log[i].beat0[13:8]) != slots[i])
            fail($sformatf("status %0d after the PPDU: slot %0d lost count %0d, expected slot %0d lost count %0d",
                           i, status_log[i].beat0[13:8], status_log[i].beat0[31:24], slots[i], expected_lost));
        end
      end
      send_read(a);
      wait_idle();
      if (status_log.size() != 9 || status_log[8].beat0[31:24] != 8'd0)
        fail("the status after the lost events does not carry a lost count of 0");
      settle_statuses($sformatf("after %0d events inside one PPDU", events));
    end

    // an MPDU without PPDU flags, sent while no PPDU is open, holds no status back
    for (int round = 0; round < 2; round++) begin
      bit arrived = 0;
      wait_idle();
      status_log.delete();
      send_mpdu(0, a, 9, 0, 0, make_mpdu(26, random_range(600, 3000)));
      if (round == 1) send_mpdu(0, a, 9, 0, 1, make_mpdu(26, 100));
      send_read(b);
      wait_mpdus();
      for (int i = 0; i < 3000 && !arrived; i++) begin
        @(posedge clk);
        foreach (status_log[k]) if (status_log[k].beat0[7:0] == 8'h01 && status_log[k].beat0[13:8] == 6'(b)) arrived = 1;
      end
      if (!arrived)
        fail($sformatf("the status of a slot read behind an MPDU with %s did not arrive in 3000 cycles",
                       round == 0 ? "no PPDU flag" : "only the last flag"));
    end

    // each code alone, with no status waiting and no PPDU open, so none of them may be lost
    for (int code = 0; code < 10; code++) begin
      logic [7:0] codes[10] = '{8'h01, 8'h10, 8'h11, 8'h12, 8'h20, 8'h21, 8'h22, 8'h30, 8'h31, 8'h32};
      int earlier = seen_code_count[codes[code]];
      wait_idle();
      case (codes[code])
        8'h01: send_read(b);
        8'h10: send_mpdu(0, 6, 3, 1, 1, make_mpdu(24, 50));
        8'h11: begin
          send_pn_set(b, 48'hffff_ffff_ffff);
          send_mpdu(0, b, 8, 1, 1, make_mpdu(24, 30));
          send_pn_set(b, 48'h0000_0000_1000);
        end
        8'h12: send_mpdu(0, a, 4, 1, 1, make_mpdu(26, 10), '0, 0, 0, 0, -1, 0, 20);
        8'h20: send_mpdu(0, a, 5, 1, 1, make_mpdu(26, 300), '0, 5);
        8'h21: send_mpdu(0, b, 6, 1, 1, make_mpdu(30, 200), '0, 0, 1);
        8'h22: send_mpdu(0, a, 7, 1, 1, make_mpdu(30, 77), '0, 0, 0, 1);
        8'h30: send_words({config_descriptor(b, 2, 3)});
        8'h31: send_words({config_descriptor(a, 12), random64()});
        default: send_words({config_descriptor(b, 1), 64'h1, random64(), random64()});
      endcase
      wait_mpdus();
      for (int i = 0; i < 3000 && seen_code_count[codes[code]] == earlier; i++) @(posedge clk);
      if (seen_code_count[codes[code]] == earlier)
        fail($sformatf("an event with code %02h raised alone gave no matching status packet in 3000 cycles", codes[code]));
    end

    // every status code, with events inside PPDUs that must wait for the PPDU end
    fr_mode = 1;
    fr_ready_percent = 40;
    for (int round = 0; round < 6; round++) begin
      send_mpdu(0, a, 2, 1, 0, make_mpdu(26, random_range(100, 2000)));
      send_read(b);
      send_mpdu(0, 5, 3, 0, 0, make_mpdu(24, 50));                                     // 0x10
      send_mpdu(0, a, 4, 0, 0, make_mpdu(26, 10), '0, 0, 0, 0, -1, 0, 20);            // 0x12
      send_mpdu(0, a, 5, 0, 0, make_mpdu(26, 300), '0, 5);                             // 0x20
      send_mpdu(0, a, 6, 0, 0, make_mpdu(26, 300), '0, 0, 1);                          // 0x21
      send_mpdu(0, b, 7, 0, 1, make_mpdu(30, 77), '0, 0, 0, 1);                        // 0x22
      send_words({config_descriptor(b, 0, 3)});                                        // 0x30
      send_words({config_descriptor(b, 9)});                                           // 0x31
      send_words({config_descriptor(b, 2)});                                           // 0x32
      send_pn_set(a, 48'hffff_ffff_ffff);
      send_mpdu(0, a, 8, 1, 1, make_mpdu(24, 30));                                     // 0x11
      send_pn_set(a, 48'(random64()));
      send_read(a);
      send_delete(a);
      send_read(a);
      send_install(a, round % 2, 2'(round), random_key());
      send_read(a);
      wait_queue_below(50);
    end
    wait_sent();
    fr_mode = 0;
    wait_idle();
  endtask

  // MAIN

  initial begin
    string failed;
    model = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d) ^ 64'(test_name.len());
    for (int i = 0; i < test_name.len(); i++) random_state = (random_state << 5) ^ (random_state >> 59) ^ 64'(test_name.getc(i));
    void'(random64());
    for (int i = 0; i < 256; i++) begin
      code_count[i] = 0;
      seen_code_count[i] = 0;
    end
    malformed_allowed = (test_name == "errors" || test_name == "status" || test_name == "vectors");
    for (int s = 0; s < 64; s++) begin
      pn_last[s] = '0;
      pn_epoch[s] = 0;
      pn_seen[s] = 0;
      slot_cipher[s] = 0;
    end
    case (test_name)
      "workload": max_cycles = 60000;
      "latency":  max_cycles = 200000;
      "mixed":    max_cycles = 400000;
      "config":   max_cycles = 200000;
      "errors":   max_cycles = 100000;
      "framer":   max_cycles = 300000;
      "short":    max_cycles = 100000;
      "reset":    max_cycles = 200000;
      "vectors":  max_cycles = 400000;
      "status":   max_cycles = 100000;
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase

    failed = self_test();
    if (failed != "") fail({"reference model fails its known answer: ", failed});

    // power-on reset
    m_axis_tready = 1'b1;
    rst_n = 1'b0;
    wait_cycles(20);
    #(period_ns * 0.4 * 1ns) rst_n = 1'b1;
    send_noop();

    case (test_name)
      "workload": run_workload();
      "latency":  run_latency();
      "mixed":    run_mixed();
      "config":   run_config();
      "errors":   run_errors();
      "framer":   run_framer();
      "short":    run_short();
      "reset":    run_reset();
      "vectors":  run_vectors();
      "status":   run_status();
      default: ;
    endcase

    settle_statuses("end of run");
    if (vectors_active && vector_statuses_seen != vector_statuses_expected)
      fail($sformatf("%0d known-answer status beats seen, %0d expected", vector_statuses_seen, vector_statuses_expected));
    if (in_packet.size() != 0) fail("an ingress packet was left incomplete");
    if (test_name == "errors" || test_name == "status") begin
      logic [7:0] codes[10] = '{8'h01, 8'h10, 8'h11, 8'h12, 8'h20, 8'h21, 8'h22, 8'h30, 8'h31, 8'h32};
      foreach (codes[i]) if (code_count[codes[i]] == 0) fail($sformatf("the run produced no event with status code %02h", codes[i]));
      if (test_name == "status")
        foreach (codes[i]) if (seen_code_count[codes[i]] == 0) fail($sformatf("no status packet with code %02h arrived", codes[i]));
    end
    $display("run %s: %0d MPDUs and %0d status packets checked, %0d resets, %0d cycles", test_name, mpdus_checked,
             statuses_checked, resets_done, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL [%s]: %0d errors", test_name, errors);
    $finish;
  end

endmodule
