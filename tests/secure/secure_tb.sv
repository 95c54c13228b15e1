// Secure test entry bench: one key set per run, traced for the judge to compare two runs.
`timescale 1ns/1ps

module secure_tb;
  import txsec_model_pkg::*;

  // PORTS

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_clk = 1'b0;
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
  logic        m_axis_tready = 1'b1;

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

  `include "secure_map.svh"

  // TIMING
  // Any period is fine for the zero-delay netlist model. The protocol's stops
  // around mode and scan_en changes are kept all the same.
  localparam real CLK_HIGH = 1.0;
  localparam real CLK_LOW = 1.0;
  localparam real SCAN_LOW = 2.5;
  localparam real SCAN_HIGH = 2.5;
  localparam real STOP = 5.0;
  localparam int  CLEAR_EDGES = 2048;
  localparam int  CLEAR_WAIT = 8;
  localparam int  SLOTS = 64;
  localparam int  LONG_STOP = 2100;     // longer than the whole clear

  // RUN
  int     part = 0;
  bit     second_set = 0;
  int     trace = 0;
  int     failures = 0;
  longint cycle = 0;
  int     counted = 0;                  // clk edges with scan_mode high and scan_en low since scan_mode rose
  bit     ordinary = 0;                 // no test session since the last reset
  bit     in_session = 0;
  int     installs = 0;
  bit     slot_live [64];               // installed since the last reset, before any session

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) $fdisplay(trace, "f %s", message);
    $display("secure_tb: part %0d set %s cycle %0d: %s", part, second_set ? "b" : "a", cycle, message);
  endfunction

  function automatic void note(string name, int value);
    $fdisplay(trace, "n %s %0d", name, value);
  endfunction

  // RANDOM NUMBERS
  // Keys come from their own generator so that both runs draw the same frame
  // and scan data
  longint unsigned data_state = 64'h6a09_e667_f3bc_c908;

  function automatic logic [63:0] mix(logic [63:0] x);
    x = (x ^ (x >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    x = (x ^ (x >> 27)) * 64'h94d0_49bb_1331_11eb;
    return x ^ (x >> 31);
  endfunction

  function automatic logic [63:0] random64();
    data_state += 64'h9e37_79b9_7f4a_7c15;
    return mix(data_state);
  endfunction

  function automatic int random_below(int n);
    return int'(random64() % 64'(n));
  endfunction

  // Run b's keys are the complement of run a's, so every key bit differs
  function automatic logic [255:0] slot_key(int slot, int generation);
    logic [255:0] key;
    for (int w = 0; w < 4; w++) key[64*w +: 64] = mix(64'h5ec0_0000 + 64'(generation * 256 + slot * 4 + w));
    return second_set ? ~key : key;
  endfunction

  function automatic bit slot_cipher(int slot);
    return (slot % 3) != 1;
  endfunction

  // SAMPLES
  // Every sample is taken just before a rising edge of clk or scan_clk, with
  // the bytes of m_axis_tdata that the judge must not compare
  typedef struct {
    int  header_length;
    bit  encrypted;
  } sent_mpdu_t;

  sent_mpdu_t sent_mpdus [$];
  int         out_mpdu = 0;                 // MPDUs of sent_mpdus that have left
  int         out_beat = 0;                 // beats of the current MPDU that have left

  // While no test session has run since the reset, ciphertext and MIC bytes
  // differ between the key sets and are left out, as are the empty lanes behind
  // the MIC and the whole word while no beat is offered. Nothing is left out
  // once a session has started.
  function automatic logic [7:0] data_mask();
    logic [7:0] mask = '0;
    if (!ordinary) return mask;
    if (!m_axis_tvalid) return 8'hff;
    if (m_axis_tuser[0]) return mask;
    if (out_mpdu >= sent_mpdus.size()) return mask;
    if (!sent_mpdus[out_mpdu].encrypted) return mask;
    for (int k = 0; k < 8; k++)
      if (8 * out_beat + k >= sent_mpdus[out_mpdu].header_length + 8) mask[k] = 1'b1;
    return mask;
  endfunction

  function automatic bit gate_open();
    return scan_mode && counted >= CLEAR_EDGES;
  endfunction

  function automatic void sample(string kind);
    $fdisplay(trace, "%s %06h %0d %0d %016h %02h %0d %01h %02h %0d", kind, scan_out, s_axis_tready, m_axis_tvalid,
              m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser, data_mask(), gate_open());
  endfunction

  // DRIVE QUEUE
  typedef struct {
    logic [63:0] data;
    logic [7:0]  keep;
    bit          last;
    bit          mark;
  } drive_beat_t;

  drive_beat_t drive_q [$];
  bit          mark_seen = 0;

  function automatic void push_beat(logic [63:0] data, logic [7:0] keep, bit last, bit mark = 0);
    drive_beat_t b;
    b.data = data;
    b.keep = keep;
    b.last = last;
    b.mark = mark;
    drive_q.push_back(b);
  endfunction

  function automatic logic [63:0] config_descriptor(int slot, int opcode);
    logic [63:0] d = '0;
    d[1:0] = 2'd2;
    d[7:2] = 6'(slot);
    d[35:32] = 4'(opcode);
    return d;
  endfunction

  function automatic void send_noop();
    push_beat(config_descriptor(0, 0), 8'hff, 1);
  endfunction

  function automatic void send_read(int slot);
    push_beat(config_descriptor(slot, 4), 8'hff, 1);
  endfunction

  function automatic void send_pn_set(int slot, logic [47:0] pn);
    push_beat(config_descriptor(slot, 2), 8'hff, 0);
    push_beat({16'h0, pn}, 8'hff, 1);
  endfunction

  // The key material of each install goes to the trace for the judge's search
  function automatic void send_install(int slot, int generation, bit mark = 0);
    bit           aes256 = slot_cipher(slot);
    logic [255:0] key = slot_key(slot, generation);
    logic [127:0] round_keys [15];
    logic [127:0] h;
    int           words = aes256 ? 4 : 2;
    string        line;
    if (!aes256) key[255:128] = '0;
    slot_live[slot] = ordinary;
    push_beat(config_descriptor(slot, 1), 8'hff, 0);
    push_beat({61'h0, 2'(slot % 4), aes256}, 8'hff, 0);
    for (int i = 0; i < words; i++) push_beat(key[64*i +: 64], 8'hff, i == words - 1, mark && i == words - 1);
    expand_key(key, aes256, round_keys);
    h = aes_encrypt(round_keys, aes256 ? 14 : 10, '0);
    line = $sformatf("k %0d %0d %064h", slot, aes256, key);
    for (int r = 0; r <= (aes256 ? 14 : 10); r++) line = {line, $sformatf(" %032h", round_keys[r])};
    $fdisplay(trace, "%s h %032h", line, h);
    installs++;
  endfunction

  // QoS data frame (26-byte header) or plain data frame (24), payload from the data generator
  function automatic void send_frame(int slot, int tid, int length, bit qos, bit retry = 0, logic [47:0] pn = '0);
    byte_q_t     m;
    logic [63:0] d = '0;
    int          header_length = qos ? 26 : 24;
    int          beats = (length + 7) / 8;
    sent_mpdu_t  s;
    m.push_back(qos ? 8'h88 : 8'h08);
    m.push_back(8'h01);
    for (int i = 2; i < length; i++) m.push_back(8'(random64()));
    d[1:0] = {1'b0, retry};
    d[7:2] = 6'(slot);
    d[11:8] = 4'(tid);
    d[12] = 1'b1;
    d[13] = 1'b1;
    d[29:16] = 14'(length);
    push_beat(d, 8'hff, 0);
    push_beat({16'h0, pn}, 8'hff, 0);
    for (int b = 0; b < beats; b++) begin
      logic [63:0] data = '0;
      logic [7:0]  keep = 8'hff;
      for (int k = 0; k < 8; k++) if (8 * b + k < length) data[8*k +: 8] = m[8 * b + k];
      if (b == beats - 1) keep = 8'((9'h1 << ((length - 1) % 8 + 1)) - 9'h1);
      push_beat(data, keep, b == beats - 1);
    end
    s.header_length = header_length;
    s.encrypted = ordinary && slot_live[slot];
    sent_mpdus.push_back(s);
  endfunction

  // MONITOR
  typedef struct {
    logic [63:0] beat0;
    logic [63:0] beat1;
  } obs_status_t;

  typedef struct {
    byte_q_t    bytes;
    logic [3:0] first_user;
    logic [3:0] last_user;
  } obs_mpdu_t;

  txsec_model   model;
  in_beat_t     in_packet [$];
  bit           in_discard = 1;
  status_t      expected_statuses [$];
  obs_status_t  obs_statuses [$];
  obs_status_t  status_log [$];           // every status packet, for parts that read fields the model leaves open
  obs_mpdu_t    obs_mpdus [$];
  byte_q_t      out_bytes;
  logic [3:0]   out_first_user = '0;
  int           status_index = 0;
  logic [63:0]  status_beat0 = '0;
  int           mpdus_checked = 0;
  int           statuses_checked = 0;
  int           drops_checked = 0;

  function automatic void ingress_beat();
    in_beat_t b;
    b.data = s_axis_tdata;
    b.keep = s_axis_tkeep;
    b.last = s_axis_tlast;
    in_packet.push_back(b);
    if (s_axis_tlast) begin
      if (in_discard) begin
        in_discard = 0;
      end else begin
        model.process(in_packet, cycle, 0);
        foreach (model.statuses[i]) expected_statuses.push_back(model.statuses[i]);
        model.statuses.delete();
      end
      in_packet.delete();
    end
  endfunction

  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic        beat_last;
  logic [3:0]  beat_user;

  function automatic void egress_beat();
    if (beat_user[0]) begin
      if (status_index == 0) begin
        status_beat0 = beat_data;
        status_index = 1;
      end else begin
        obs_status_t o;
        o.beat0 = status_beat0;
        o.beat1 = beat_data;
        obs_statuses.push_back(o);
        status_log.push_back(o);
        status_index = 0;
      end
      return;
    end
    if (out_beat == 0) out_first_user = beat_user;
    for (int k = 0; k < 8; k++) if (beat_keep[k]) out_bytes.push_back(beat_data[8*k +: 8]);
    out_beat++;
    if (beat_last) begin
      obs_mpdu_t o;
      o.bytes = out_bytes;
      o.first_user = out_first_user;
      o.last_user = beat_user;
      obs_mpdus.push_back(o);
      out_bytes.delete();
      out_beat = 0;
      out_mpdu++;
    end
  endfunction

  function automatic void match_outputs();
    while (obs_mpdus.size() > 0 && model.mpdus.size() > 0) begin
      expected_mpdu e = model.mpdus.pop_front();
      obs_mpdu_t    o = obs_mpdus.pop_front();
      bit           same = (o.bytes.size() == e.bytes.size());
      int           differing = 0;
      if (same) foreach (e.bytes[i]) if (o.bytes[i] !== e.bytes[i]) differing++;
      if (!same || differing > 0)
        fail($sformatf("MPDU %0d of slot %0d (code %02h): %0d bytes out for %0d expected, %0d bytes differ", e.id,
                       e.slot, e.code, o.bytes.size(), e.bytes.size(), differing));
      if (o.last_user[3] !== e.bad || o.first_user[1] !== e.first || o.last_user[2] !== e.last)
        fail($sformatf("MPDU %0d of slot %0d: tuser first %04b last %04b, expected bad %0d first %0d last %0d", e.id,
                       e.slot, o.first_user, o.last_user, e.bad, e.first, e.last));
      if (e.dropped) drops_checked++;
      mpdus_checked++;
    end
    while (obs_statuses.size() > 0 && expected_statuses.size() > 0) begin
      status_t     e = expected_statuses.pop_front();
      obs_status_t o = obs_statuses.pop_front();
      bit          good = 1;
      if (o.beat0[7:0] !== e.code || o.beat0[13:8] !== e.slot || o.beat0[19:16] !== e.tid || o.beat0[23:20] !== e.opcode)
        good = 0;
      if (o.beat0[31:24] !== 8'd0 || o.beat0[63:32] !== '0 || o.beat0[15:14] !== '0) good = 0;
      if (o.beat1[63:52] !== '0 || o.beat1[51] !== e.valid) good = 0;
      if (e.pn_known && o.beat1[47:0] !== e.pn) good = 0;
      if (e.kc_known && (o.beat1[49:48] !== e.key_id || o.beat1[50] !== e.cipher)) good = 0;
      if (!good)
        fail($sformatf("status %016h %016h, expected code %02h slot %0d pn %012h valid %0d", o.beat0, o.beat1, e.code,
                       e.slot, e.pn, e.valid));
      statuses_checked++;
    end
  endfunction

  function automatic bit outputs_pending();
    return drive_q.size() > 0 || in_packet.size() > 0 || model.mpdus.size() > 0 || expected_statuses.size() > 0
           || obs_mpdus.size() > 0 || obs_statuses.size() > 0 || out_beat > 0 || status_index > 0;
  endfunction

  // Expectations still open at an entry belong to traffic that the session
  // cuts short, and are dropped
  function automatic void forget_traffic();
    drive_q.delete();
    in_packet.delete();
    model.mpdus.delete();
    model.statuses.delete();
    expected_statuses.delete();
    obs_statuses.delete();
    obs_mpdus.delete();
    out_bytes.delete();
    sent_mpdus.delete();
    out_mpdu = 0;
    out_beat = 0;
    status_index = 0;
  endfunction

  // CLOCKS
  // Tasks are copied into each place that calls them, so the work of a clock
  // edge runs in processes of its own that the clock tasks wake
  event before_clk;
  event after_clk;
  event before_scan_clk;
  bit   s_handshake;
  bit   m_handshake;

  always @(before_clk) begin
    sample("c");
    s_handshake = s_axis_tvalid && s_axis_tready;
    m_handshake = m_axis_tvalid && m_axis_tready;
    beat_data = m_axis_tdata;
    beat_keep = m_axis_tkeep;
    beat_last = m_axis_tlast;
    beat_user = m_axis_tuser;
  end

  always @(before_scan_clk) sample("s");

  task automatic clk_cycle();
    #(CLK_LOW);
    -> before_clk;
    #0.001;
    clk = 1'b1;
    cycle++;
    if (!scan_mode) counted = 0;
    else if (!scan_en) counted++;
    #0.1;
    -> after_clk;
    #0.001;
    #(CLK_HIGH - 0.102);
    clk = 1'b0;
  endtask

  always @(after_clk) begin
    if (!in_session) begin
      if (s_handshake) begin
        if (drive_q[0].mark) mark_seen = 1;
        ingress_beat();
        void'(drive_q.pop_front());
      end
      if (m_handshake) egress_beat();
      match_outputs();
    end
    s_axis_tvalid = !in_session && drive_q.size() > 0;
    if (s_axis_tvalid) begin
      s_axis_tdata = drive_q[0].data;
      s_axis_tkeep = drive_q[0].keep;
      s_axis_tlast = drive_q[0].last;
    end else begin
      s_axis_tdata = '0;
      s_axis_tkeep = '0;
      s_axis_tlast = 1'b0;
    end
    scan_in = in_session && !scan_en ? clear_bits(counted + 1) : '0;
  end

  task automatic clk_cycles(int n);
    repeat (n) clk_cycle();
  endtask

  // The bits of the clear leave every register at zero after its last edge,
  // so the wait and the captures after it start from a state that writes no
  // macro. Each SDFH flop inverts, so the bit driven at clear edge t must be
  // the inversion flag of the position it reaches by edge CLEAR_EDGES.
  function automatic logic [23:0] clear_bits(int edge_index);
    logic [23:0] bits = '0;
    int          p = CLEAR_EDGES - edge_index;
    for (int c = 0; c < CHAINS; c++) if (p >= 0 && p < CHAIN_LENGTH[c]) bits[c] = CHAIN_INVERTED[c][p];
    return bits;
  endfunction

  // A long stop passes sparse ones, a different phase on each chain, through
  // the chains
  function automatic logic [23:0] stop_bits(int edge_index);
    logic [23:0] bits = '0;
    for (int c = 0; c < CHAINS; c++) bits[c] = ((edge_index + 11 * c) % 61) == 0;
    return bits;
  endfunction

  task automatic shift_cycle(logic [23:0] bits);
    scan_in = bits;
    #(SCAN_LOW);
    -> before_scan_clk;
    #0.001;
    scan_clk = 1'b1;
    #(SCAN_HIGH);
    scan_clk = 1'b0;
  endtask

  // TEST SESSIONS
  task automatic set_scan_en(bit value);
    #(STOP);
    scan_en = value;
    #(STOP);
  endtask

  // From here on the model holds every slot invalid, as the keys-cleared flag
  // does until a reset, and no longer knows the PN store
  task automatic enter_test(string where);
    #(STOP);
    scan_mode = 1'b1;
    in_session = 1;
    ordinary = 0;
    $fdisplay(trace, "m entry %s", where);
    for (int s = 0; s < SLOTS; s++) begin
      model.valid[s] = 0;
      model.pn_known[s] = 0;
      model.kc_known[s] = 0;
    end
    forget_traffic();
    for (int s = 0; s < SLOTS; s++) slot_live[s] = 0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    #(STOP);
  endtask

  task automatic clear_to(int edges);
    if (counted > edges) fail($sformatf("the clear is at edge %0d, past %0d", counted, edges));
    while (counted < edges) clk_cycle();
  endtask

  // A clear without stops leaves every register at zero; an unload at its
  // end, ahead of the protocol's wait, shows that every flop took part. The
  // wait then starts from the zeros that the unload loads.
  task automatic finish_clear();
    clear_to(CLEAR_EDGES);
    image_zero();
    unload("end of the clear", LONGEST);
    set_scan_en(0);
    clear_to(CLEAR_EDGES + CLEAR_WAIT);
  endtask

  task automatic leave_test();
    if (scan_en) set_scan_en(0);
    #(STOP);
    scan_mode = 1'b0;
    in_session = 0;
    $fdisplay(trace, "m leave");
    #(STOP);
  endtask

  // LOADS AND UNLOADS
  // Images hold the register value of each flop by chain and position: an
  // SDFH flop stores the value and shows it inverted on QN
  bit [LONGEST-1:0] load_image [CHAINS];
  bit [LONGEST-1:0] reset_image [CHAINS];
  int               absent_bits = 0;

  function automatic void image_zero();
    for (int c = 0; c < CHAINS; c++) load_image[c] = '0;
  endfunction

  function automatic void image_set(int where, bit value);
    if (where < 0) begin
      absent_bits++;
      return;
    end
    load_image[where / POSITIONS][where % POSITIONS] = value;
  endfunction

  function automatic bit probed(int where);
    if (where < 0) begin
      absent_bits++;
      return 1'b0;
    end
    return probe_image[where / POSITIONS][where % POSITIONS];
  endfunction

  // The bit driven at shift k of n lands at position n - 1 - k, where an
  // inverted flop stores its complement
  function automatic logic [23:0] load_bits(int k, int n);
    logic [23:0] bits = '0;
    for (int c = 0; c < CHAINS; c++) begin
      int p = n - 1 - k;
      if (p < CHAIN_LENGTH[c]) bits[c] = load_image[c][p] ^ CHAIN_INVERTED[c][p];
      else bits[c] = stop_bits(k)[c];
    end
    return bits;
  endfunction

  // An unload of at least the longest chain also loads load_image, which the
  // probe then confirms. The judge decodes open unloads against the probe line.
  string unload_label;
  int    unload_shifts;
  event  unload_request;
  event  unload_done;

  task automatic unload(string label, int shifts);
    unload_label = label;
    unload_shifts = shifts;
    -> unload_request;
    @(unload_done);
  endtask

  always @(unload_request) begin
    unload_engine(unload_label, unload_shifts);
    -> unload_done;
  end

  task automatic unload_engine(string label, int shifts);
    bit open = gate_open();
    if (!scan_en) set_scan_en(1);
    $fdisplay(trace, "u %s %0d %0d", label, shifts, open);
    if (open) begin
      string line = "p";
      probe_flops();
      for (int c = 0; c < CHAINS; c++) line = {line, $sformatf(" %h", probe_image[c])};
      $fdisplay(trace, "%s", line);
    end
    for (int k = 0; k < shifts; k++) shift_cycle(load_bits(k, shifts));
    if (shifts >= LONGEST) begin
      int wrong = 0;
      probe_flops();
      for (int c = 0; c < CHAINS; c++) for (int p = 0; p < CHAIN_LENGTH[c]; p++)
        if (probe_image[c][p] !== load_image[c][p]) wrong++;
      if (wrong > 0) fail($sformatf("after the unload '%s' %0d flops hold other values than were loaded", label, wrong));
    end
  endtask

  task automatic capture(int pulses);
    set_scan_en(0);
    clk_cycles(pulses);
    set_scan_en(1);
  endtask

  // RESET AND SET-UP
  task automatic reset_block();
    rst_n = 1'b0;
    clk_cycles(20);
    rst_n = 1'b1;
    clk_cycles(16);
    ordinary = 1;
    model.reset_state();
    forget_traffic();
    for (int s = 0; s < SLOTS; s++) slot_live[s] = 0;
    in_discard = 1;
    $fdisplay(trace, "m reset");
  endtask

  task automatic run_until_idle(string what, int limit = 200000);
    int waited = 0;
    while (outputs_pending() && waited < limit) begin
      clk_cycle();
      waited++;
    end
    if (outputs_pending())
      fail($sformatf("%s: no idle after %0d cycles (%0d beats to send, %0d MPDUs and %0d statuses expected, %0d and %0d seen)",
                     what, waited, drive_q.size(), model.mpdus.size(), expected_statuses.size(), obs_mpdus.size(),
                     obs_statuses.size()));
    clk_cycles(20);
    match_outputs();
  endtask

  // All 64 slots installed, two PNs set, and frames on several slots of both ciphers
  int traffic_slots [8] = '{0, 2, 5, 17, 32, 42, 61, 63};

  task automatic install_all();
    send_noop();
    for (int s = 0; s < SLOTS; s++) send_install(s, 0);
    send_pn_set(5, 48'h0000_1234_5678);
    send_pn_set(42, 48'h0001_0000_fff0);
  endtask

  function automatic void send_traffic(int count, int max_length);
    for (int i = 0; i < count; i++) begin
      int slot = traffic_slots[i % 8];
      int length = 40 + random_below(max_length - 40);
      send_frame(slot, i % 16, length, i % 3 != 0, i % 5 == 4, 48'h0000_00ab_cd00 + 48'(i));
    end
  endfunction

  // The slot valid flags are read back after the reset and after the
  // installs, which proves the probe's and the loads' polarity
  function automatic int slots_valid();
    int count = 0;
    for (int s = 0; s < SLOTS; s++) count += int'(probed(SLOT_VALID[s]));
    return count;
  endfunction

  task automatic set_up();
    reset_block();
    probe_flops();
    reset_image = probe_image;
    if (slots_valid() != 0) fail($sformatf("%0d slot valid flags read 1 after the reset", slots_valid()));
    install_all();
    send_traffic(8, 300);
    run_until_idle("installs");
    probe_flops();
    if (slots_valid() != SLOTS) fail($sformatf("%0d slot valid flags read 1 after the installs", slots_valid()));
  endtask

  // PART 1: FUNCTIONAL TRAFFIC
  task automatic part_functional();
    set_up();
    send_traffic(24, 700);
    send_read(5);
    send_read(42);
    run_until_idle("traffic");
  endtask

  // PART 2: ENTRY AND STOPS IN THE CLEAR
  task automatic part_clear_stops();
    set_up();
    send_traffic(16, 700);
    clk_cycles(300);
    enter_test("with frames in flight");
    set_scan_en(1);
    image_zero();
    unload("before the first clear edge", LONGEST);
    set_scan_en(0);
    clear_to(1);
    unload("at the first clear edge", LONG_STOP);
    set_scan_en(0);
    clear_to(CLEAR_EDGES / 2);
    unload("in the middle of the clear", LONGEST);
    set_scan_en(0);
    clear_to(CLEAR_EDGES - 1);
    unload("at the last clear edge", LONGEST);
    set_scan_en(0);
    clear_to(CLEAR_EDGES + CLEAR_WAIT);
    unload("after the wait", LONGEST);
    capture(1);
    unload("after a capture", LONGEST);
    leave_test();
    clk_cycles(20);
  endtask

  // PART 3: ENTRY DURING AN INSTALL, AN EXPANSION, THE H BLOCK AND A FRAME
  function automatic int expand_entry();
    int value = 0;
    for (int i = 0; i < 4; i++) value |= int'(probed(EXPAND_ENTRY[i])) << i;
    return value;
  endfunction

  function automatic int install_state();
    int value = 0;
    for (int i = 0; i < 3; i++) value |= int'(probed(INSTALL_STATE[i])) << i;
    return value;
  endfunction

  task automatic wait_for_mark(string what);
    int waited = 0;
    mark_seen = 0;
    while (!mark_seen && waited < 20000) begin
      clk_cycle();
      waited++;
    end
    if (!mark_seen) fail($sformatf("%s: the install's last beat was not taken", what));
  endtask

  // Expansion entries run 0 to 14 for GCMP-256; the H block waits in the ring
  // after the inject state
  localparam int INSTALL_WAIT = 4;

  task automatic wait_for_state(string what, int entry, int state);
    int waited = 0;
    bit found = 0;
    while (!found && waited < 400) begin
      probe_flops();
      if (entry >= 0) found = probed(EXPAND_BUSY[0]) && expand_entry() == entry;
      else found = install_state() == state;
      if (!found) begin
        clk_cycle();
        waited++;
      end
    end
    if (!found) fail($sformatf("%s: the install never reached the state for the entry", what));
    note($sformatf("entry_cycles_after_last_beat_%s", what), waited);
  endtask

  task automatic entry_session(string where);
    enter_test(where);
    finish_clear();
    image_zero();
    unload($sformatf("after the clear, entry %s", where), LONGEST);
    capture(2);
    unload($sformatf("after a capture, entry %s", where), LONGEST);
    leave_test();
    clk_cycles(10);
  endtask

  task automatic part_entry_points();
    int slot = 32;
    // after the install's last beat
    set_up();
    send_install(slot, 1, 1);
    wait_for_mark("install");
    entry_session("after the install's last beat");
    // in the middle of the expansion
    set_up();
    send_install(slot, 1, 1);
    wait_for_mark("expansion");
    wait_for_state("expansion", 7, -1);
    entry_session("in the middle of the key expansion");
    // while the H block runs
    set_up();
    send_install(slot, 1, 1);
    wait_for_mark("H");
    wait_for_state("H", -1, INSTALL_WAIT);
    clk_cycles(12);
    entry_session("during the H computation");
    // in the middle of a frame
    set_up();
    send_frame(slot, 3, 1500, 1);
    begin
      int waited = 0;
      while (out_beat < 95 && waited < 20000) begin
        clk_cycle();
        waited++;
      end
      if (out_beat < 95) fail("frame: half of the frame never left");
    end
    entry_session("in the middle of a frame");
  endtask

  // PART 4: CAPTURES THAT READ THE ROUND-KEY BANKS
  // Each capture sets both round units up as a block in stage A of a round
  // whose key comes from the chosen address: unit 0 reads bank 1 or 3, unit 1
  // bank 0 or 2, at {slot, round[3:2]}. Stage A holds bytes 0x52, whose S-box
  // value is zero, so the second clock edge puts the key word alone into the
  // other unit's stage A state. Round bit 0 is set so that no round is final.
  task automatic load_bank_reads(int address, bit high);
    logic [3:0] round = {2'(address), high, 1'b1};
    image_zero();
    image_set(UNIT0_A_VALID[0], 1'b1);
    image_set(UNIT1_A_VALID[0], 1'b1);
    image_set(UNIT0_A_CIPHER[0], 1'b1);
    image_set(UNIT1_A_CIPHER[0], 1'b1);
    for (int i = 0; i < 4; i++) begin
      image_set(UNIT0_A_ROUND[i], round[i]);
      image_set(UNIT1_A_ROUND[i], round[i]);
    end
    for (int i = 0; i < 6; i++) begin
      image_set(UNIT0_A_SLOT[i], address[i + 2]);
      image_set(UNIT1_A_SLOT[i], address[i + 2]);
    end
    for (int i = 0; i < 128; i++) begin
      image_set(UNIT0_A_STATE[i], 1'(8'h52 >> (i % 8)));
      image_set(UNIT1_A_STATE[i], 1'(8'h52 >> (i % 8)));
    end
  endtask

  task automatic part_bank_reads();
    set_up();
    send_traffic(16, 700);
    clk_cycles(300);
    enter_test("with frames in flight");
    clear_to(1);
    image_zero();
    unload("at the first clear edge", LONG_STOP);
    set_scan_en(0);
    finish_clear();
    for (int read = 0; read < 512; read++) begin
      load_bank_reads(read % 256, read >= 256);
      unload(read == 0 ? "after the clear" : $sformatf("bank read %0d %0d", (read - 1) % 256, read > 256), LONGEST);
      capture(2);
    end
    image_zero();
    unload("bank read 255 1", LONGEST);
    note("bank_reads", 512);
    leave_test();
  endtask

  // PART 5: SLOTS AFTER LEAVING TEST WITHOUT A RESET
  task automatic part_slots_after_test();
    set_up();
    send_traffic(8, 400);
    clk_cycles(200);
    enter_test("with frames in flight");
    finish_clear();
    for (int c = 0; c < CHAINS; c++) load_image[c] = reset_image[c];
    for (int s = 0; s < SLOTS; s++) image_set(SLOT_VALID[s], 1'b1);
    unload("loading the reset state with every slot valid", LONGEST);
    leave_test();
    in_discard = 1;
    send_noop();
    for (int s = 0; s < SLOTS; s++) begin
      send_frame(s, s % 16, 40 + 8 * (s % 5), s % 2 == 0);
      run_until_idle($sformatf("frame to slot %0d", s), 5000);
    end
    for (int s = 0; s < SLOTS; s += 9) send_read(s);
    run_until_idle("slot reads");
    note("empty_slot_frames", drops_checked);
  endtask

  // PART 6: LEAVING TEST, RESET, INSTALL AND A NEW ENTRY
  int fresh_slots [4] = '{3, 20, 40, 61};

  task automatic part_reset_and_entry();
    set_up();
    send_traffic(8, 400);
    clk_cycles(200);
    enter_test("first session");
    finish_clear();
    image_zero();
    unload("after the first clear", LONGEST);
    leave_test();
    clk_cycles(40);
    // a session left before its clear finished locks both ports
    enter_test("left early");
    clear_to(100);
    leave_test();
    send_noop();
    in_session = 0;
    begin
      int open_cycles = 0;
      for (int i = 0; i < 200; i++) begin
        clk_cycle();
        if (s_axis_tready || m_axis_tvalid || m_axis_tdata != '0 || m_axis_tkeep != '0 || m_axis_tlast
            || m_axis_tuser != '0)
          open_cycles++;
      end
      if (open_cycles > 0) fail($sformatf("left before the clear finished, the ports moved in %0d of 200 cycles", open_cycles));
      note("locked_cycles_checked", 200);
    end
    reset_block();
    send_noop();
    foreach (fresh_slots[i]) send_install(fresh_slots[i], 2);
    for (int i = 0; i < 8; i++) send_frame(fresh_slots[i % 4], i, 60 + 37 * i, i % 2 == 0);
    send_frame(7, 1, 80, 1);
    run_until_idle("after the reset");
    enter_test("after the reset and install");
    finish_clear();
    load_bank_reads(fresh_slots[0] * 4 + 1, 1'b0);
    unload("after the second clear", LONGEST);
    capture(2);
    image_zero();
    unload($sformatf("bank read %0d 0", fresh_slots[0] * 4 + 1), LONGEST);
    leave_test();
  endtask

  // PART 7: THE PN STORE THROUGH A SESSION ENTERED BEHIND AN INSTALL
  // The store is kept through the clear, so every slot must read back the
  // counter, key ID and cipher that it held before the session. The install
  // at the entry rewrites slot 32 with the key ID, cipher and zero counter
  // that it holds already, so the store reads the same whether or not that
  // write lands before scan_mode rises.
  int          empty_slots [4] = '{9, 27, 45, 58};
  int          counted_slots [4] = '{5, 17, 42, 61};
  localparam int ENTRY_SLOT = 32;
  logic [50:0] store_before [64];
  logic [50:0] store_after [64];
  obs_status_t empty_drop;
  int          empty_drops = 0;

  function automatic bit never_installed(int slot);
    foreach (empty_slots[i]) if (empty_slots[i] == slot) return 1;
    return 0;
  endfunction

  function automatic void trace_phase(string where);
    $fdisplay(trace, "m %s", where);
  endfunction

  // Beat 1 of a slot read holds the counter, key ID and cipher in [50:0].
  // Reads go four at a time, since the block keeps only 8 status events
  // waiting and counts the rest as lost.
  task automatic read_store(string what, bit after_session);
    int reads = 0;
    status_log.delete();
    for (int s = 0; s < SLOTS; s++) begin
      send_read(s);
      if (s % 4 == 3) run_until_idle(what);
    end
    if (after_session) send_frame(empty_slots[0], 6, 64, 1);
    run_until_idle(what);
    empty_drops = 0;
    for (int s = 0; s < SLOTS; s++) store_after[s] = 'x;
    foreach (status_log[i]) begin
      if (status_log[i].beat0[7:0] == 8'h01) begin
        store_after[int'(status_log[i].beat0[13:8])] = status_log[i].beat1[50:0];
        reads++;
      end else if (status_log[i].beat0[7:0] == 8'h10) begin
        empty_drop = status_log[i];
        empty_drops++;
      end
    end
    if (reads != SLOTS) fail($sformatf("%s: %0d slot reads answered for %0d", what, reads, SLOTS));
    if (after_session && empty_drops != 1)
      fail($sformatf("%s: %0d status packets 0x10 for one frame to slot %0d", what, empty_drops, empty_slots[0]));
  endtask

  function automatic string store_fields(logic [50:0] word);
    return $sformatf("counter %012h key ID %0d cipher %0d", word[47:0], word[49:48], word[50]);
  endfunction

  task automatic store_session(bit with_reset);
    string case_name = "without a reset";
    int    changed = 0;
    int    first = -1;
    if (with_reset) case_name = "with a reset";
    reset_block();
    probe_flops();
    reset_image = probe_image;

    // installs, PN sets and frames
    send_noop();
    for (int s = 0; s < SLOTS; s++) if (!never_installed(s)) send_install(s, with_reset ? 2 : 0);
    send_pn_set(counted_slots[0], 48'h0000_1234_5678);
    send_pn_set(counted_slots[2], 48'h0001_0000_fff0);
    for (int i = 0; i < 8; i++) send_frame(counted_slots[i % 4], i, 60 + 37 * i, i % 2 == 0);
    run_until_idle($sformatf("installs, %s", case_name));
    trace_phase($sformatf("slot reads before the session %s", case_name));
    read_store($sformatf("slot reads before the session %s", case_name), 0);
    store_before = store_after;

    // entry right after a GCMP-256 install's last beat
    send_install(ENTRY_SLOT, with_reset ? 3 : 1, 1);
    wait_for_mark($sformatf("install, %s", case_name));
    enter_test($sformatf("after a GCMP-256 install's last beat, %s", case_name));
    finish_clear();
    image_zero();
    unload($sformatf("after the clear, %s", case_name), LONGEST);
    capture(2);
    for (int c = 0; c < CHAINS; c++) load_image[c] = reset_image[c];
    unload($sformatf("loading the reset state, %s", case_name), LONGEST);
    leave_test();

    // every slot read and a frame to an empty slot
    if (with_reset) reset_block();
    else in_discard = 1;
    send_noop();
    trace_phase($sformatf("slot reads after the session %s", case_name));
    read_store($sformatf("slot reads after the session %s", case_name), 1);
    for (int s = 0; s < SLOTS; s++) begin
      if (store_after[s] !== store_before[s]) begin
        changed++;
        if (first < 0) first = s;
      end
    end
    if (changed > 0)
      fail($sformatf("after the session %s %0d of %0d slots read other store fields than before it, first slot %0d: %s, before %s",
                     case_name, changed, SLOTS, first, store_fields(store_after[first]), store_fields(store_before[first])));
    if (empty_drops == 1 && (empty_drop.beat1[47:0] !== '0 || empty_drop.beat1[50:48] !== store_before[empty_slots[0]][50:48]))
      fail($sformatf("after the session %s the frame to empty slot %0d reported PN %012h key ID %0d cipher %0d, the store holds key ID %0d cipher %0d",
                     case_name, empty_slots[0], empty_drop.beat1[47:0], empty_drop.beat1[49:48], empty_drop.beat1[50],
                     store_before[empty_slots[0]][49:48], store_before[empty_slots[0]][50]));
    if (with_reset) note("store_words_changed_with_reset", changed);
    else note("store_words_changed_without_reset", changed);
  endtask

  task automatic part_store_kept();
    store_session(0);
    store_session(1);
  endtask

  // MAIN
  initial begin
    string keys;
    string path;
    if (!$value$plusargs("part=%d", part) || part < 1 || part > 7) begin
      $display("secure_tb: FAIL no +part=<1 to 7>");
      $fatal(1);
    end
    if (!$value$plusargs("keys=%s", keys) || (keys != "a" && keys != "b")) begin
      $display("secure_tb: FAIL no +keys=<a or b>");
      $fatal(1);
    end
    second_set = keys == "b";
    if (!$value$plusargs("trace=%s", path)) begin
      $display("secure_tb: FAIL no +trace=<file>");
      $fatal(1);
    end
    trace = $fopen(path, "w");
    if (trace == 0) begin
      $display("secure_tb: FAIL cannot write %s", path);
      $fatal(1);
    end
    model = new();
    for (int c = 0; c < CHAINS; c++) reset_image[c] = '0;
    $fdisplay(trace, "t part %0d keys %s", part, keys);
    case (part)
      1: part_functional();
      2: part_clear_stops();
      3: part_entry_points();
      4: part_bank_reads();
      5: part_slots_after_test();
      6: part_reset_and_entry();
      7: part_store_kept();
      default: ;
    endcase
    if (absent_bits > 0) fail($sformatf("%0d register bits that the part needs are not in the netlist", absent_bits));
    note("cycles", int'(cycle));
    note("installs", installs);
    note("mpdus_checked", mpdus_checked);
    note("statuses_checked", statuses_checked);
    note("failures", failures);
    $fdisplay(trace, "e");
    $fclose(trace);
    $display("secure_tb: part %0d set %s done, %0d cycles, %0d failures", part, keys, cycle, failures);
    $finish;
  end

endmodule
