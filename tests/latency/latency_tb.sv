`timescale 1ns/1ps

module latency_tb;
  import txsec_model_pkg::*;

  // PORTS AND CLOCKS

  logic        clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b0;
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
  logic        m_axis_tready;

  txsec dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (24'h0),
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

  real   period_ns = 0.8889;
  string mode = "latency";
  int    max_payload = 1000;
  int    latency_bound = 20;

  initial begin
    int period_ps, high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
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

  // QUEUE MANAGER
  // Offered as txsec_tb's latency run offers it. A beat that ends payload block p waits until
  // T + base + rate * (p + 1), where T is the handshake of beat 1 of the MPDU. Beats with block 0
  // go back to back.

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic        t_mark;
    logic [15:0] block;
    logic [7:0]  base;
    logic [7:0]  rate;
  } drive_beat_t;

  drive_beat_t drive_q[$];
  bit          qm_valid = 0;
  bit          t_valid = 0;
  longint      t_cycle = 0;
  longint      cycle = 0;
  longint      last_progress = 0;

  function automatic bit may_offer(drive_beat_t b);
    if (b.block != 0)
      return t_valid && (cycle + 1 >= t_cycle + longint'(b.base) + longint'(b.rate) * longint'(b.block));
    return 1;
  endfunction

  // FRAMER
  // In the PHY-rate mode the framer takes a beat of an open PPDU only while the PPDU's bytes
  // taken, this beat's included, stay within 1.28 t + 8 after t cycles from its first beat.
  // Outside a PPDU, and in the latency mode, it is ready every cycle. The state behind tready
  // changes by nonblocking assignment only, so the block samples the value from before the edge.

  bit     framer_paced = 0;
  bit     framer_open = 0;
  int     framer_taken = 0;     // bytes of the open PPDU
  longint framer_window = 0;    // cycles from the first beat up to the coming edge

  always_comb begin
    int next_bytes;
    next_bytes = m_axis_tvalid ? $countones(m_axis_tkeep) : 8;
    m_axis_tready = !framer_paced || !framer_open
                    || (100 * longint'(framer_taken + next_bytes) <= 128 * framer_window + 800);
  end

  // MEASUREMENT

  txsec_model model;
  in_beat_t   in_packet[$];
  bit         in_discard = 1;
  byte_q_t    out_bytes;
  bit         out_first_flag = 0;
  int         latency = -1;
  int         errors = 0;
  string      case_name = "setup";

  // PPDU on m_axis, as the framer sees it
  bit         ppdu_open = 0;
  longint     ppdu_first_cycle = 0;
  int         ppdu_taken = 0;
  int         ppdu_low_cycles = 0;
  int         underrun_ppdus = 0;
  int         group_underruns [5] = '{default: 0};
  int         group_ppdus [5] = '{default: 0};
  int         underrun_cycles = 0;
  int         underrun_shown = 0;

  // Each word written into the rate buffer leaves as one m_axis beat, in order. With the framer
  // ready every cycle the least gap between the two is the egress pipeline, and with the paced
  // framer anything above that is time the PPDU had in hand. A PPDU's first beat waits for the
  // start rule instead, so it is left out.
  longint     write_cycles[$];
  int         group = 0;
  longint     min_write_gap [5] = '{default: 1 << 30};
  string      min_write_gap_case [5];
  int         ppdus_checked = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL cycle %0d [%s]: %s", cycle, case_name, message);
  endfunction

  function automatic void mpdu_out(bit last_flag, bit bad_flag);
    expected_mpdu e;
    if (model.mpdus.size() == 0) begin
      fail("MPDU out with none expected");
      return;
    end
    e = model.mpdus.pop_front();
    if (out_bytes != e.bytes)
      fail($sformatf("MPDU %0d (%0d output bytes, code %02h) differs from the model", e.id, e.bytes.size(), e.code));
    if (out_first_flag != e.first || last_flag != e.last || bad_flag != e.bad)
      fail($sformatf("MPDU %0d tuser first %0d last %0d bad %0d, expected %0d %0d %0d", e.id, out_first_flag,
                     last_flag, bad_flag, e.first, e.last, e.bad));
    latency = int'(cycle - e.in_last_cycle);
  endfunction

  always @(posedge clk) begin
    bit s_handshake, m_handshake;
    cycle++;
    s_handshake = s_axis_tvalid && s_axis_tready;
    m_handshake = m_axis_tvalid && m_axis_tready;
    if (s_handshake || m_handshake) last_progress = cycle;

    // ingress monitor
    if (rst_n && s_handshake) begin
      in_packet.push_back('{s_axis_tdata, s_axis_tkeep, s_axis_tlast});
      if (s_axis_tlast) begin
        if (in_discard) in_discard = 0;
        else model.process(in_packet, cycle, 1);
        model.statuses.delete();
        in_packet.delete();
      end
    end

    // rate buffer writes
    if (rst_n && dut.u_egress.write_beat) write_cycles.push_back(cycle);

    // underrun
    if (framer_paced && ppdu_open && !m_axis_tvalid) begin
      if (ppdu_low_cycles == 0 && underrun_shown < 20) begin
        underrun_shown++;
        $display("UNDERRUN cycle %0d [%s]: m_axis_tvalid low %0d cycles after the PPDU's first beat, %0d bytes taken",
                 cycle, case_name, cycle - ppdu_first_cycle, ppdu_taken);
      end
      ppdu_low_cycles++;
      underrun_cycles++;
    end
    if (rst_n && m_handshake && !m_axis_tuser[0] && m_axis_tuser[1]) ppdu_first_cycle = cycle;

    // egress monitor, status packets left out
    if (rst_n && m_handshake && !m_axis_tuser[0]) begin
      int bytes;
      longint gap;
      bytes = $countones(m_axis_tkeep);
      if (write_cycles.size() == 0) begin
        fail("m_axis beat with no rate buffer write behind it");
      end else begin
        gap = cycle - write_cycles.pop_front();
        if (!m_axis_tuser[1] && gap < min_write_gap[group]) begin
          min_write_gap[group] = gap;
          min_write_gap_case[group] = case_name;
        end
      end
      if (out_bytes.size() == 0) out_first_flag = m_axis_tuser[1];
      for (int k = 0; k < 8; k++) if (m_axis_tkeep[k]) out_bytes.push_back(m_axis_tdata[8*k +: 8]);

      if (m_axis_tuser[1]) begin
        if (ppdu_open) fail("PPDU first beat inside an open PPDU");
        ppdu_open = 1;
        ppdu_taken = 0;
        ppdu_low_cycles = 0;
      end
      if (ppdu_open) ppdu_taken += bytes;
      if (framer_paced && ppdu_open
          && 100 * longint'(ppdu_taken) > 128 * (cycle - ppdu_first_cycle + 1) + 800)
        fail($sformatf("framer took %0d bytes in %0d cycles", ppdu_taken, cycle - ppdu_first_cycle + 1));
      if (m_axis_tlast) begin
        mpdu_out(m_axis_tuser[2], m_axis_tuser[3]);
        out_bytes.delete();
      end
      if (m_axis_tuser[2]) begin
        if (ppdu_low_cycles != 0) begin
          underrun_ppdus++;
          group_underruns[group]++;
        end
        group_ppdus[group]++;
        ppdu_open = 0;
        ppdus_checked++;
      end
    end

    framer_open <= ppdu_open;
    framer_taken <= ppdu_taken;
    framer_window <= cycle + 2 - ppdu_first_cycle;

    // queue manager
    if (qm_valid && s_axis_tready) begin
      if (drive_q[0].t_mark) begin
        t_valid = 1;
        t_cycle = cycle;
      end
      void'(drive_q.pop_front());
      qm_valid = 0;
    end
    if (!qm_valid && drive_q.size() > 0 && may_offer(drive_q[0])) qm_valid = 1;
    s_axis_tvalid <= qm_valid;
    if (qm_valid) begin
      s_axis_tdata <= drive_q[0].data;
      s_axis_tkeep <= drive_q[0].keep;
      s_axis_tlast <= drive_q[0].last;
    end

    if (cycle - last_progress > 20000) begin
      fail($sformatf("watchdog: no transfer for 20000 cycles, %0d MPDUs expected", model.mpdus.size()));
      $display("%s_test: FAIL watchdog at cycle %0d [%s]", mode, cycle, case_name);
      $finish;
    end
  end

  // PACKETS

  function automatic drive_beat_t plain_beat(logic [63:0] data, logic [7:0] keep, bit last);
    drive_beat_t b = '0;
    b.data = data;
    b.keep = keep;
    b.last = last;
    return b;
  endfunction

  function automatic void send_words(logic [63:0] words[$]);
    foreach (words[i]) drive_q.push_back(plain_beat(words[i], 8'(random64()), i == words.size() - 1));
  endfunction

  function automatic void send_install(int slot, bit aes256, logic [1:0] key_id);
    logic [63:0] words[$];
    words.push_back({28'h0, 4'd1, 24'h0, 6'(slot), 2'd2});
    words.push_back({61'h0, key_id, aes256});
    for (int i = 0; i < (aes256 ? 4 : 2); i++) words.push_back(random64());
    send_words(words);
  endfunction

  // Data MPDU, ToDS, with a 26-byte QoS header or a 24-byte plain one
  function automatic byte_q_t make_mpdu(int payload_length, int header_length = 26);
    byte_q_t m = {header_length == 26 ? 8'h88 : 8'h08, 8'h01};
    for (int i = 2; i < header_length + payload_length; i++) m.push_back(8'(random64()));
    return m;
  endfunction

  // paced: payload at the engine's rate. data_beats: tlast on that data beat, early when it is
  // short of the MPDU.
  function automatic void send_mpdu(int slot, bit aes256, byte_q_t m, bit first = 1, bit last = 1, bit paced = 1,
                                    int data_beats = -1);
    logic [63:0] d = '0;
    int header_length = model.header_length_of(m);
    int rounds = aes256 ? 14 : 10;
    int length = m.size();
    int beats = (length + 7) / 8;
    if (data_beats < 0 || data_beats > beats) data_beats = beats;
    d[7:2] = 6'(slot);
    d[12] = first;
    d[13] = last;
    d[29:16] = 14'(length);
    drive_q.push_back(plain_beat(d, 8'(random64()), 0));
    drive_q.push_back(plain_beat({16'h0, 48'(random64())}, 8'(random64()), 0));
    for (int b = 0; b < data_beats; b++) begin
      drive_beat_t beat;
      logic [63:0] data = random64();
      logic [7:0] keep = 8'(random64());
      for (int k = 0; k < 8; k++) if (8 * b + k < length) data[8*k +: 8] = m[8 * b + k];
      if (b == beats - 1) keep = 8'((9'h1 << ((length - 1) % 8 + 1)) - 9'h1);
      beat = plain_beat(data, keep, b == data_beats - 1);
      if (paced) begin
        beat.base = 8'(6 + 2 * rounds);
        beat.rate = aes256 ? 8'd7 : 8'd5;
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

  task automatic wait_done();
    while (drive_q.size() > 0 || qm_valid || in_packet.size() > 0 || model.mpdus.size() > 0) @(posedge clk);
  endtask

  // LATENCY MODE

  task automatic run_latency();
    int worst [2];
    int worst_payload [2];
    int empty_latency [2];
    int misses = 0;
    string miss_text = "";
    string result;

    for (int aes256 = 1; aes256 >= 0; aes256--) begin
      int cipher = aes256 ? 256 : 128;
      int last_miss = -1;
      worst[aes256] = -1;
      worst_payload[aes256] = 0;
      for (int payload = 0; payload <= max_payload; payload++) begin
        string note = "";
        case_name = $sformatf("GCMP-%0d payload %0d", cipher, payload);
        latency = -1;
        send_mpdu(aes256 ? 1 : 2, aes256, make_mpdu(payload));
        wait_done();
        if (payload == 0) begin
          note = " (no bound)";
          empty_latency[aes256] = latency;
        end else begin
          if (latency > worst[aes256]) begin
            worst[aes256] = latency;
            worst_payload[aes256] = payload;
          end
          if (latency > latency_bound || latency < 0) begin
            note = " over";
            last_miss = payload;
            misses++;
            if (misses <= 4) miss_text = {miss_text, $sformatf(", GCMP-%0d payload %0d %0d cycles", cipher, payload, latency)};
          end
        end
        $display("latency GCMP-%0d mpdu_bytes %0d payload_bytes %0d cycles %0d%s", cipher, 26 + payload, payload, latency, note);
        repeat (40) @(posedge clk);
      end
      if (last_miss < 0)
        $display("summary GCMP-%0d: worst %0d cycles at mpdu_bytes %0d (payload %0d); at most %0d from payload 1 to %0d; payload 0 %0d cycles (no bound)",
                 cipher, worst[aes256], 26 + worst_payload[aes256], worst_payload[aes256], latency_bound, max_payload,
                 empty_latency[aes256]);
      else
        $display("summary GCMP-%0d: worst %0d cycles at mpdu_bytes %0d (payload %0d); over %0d last at payload %0d; payload 0 %0d cycles (no bound)",
                 cipher, worst[aes256], 26 + worst_payload[aes256], worst_payload[aes256], latency_bound, last_miss,
                 empty_latency[aes256]);
    end
    $display("summary: least gap from rate buffer write to m_axis %0d cycles with the framer ready every cycle", min_write_gap[0]);

    result = $sformatf("GCMP-256 worst %0d cycles at payload %0d, GCMP-128 worst %0d cycles at payload %0d (payload 1 to %0d, bound %0d)",
                       worst[1], worst_payload[1], worst[0], worst_payload[0], max_payload, latency_bound);
    if (misses == 0 && errors == 0)
      $display("latency_test: PASS %s", result);
    else
      $display("latency_test: FAIL %0d lengths over the bound%s; %0d data errors; %s", misses, miss_text, errors, result);
  endtask

  // PHY-RATE MODE
  // Every PPDU is offered back to back and the block is idle between PPDUs. first_payload -1 is a
  // first MPDU with a 24-byte header and no payload, -2 no first MPDU. closing_beats cuts the
  // closing MPDU short with an early tlast on that data beat. A key install goes into slot 3 and
  // is always GCMP-256, whose install stalls the engine longest.

  int    phy_single_max = 1000;
  int    phy_closing_max = 600;
  int    phy_step = 1;
  int    phy_short_max = 200;
  int    phy_mixed_step = 7;
  int    phy_cases = 0;
  string group_names [5] = '{"(a) single MPDU", "(b) two MPDUs", "(c) two MPDUs and a key install",
                             "(d) early tlast or slot not valid", "(e) 24-byte header or mixed ciphers"};

  task automatic phy_ppdu(bit aes256, int first_payload, bit install, int closing_payload, int closing_beats = -1,
                          bit closing_dropped = 0, int closing_header = 26, bit first_other_cipher = 0);
    int slot = aes256 ? 1 : 2;
    bit single = (first_payload == -2);
    bit first_aes256 = aes256 ^ first_other_cipher;
    case_name = $sformatf("GCMP-%0d", aes256 ? 256 : 128);
    if (first_other_cipher) case_name = {case_name, $sformatf(" behind GCMP-%0d", first_aes256 ? 256 : 128)};
    if (closing_header != 26) case_name = {case_name, $sformatf(" %0d-byte header", closing_header)};
    if (first_payload == -1) case_name = {case_name, " first MPDU 24-byte header,"};
    else if (!single) case_name = {case_name, $sformatf(" first MPDU payload %0d,", first_payload)};
    if (install) case_name = {case_name, " key install,"};
    if (single) case_name = {case_name, $sformatf(" single MPDU payload %0d", closing_payload)};
    else case_name = {case_name, $sformatf(" closing MPDU payload %0d", closing_payload)};
    if (closing_beats >= 0) case_name = {case_name, $sformatf(", tlast on data beat %0d", closing_beats)};
    if (closing_dropped) case_name = {case_name, ", slot not valid"};

    if (!single)
      send_mpdu(first_aes256 ? 1 : 2, first_aes256, first_payload < 0 ? make_mpdu(0, 24) : make_mpdu(first_payload), 1, 0, 0);
    if (install) send_install(3, 1, 2'(random64()));
    send_mpdu(closing_dropped ? 5 : slot, aes256, make_mpdu(closing_payload, closing_header), single, 1, 0, closing_beats);
    wait_done();
    repeat (40) @(posedge clk);
    phy_cases++;
  endtask

  task automatic run_phy();
    int firsts [4] = '{-1, 100, 300, 480};
    longint least = 1 << 30;
    framer_paced = 1;

    for (int aes256 = 1; aes256 >= 0; aes256--) begin
      group = 0;
      for (int payload = 0; payload <= phy_single_max; payload++) phy_ppdu(aes256, -2, 0, payload);

      group = 1;
      foreach (firsts[f])
        for (int payload = 0; payload <= phy_closing_max; payload += phy_step) phy_ppdu(aes256, firsts[f], 0, payload);

      group = 2;
      foreach (firsts[f])
        for (int payload = 0; payload <= phy_closing_max; payload += phy_step) phy_ppdu(aes256, firsts[f], 1, payload);

      // early tlast in the header, at its end and inside the payload
      group = 3;
      foreach (firsts[f]) begin
        phy_ppdu(aes256, -2, 0, 100, 2 + 2 * f);
        phy_ppdu(aes256, firsts[f], 0, 200, 2);
        phy_ppdu(aes256, firsts[f], 0, 200, 4);
        phy_ppdu(aes256, firsts[f], 0, 600, 40);
        phy_ppdu(aes256, firsts[f], 1, 300, 20);
        phy_ppdu(aes256, firsts[f], 0, 0, -1, 1);
        phy_ppdu(aes256, firsts[f], 0, 100, -1, 1);
        phy_ppdu(aes256, firsts[f], 0, 600, -1, 1);
        phy_ppdu(aes256, firsts[f], 1, 300, -1, 1);
      end
      phy_ppdu(aes256, -2, 0, 40, -1, 1);
      phy_ppdu(aes256, -2, 0, 900, -1, 1);

      group = 4;
      for (int payload = 0; payload <= phy_short_max; payload++) phy_ppdu(aes256, -2, 0, payload, -1, 0, 24);
      foreach (firsts[f])
        for (int payload = 0; payload <= phy_closing_max; payload += phy_mixed_step)
          phy_ppdu(aes256, firsts[f], 0, payload, -1, 0, 26, 1);
    end

    foreach (group_names[g]) begin
      $display("summary %s: %0d PPDUs, %0d with m_axis_tvalid low inside; least gap from rate buffer write to m_axis %0d cycles [%s]",
               group_names[g], group_ppdus[g], group_underruns[g], min_write_gap[g], min_write_gap_case[g]);
      if (min_write_gap[g] < least) least = min_write_gap[g];
    end
    if (underrun_ppdus == 0 && errors == 0 && ppdus_checked == phy_cases)
      $display("phy_test: PASS %0d PPDUs (single MPDU payload 0 to %0d, closing MPDU payload 0 to %0d step %0d, mixed ciphers step %0d), m_axis_tvalid never low inside a PPDU, least gap from rate buffer write to m_axis %0d cycles",
               ppdus_checked, phy_single_max, phy_closing_max, phy_step, phy_mixed_step, least);
    else
      $display("phy_test: FAIL %0d of %0d PPDUs with m_axis_tvalid low inside (%0d cycles), %0d data errors, %0d PPDUs closed on m_axis",
               underrun_ppdus, phy_cases, underrun_cycles, errors, ppdus_checked);
  endtask

  // SEQUENCE

  initial begin
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("max_payload=%d", max_payload));
    void'($value$plusargs("phy_single_max=%d", phy_single_max));
    void'($value$plusargs("phy_closing_max=%d", phy_closing_max));
    void'($value$plusargs("phy_step=%d", phy_step));
    void'($value$plusargs("phy_short_max=%d", phy_short_max));
    void'($value$plusargs("phy_mixed_step=%d", phy_mixed_step));
    model = new();

    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #(period_ns * 0.4 * 1ns) rst_n = 1'b1;
    send_words({64'h2});
    send_install(1, 1, 2'd0);
    send_install(2, 0, 2'd3);
    wait_done();
    repeat (400) @(posedge clk);

    if (mode == "phy") run_phy();
    else if (mode == "latency") run_latency();
    else $display("%s_test: FAIL unknown mode", mode);
    $finish;
  end

endmodule
