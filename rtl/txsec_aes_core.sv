// AES core with a ring of two round units, block injection, round-key banks and key install.
module txsec_aes_core #(
  parameter int ROUND_UNITS     = 2,
  parameter int NONCE_LATE_BITS = 0     // nonce flops on clk_front, at most 96
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              clearing,     // secure test entry
  input  logic              wipe_write,
  input  logic [7:0]        wipe_address,
  input  logic              macro_scan_en,
  input  logic              clk_front,  // job queue and configuration side
  input  logic              rst_front,

  // job queue, AES side
  input  logic              job_aes_valid,
  input  logic              job_aes_entry,
  input  logic              job_aes_drop,
  input  logic [5:0]        job_aes_slot,
  input  logic              job_aes_cipher,
  input  logic [47:0]       job_aes_pn,
  input  logic [47:0]       job_aes_a2,
  input  logic [9:0]        job_aes_blocks,
  output logic              job_aes_take,

  // key install
  input  logic              kx_start,
  input  logic [5:0]        kx_slot,
  input  logic              kx_cipher,
  input  logic [255:0]      kx_key,
  output logic              kx_done,
  output logic              aes_idle,

  // keystream buffer
  output logic              ks_write_valid,
  output logic [2:0]        ks_write_index,
  output logic              ks_write_first,
  output logic [127:0]      ks_write_data,
  input  logic              ks_credit_return,

  // hash subkeys per job entry
  output logic [1:0][127:0] h_key,
  output logic [1:0]        h_ready
);

  if (ROUND_UNITS != 2) begin : g_units_check
    $error("txsec_aes_core is built for ROUND_UNITS = 2 only");
  end

  // ROUND-KEY BANKS
  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [3:0][7:0]   bank_address;
  logic [3:0][127:0] bank_wdata;
  logic [3:0][127:0] bank_rdata;

  txsec_rk_bank u_bank0 (
    .clk          (clk),
    .scan_en      (macro_scan_en),
    .clearing     (clearing),
    .wipe_write   (wipe_write),
    .wipe_address (wipe_address),
    .ce           (bank_ce[0]),
    .we           (bank_we[0]),
    .addr         (bank_address[0]),
    .wdata        (bank_wdata[0]),
    .rdata        (bank_rdata[0])
  );

  txsec_rk_bank u_bank1 (
    .clk          (clk),
    .scan_en      (macro_scan_en),
    .clearing     (clearing),
    .wipe_write   (wipe_write),
    .wipe_address (wipe_address),
    .ce           (bank_ce[1]),
    .we           (bank_we[1]),
    .addr         (bank_address[1]),
    .wdata        (bank_wdata[1]),
    .rdata        (bank_rdata[1])
  );

  txsec_rk_bank u_bank2 (
    .clk          (clk),
    .scan_en      (macro_scan_en),
    .clearing     (clearing),
    .wipe_write   (wipe_write),
    .wipe_address (wipe_address),
    .ce           (bank_ce[2]),
    .we           (bank_we[2]),
    .addr         (bank_address[2]),
    .wdata        (bank_wdata[2]),
    .rdata        (bank_rdata[2])
  );

  txsec_rk_bank u_bank3 (
    .clk          (clk),
    .scan_en      (macro_scan_en),
    .clearing     (clearing),
    .wipe_write   (wipe_write),
    .wipe_address (wipe_address),
    .ce           (bank_ce[3]),
    .we           (bank_we[3]),
    .addr         (bank_address[3]),
    .wdata        (bank_wdata[3]),
    .rdata        (bank_rdata[3])
  );

  // RING
  // Unit 0 runs the odd rounds from banks 1 and 3, unit 1 the even rounds from banks 2 and 0.
  logic         inject;
  logic [3:0]   inject_round;
  logic         inject_cipher;
  logic [5:0]   inject_slot;
  logic [2:0]   inject_index;
  logic         inject_first;
  logic         inject_subkey;
  logic [127:0] inject_plain;
  logic [127:0] inject_whitening;
  logic [127:0] inject_state;

  logic         unit0_in_valid;
  logic [3:0]   unit0_in_round;
  logic         unit0_in_cipher;
  logic [5:0]   unit0_in_slot;
  logic [2:0]   unit0_in_index;
  logic         unit0_in_first;
  logic         unit0_in_subkey;
  logic [127:0] unit0_in_state;

  logic         unit0_read_low;
  logic         unit0_read_high;
  logic [7:0]   unit0_read_address;
  logic         unit0_occupied;
  logic         unit0_out_valid;
  logic [3:0]   unit0_out_round;
  logic         unit0_out_cipher;
  logic [5:0]   unit0_out_slot;
  logic [2:0]   unit0_out_index;
  logic         unit0_out_first;
  logic         unit0_out_subkey;
  logic [127:0] unit0_out_state;

  logic         unit1_read_low;
  logic         unit1_read_high;
  logic [7:0]   unit1_read_address;
  logic         unit1_occupied;
  logic         unit1_out_valid;
  logic [3:0]   unit1_out_round;
  logic         unit1_out_cipher;
  logic [5:0]   unit1_out_slot;
  logic [2:0]   unit1_out_index;
  logic         unit1_out_first;
  logic         unit1_out_subkey;
  logic         unit1_out_final;
  logic         unit1_out_return;
  logic [127:0] unit1_out_state;

  logic         ring_exit;
  logic         ring_free;
  logic         ring_empty;

  assign ring_exit  = unit1_out_valid & unit1_out_final;
  assign ring_free  = ~unit1_out_valid | unit1_out_final;
  assign ring_empty = ~unit0_occupied & ~unit1_occupied;

  assign inject_state = inject_plain ^ inject_whitening;

  always_comb begin
    if (inject) begin
      unit0_in_valid  = 1'b1;
      unit0_in_round  = inject_round;
      unit0_in_cipher = inject_cipher;
      unit0_in_slot   = inject_slot;
      unit0_in_index  = inject_index;
      unit0_in_first  = inject_first;
      unit0_in_subkey = inject_subkey;
    end else begin
      unit0_in_valid  = unit1_out_valid & ~unit1_out_final;
      unit0_in_round  = unit1_out_round;
      unit0_in_cipher = unit1_out_cipher;
      unit0_in_slot   = unit1_out_slot;
      unit0_in_index  = unit1_out_index;
      unit0_in_first  = unit1_out_first;
      unit0_in_subkey = unit1_out_subkey;
    end
  end

  // A returning block and an injection never meet (the ring must be free to inject), so the
  // wide state mux is steered by unit 1's return flop and not by the injection decision.
  assign unit0_in_state = unit1_out_return ? unit1_out_state : inject_state;

  txsec_aes_round #(.STATE_GATE(1'b0)) u_unit0 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .in_valid     (unit0_in_valid),
    .in_round     (unit0_in_round),
    .in_cipher    (unit0_in_cipher),
    .in_slot      (unit0_in_slot),
    .in_index     (unit0_in_index),
    .in_first     (unit0_in_first),
    .in_subkey    (unit0_in_subkey),
    .in_state     (unit0_in_state),
    .read_low     (unit0_read_low),
    .read_high    (unit0_read_high),
    .read_address (unit0_read_address),
    .key_low      (bank_rdata[1]),
    .key_high     (bank_rdata[3]),
    .occupied     (unit0_occupied),
    .out_valid    (unit0_out_valid),
    .out_round    (unit0_out_round),
    .out_cipher   (unit0_out_cipher),
    .out_slot     (unit0_out_slot),
    .out_index    (unit0_out_index),
    .out_first    (unit0_out_first),
    .out_subkey   (unit0_out_subkey),
    .out_final    (),
    .out_return   (),
    .out_state    (unit0_out_state)
  );

  txsec_aes_round u_unit1 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .in_valid     (unit0_out_valid),
    .in_round     (unit0_out_round),
    .in_cipher    (unit0_out_cipher),
    .in_slot      (unit0_out_slot),
    .in_index     (unit0_out_index),
    .in_first     (unit0_out_first),
    .in_subkey    (unit0_out_subkey),
    .in_state     (unit0_out_state),
    .read_low     (unit1_read_low),
    .read_high    (unit1_read_high),
    .read_address (unit1_read_address),
    .key_low      (bank_rdata[0]),
    .key_high     (bank_rdata[2]),
    .occupied     (unit1_occupied),
    .out_valid    (unit1_out_valid),
    .out_round    (unit1_out_round),
    .out_cipher   (unit1_out_cipher),
    .out_slot     (unit1_out_slot),
    .out_index    (unit1_out_index),
    .out_first    (unit1_out_first),
    .out_subkey   (unit1_out_subkey),
    .out_final    (unit1_out_final),
    .out_return   (unit1_out_return),
    .out_state    (unit1_out_state)
  );

  // KEYSTREAM EXIT
  assign ks_write_valid = ring_exit & ~unit1_out_subkey;
  assign ks_write_index = unit1_out_index;
  assign ks_write_first = unit1_out_first;
  assign ks_write_data  = unit1_out_state;

  // KEY INSTALL
  typedef enum logic [2:0] {
    INSTALL_IDLE,
    INSTALL_EXPAND,
    INSTALL_FETCH,
    INSTALL_INJECT,
    INSTALL_WAIT
  } install_state_t;

  install_state_t install_state;
  logic           install_active;
  logic [5:0]     install_slot;
  logic           install_cipher;
  logic           subkey_write;

  logic           expand_valid;
  logic [3:0]     expand_entry;
  logic           expand_last;
  logic [127:0]   expand_key;

  assign install_active = install_state != INSTALL_IDLE;
  assign subkey_write   = ring_exit & unit1_out_subkey;

  // The expander takes only configuration inputs, so it runs on the front side's clock.
  txsec_key_expand u_key_expand (
    .clk         (clk_front),
    .rst         (rst_front),
    .scan_en     (scan_en),
    .start       (kx_start),
    .cipher      (kx_cipher),
    .key         (kx_key),
    .write_valid (expand_valid),
    .write_entry (expand_entry),
    .write_last  (expand_last),
    .write_key   (expand_key)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      install_state <= INSTALL_IDLE;
    end else begin
      case (install_state)
        INSTALL_IDLE:   if (kx_start) install_state <= INSTALL_EXPAND;
        INSTALL_EXPAND: if (expand_last) install_state <= INSTALL_FETCH;
        INSTALL_FETCH:  install_state <= INSTALL_INJECT;
        INSTALL_INJECT: install_state <= INSTALL_WAIT;
        INSTALL_WAIT:   if (subkey_write) install_state <= INSTALL_IDLE;
        default:        install_state <= INSTALL_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (kx_start && !install_active) begin
      install_slot   <= kx_slot;
      install_cipher <= kx_cipher;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      kx_done <= 1'b0;
    end else begin
      kx_done <= install_state == INSTALL_WAIT && subkey_write;
    end
  end

  // JOB ACCEPTANCE
  // Entries alternate, so the untaken job is the one whose entry follows the last take.
  logic expected_entry;
  logic job_present;
  logic job_waiting;
  logic job_fetchable;
  logic start_job;
  logic drop_take;

  // Past this point expected_entry stands for job_aes_entry, which it equals whenever
  // job_present holds, so the port drives one comparator only.
  assign job_present   = job_aes_valid & (job_aes_entry == expected_entry);
  assign job_waiting   = job_present & ~install_active;
  assign job_fetchable = job_waiting & ~job_aes_drop;

  // RK0 AND H FETCH
  logic [1:0]        rk0_current;   // fetch issued for the job now in the entry
  logic [1:0]        rk0_loaded;
  logic              rk0_capture;
  logic              capture_entry;
  logic [1:0][127:0] rk0;
  logic [1:0]        h_current;
  logic [1:0]        h_loaded;
  logic              h_capture;
  logic              rk0_issue;
  logic              h_issue;
  logic              install_fetch;
  logic              rk0_available;
  logic              h_available;

  assign rk0_issue     = job_fetchable & ~rk0_current[expected_entry] & ~unit1_read_low;
  assign h_issue       = job_fetchable & ~h_current[expected_entry] & ~unit0_read_high;
  assign install_fetch = install_state == INSTALL_FETCH;

  assign rk0_available = rk0_current[expected_entry] & (rk0_loaded[expected_entry] | rk0_capture);
  assign h_available   = h_current[expected_entry] & (h_loaded[expected_entry] | h_capture);

  always_ff @(posedge clk) begin
    if (rst) begin
      rk0_capture <= 1'b0;
      h_capture   <= 1'b0;
    end else begin
      rk0_capture <= rk0_issue;
      h_capture   <= h_issue;
    end
  end

  always_ff @(posedge clk) capture_entry <= expected_entry;

  for (genvar e = 0; e < 2; e++) begin : g_job_entry
    logic         taken;
    logic         rk0_gclk;
    logic         h_gclk;
    logic [127:0] rk0_value;
    logic [127:0] h_value;

    assign taken = (start_job | drop_take) & (expected_entry == e);

    always_ff @(posedge clk) begin
      if (rst) begin
        rk0_current[e] <= 1'b0;
        rk0_loaded[e]  <= 1'b0;
      end else begin
        if (taken) begin
          rk0_current[e] <= 1'b0;
        end else if (rk0_issue && expected_entry == e) begin
          rk0_current[e] <= 1'b1;
        end

        if (rk0_issue && expected_entry == e) begin
          rk0_loaded[e] <= 1'b0;
        end else if (rk0_capture && capture_entry == e) begin
          rk0_loaded[e] <= 1'b1;
        end
      end
    end

    // H of a taken job stays loaded for the GHASH unit until the next job of the entry fetches.
    always_ff @(posedge clk) begin
      if (rst) begin
        h_current[e] <= 1'b0;
        h_loaded[e]  <= 1'b0;
      end else begin
        if (taken) begin
          h_current[e] <= 1'b0;
        end else if (h_issue && expected_entry == e) begin
          h_current[e] <= 1'b1;
        end

        if ((h_issue || drop_take) && expected_entry == e) begin
          h_loaded[e] <= 1'b0;
        end else if (h_capture && capture_entry == e) begin
          h_loaded[e] <= 1'b1;
        end
      end
    end

    // Hide the old H in the cycles between a new job showing up and its fetch.
    assign h_ready[e] = h_loaded[e] & ~(job_present & (expected_entry == e) & ~h_current[e]);

    txsec_clock_gate u_gate_rk0 (
      .clk_i     (clk),
      .en_i      (rk0_capture & (capture_entry == e)),
      .scan_en_i (scan_en),
      .gclk_o    (rk0_gclk)
    );

    always_ff @(posedge rk0_gclk) rk0_value <= bank_rdata[0];

    assign rk0[e] = rk0_value;

    txsec_clock_gate u_gate_h (
      .clk_i     (clk),
      .en_i      (h_capture & (capture_entry == e)),
      .scan_en_i (scan_en),
      .gclk_o    (h_gclk)
    );

    always_ff @(posedge h_gclk) h_value <= bank_rdata[3];

    assign h_key[e] = h_value;
  end

  // INJECTION
  logic [3:0]  credit_count;
  logic        credit_returned;
  logic [2:0]  spacing;
  logic        due;
  logic        credit_ready;
  logic        continue_job;
  logic        inject_keystream;
  logic [2:0]  next_index;

  logic        current_active;
  logic        current_entry;
  logic        current_cipher;
  logic [5:0]  current_slot;
  logic [10:0] current_counter;
  logic [9:0]  current_left;
  wire  [95:0] current_nonce;
  logic        nonce_gclk;

  // RING POSITION SCHEDULE
  // A block holds its ring position for 2R cycles. busy_time counts down to the cycle in which
  // each of the four positions can take a block again, indexed by the cycle number mod 4.
  logic [1:0]      phase;
  logic [3:0][4:0] busy_time;
  logic            clear_128;
  logic            clear_256;
  logic            start_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_position
    always_ff @(posedge clk) begin
      if (rst) begin
        busy_time[p] <= 5'd0;
      end else if (inject && phase == p) begin
        busy_time[p] <= inject_cipher ? 5'd27 : 5'd19;
      end else if (busy_time[p] != 5'd0) begin
        busy_time[p] <= busy_time[p] - 5'd1;
      end
    end
  end

  // A job starts only when its first four blocks, R/U cycles apart, will each find a free
  // position. Otherwise blocks of the previous job push its schedule off the R/U grid for good.
  // R/U is 1 mod 4 for AES-128 (5) and 3 mod 4 for AES-256 (7).
  assign clear_128 = busy_time[phase] == 5'd0
                   && busy_time[phase + 2'd1] <= 5'd5
                   && busy_time[phase + 2'd2] <= 5'd10
                   && busy_time[phase + 2'd3] <= 5'd15;
  assign clear_256 = busy_time[phase] == 5'd0
                   && busy_time[phase - 2'd1] <= 5'd7
                   && busy_time[phase - 2'd2] <= 5'd14
                   && busy_time[phase - 2'd3] <= 5'd21;
  assign start_clear = job_aes_cipher ? clear_256 : clear_128;

  // Within a job a block goes exactly R/U cycles after the previous one, or a multiple of
  // 4 cycles later when a credit was missing, so that it keeps its grid position.
  assign due          = spacing == 3'd0;
  assign credit_ready = credit_count != 4'd0;

  assign continue_job  = current_active & due & credit_ready & ring_free;
  assign start_job     = ~current_active & job_fetchable & start_clear & credit_ready & rk0_available & h_available;
  assign drop_take     = job_waiting & job_aes_drop;
  assign inject_subkey = install_state == INSTALL_INJECT;

  assign inject_keystream = continue_job | start_job;
  assign inject           = inject_keystream | inject_subkey;

  assign inject_round = 4'd1;
  assign inject_index = next_index;
  assign inject_first = start_job;

  always_comb begin
    if (current_active) begin
      inject_cipher    = current_cipher;
      inject_slot      = current_slot;
      inject_plain     = {current_nonce, 21'd0, current_counter};
      inject_whitening = rk0[current_entry];
    end else if (install_active) begin
      inject_cipher    = install_cipher;
      inject_slot      = install_slot;
      inject_plain     = 128'd0;
      inject_whitening = bank_rdata[0];
    end else begin
      inject_cipher    = job_aes_cipher;
      inject_slot      = job_aes_slot;
      inject_plain     = {job_aes_a2, job_aes_pn, 32'd1};
      inject_whitening = rk0_capture ? bank_rdata[0] : rk0[expected_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_active <= 1'b0;
    end else if (start_job) begin
      current_active <= job_aes_blocks != 10'd0;
    end else if (continue_job && current_left == 10'd1) begin
      current_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_job) begin
      current_entry   <= expected_entry;
      current_cipher  <= job_aes_cipher;
      current_slot    <= job_aes_slot;
      current_counter <= 11'd2;
      current_left    <= job_aes_blocks;
    end else if (continue_job) begin
      current_counter <= current_counter + 11'd1;
      current_left    <= current_left - 10'd1;
    end
  end

  // NONCE
  // The low NONCE_LATE_BITS of the nonce are captured on the front side, two cycles after
  // the start, from the record that the job queue still shows until it has seen the take.
  // The first counter block goes R/U cycles after J0, at least five, so the late bits are
  // in place in time. Dropped jobs are taken while a job may be running and are skipped.
  txsec_clock_gate u_gate_nonce (
    .clk_i     (clk),
    .en_i      (start_job),
    .scan_en_i (scan_en),
    .gclk_o    (nonce_gclk)
  );

  logic [95:0]               job_nonce;
  logic [95:NONCE_LATE_BITS] nonce_early;

  assign job_nonce = {job_aes_a2, job_aes_pn};

  always_ff @(posedge nonce_gclk) nonce_early <= job_nonce[95:NONCE_LATE_BITS];

  assign current_nonce[95:NONCE_LATE_BITS] = nonce_early;

  if (NONCE_LATE_BITS > 0) begin : g_nonce_late
    logic take_seen;
    logic late_gclk;

    always_ff @(posedge clk_front) take_seen <= job_aes_take;

    txsec_clock_gate u_gate (
      .clk_i     (clk_front),
      .en_i      (take_seen & ~job_aes_drop),
      .scan_en_i (scan_en),
      .gclk_o    (late_gclk)
    );

    logic [NONCE_LATE_BITS-1:0] nonce_late;

    always_ff @(posedge late_gclk) nonce_late <= job_nonce[NONCE_LATE_BITS-1:0];

    assign current_nonce[NONCE_LATE_BITS-1:0] = nonce_late;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spacing <= 3'd0;
    end else if (inject_keystream) begin
      spacing <= inject_cipher ? 3'd6 : 3'd4;
    end else if (due) begin
      spacing <= 3'd3;
    end else begin
      spacing <= spacing - 3'd1;
    end
  end

  // The returned credit crosses from the keystream buffer's group, so it is registered first,
  // without a reset. Its source clears in the second reset cycle and this flop in the third.
  always_ff @(posedge clk) credit_returned <= ks_credit_return;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count <= 4'd8;
    end else begin
      credit_count <= credit_count + {3'd0, credit_returned} - {3'd0, inject_keystream};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_index <= 3'd0;
    end else if (inject_keystream) begin
      next_index <= next_index + 3'd1;
    end
  end

  // JOB TAKE
  always_ff @(posedge clk) begin
    if (rst) begin
      expected_entry <= 1'b0;
      job_aes_take   <= 1'b0;
    end else begin
      job_aes_take <= start_job | drop_take;
      if (start_job || drop_take) begin
        expected_entry <= ~expected_entry;
      end
    end
  end

  // IDLE
  always_ff @(posedge clk) begin
    if (rst) begin
      aes_idle <= 1'b0;
    end else begin
      aes_idle <= ~job_present & ~current_active & ring_empty & ~install_active & ~kx_start;
    end
  end

  // BANK PORTS
  logic [3:0] expand_bank;

  assign expand_bank = expand_valid ? (4'b0001 << expand_entry[1:0]) : 4'b0000;

  always_comb begin
    bank_ce      = '0;
    bank_we      = '0;
    bank_address = '0;
    bank_wdata   = '0;

    // bank 0: even rounds 4, 8, 12, then rk0
    if (unit1_read_low) begin
      bank_ce[0]      = 1'b1;
      bank_address[0] = unit1_read_address;
    end else if (expand_bank[0]) begin
      bank_ce[0]      = 1'b1;
      bank_we[0]      = 1'b1;
      bank_address[0] = {install_slot, expand_entry[3:2]};
      bank_wdata[0]   = expand_key;
    end else if (install_fetch) begin
      bank_ce[0]      = 1'b1;
      bank_address[0] = {install_slot, 2'd0};
    end else if (rk0_issue) begin
      bank_ce[0]      = 1'b1;
      bank_address[0] = {job_aes_slot, 2'd0};
    end

    // bank 1: odd rounds 1, 5, 9, 13
    if (unit0_read_low) begin
      bank_ce[1]      = 1'b1;
      bank_address[1] = unit0_read_address;
    end else if (expand_bank[1]) begin
      bank_ce[1]      = 1'b1;
      bank_we[1]      = 1'b1;
      bank_address[1] = {install_slot, expand_entry[3:2]};
      bank_wdata[1]   = expand_key;
    end

    // bank 2: even rounds 2, 6, 10, 14
    if (unit1_read_high) begin
      bank_ce[2]      = 1'b1;
      bank_address[2] = unit1_read_address;
    end else if (expand_bank[2]) begin
      bank_ce[2]      = 1'b1;
      bank_we[2]      = 1'b1;
      bank_address[2] = {install_slot, expand_entry[3:2]};
      bank_wdata[2]   = expand_key;
    end

    // bank 3: odd rounds 3, 7, 11, then H in entry 15
    if (unit0_read_high) begin
      bank_ce[3]      = 1'b1;
      bank_address[3] = unit0_read_address;
    end else if (expand_bank[3]) begin
      bank_ce[3]      = 1'b1;
      bank_we[3]      = 1'b1;
      bank_address[3] = {install_slot, expand_entry[3:2]};
      bank_wdata[3]   = expand_key;
    end else if (subkey_write) begin
      bank_ce[3]      = 1'b1;
      bank_we[3]      = 1'b1;
      bank_address[3] = {install_slot, 2'd3};
      bank_wdata[3]   = unit1_out_state;
    end else if (h_issue) begin
      bank_ce[3]      = 1'b1;
      bank_address[3] = {job_aes_slot, 2'd3};
    end
  end

  // ASSERTIONS
  // Every bank serves at most one requester a cycle, so the priority above never drops one.
  logic [3:0][3:0] bank_requests;

  assign bank_requests[0] = {unit1_read_low, expand_bank[0], install_fetch, rk0_issue};
  assign bank_requests[1] = {unit0_read_low, expand_bank[1], 2'b00};
  assign bank_requests[2] = {unit1_read_high, expand_bank[2], 2'b00};
  assign bank_requests[3] = {unit0_read_high, expand_bank[3], subkey_write, h_issue};

  for (genvar b = 0; b < 4; b++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (rst) (bank_requests[b] & (bank_requests[b] - 4'd1)) == 4'd0);
  end

  assert property (@(posedge clk) disable iff (rst) !(inject && !ring_free));

  // The late nonce bits are loaded two cycles after a start.
  assert property (@(posedge clk) disable iff (rst) continue_job |-> !$past(start_job) && !$past(start_job, 2));

  assert property (@(posedge clk) disable iff (rst) (busy_time[phase] == 5'd0) == ring_free);

endmodule
