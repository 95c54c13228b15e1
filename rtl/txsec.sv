// GCMP-128/256 transmit encryption block.
module txsec (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out,

  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic [3:0]  m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  // CLOCKS
  logic [3:1] scan_clk_delayed;
  logic       clk0;
  logic       clk1;
  logic       clk2;
  logic       clk3;

  txsec_delay_line u_scan_delay (
    .scan_clk_i (scan_clk),
    .tap_o      (scan_clk_delayed)
  );

  txsec_clock_mux u_clk_mux0 (
    .clk_i       (clk),
    .scan_clk_i  (scan_clk),
    .scan_mode_i (scan_mode),
    .scan_en_i   (scan_en),
    .clk_o       (clk0)
  );

  txsec_clock_mux u_clk_mux1 (
    .clk_i       (clk),
    .scan_clk_i  (scan_clk_delayed[1]),
    .scan_mode_i (scan_mode),
    .scan_en_i   (scan_en),
    .clk_o       (clk1)
  );

  txsec_clock_mux u_clk_mux2 (
    .clk_i       (clk),
    .scan_clk_i  (scan_clk_delayed[2]),
    .scan_mode_i (scan_mode),
    .scan_en_i   (scan_en),
    .clk_o       (clk2)
  );

  txsec_clock_mux u_clk_mux3 (
    .clk_i       (clk),
    .scan_clk_i  (scan_clk_delayed[3]),
    .scan_mode_i (scan_mode),
    .scan_en_i   (scan_en),
    .clk_o       (clk3)
  );

  // RESET
  logic rst0;
  logic rst1;
  logic rst2;
  logic rst3;
  logic ingress_open;
  logic egress_open;
  logic rst_n_sync;

  txsec_reset_ctrl u_reset (
    .clk0         (clk0),
    .clk1         (clk1),
    .clk2         (clk2),
    .clk3         (clk3),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .rst0         (rst0),
    .rst1         (rst1),
    .rst2         (rst2),
    .rst3         (rst3),
    .ingress_open (ingress_open),
    .egress_open  (egress_open),
    .rst_n_sync   (rst_n_sync)
  );

  // SCAN
  // The chains of groups 1 to 3 start at a lockup latch on the group 0 clock.
  // The flow stitches the latch outputs and the chain tails.
  (* keep *) logic [23:6] scan_head;

  (* keep *) txsec_lockup_latch u_lockup1_0 (.clk_i (clk0), .d_i (scan_in[6]),  .q_o (scan_head[6]));
  (* keep *) txsec_lockup_latch u_lockup1_1 (.clk_i (clk0), .d_i (scan_in[7]),  .q_o (scan_head[7]));
  (* keep *) txsec_lockup_latch u_lockup1_2 (.clk_i (clk0), .d_i (scan_in[8]),  .q_o (scan_head[8]));
  (* keep *) txsec_lockup_latch u_lockup1_3 (.clk_i (clk0), .d_i (scan_in[9]),  .q_o (scan_head[9]));
  (* keep *) txsec_lockup_latch u_lockup1_4 (.clk_i (clk0), .d_i (scan_in[10]), .q_o (scan_head[10]));
  (* keep *) txsec_lockup_latch u_lockup1_5 (.clk_i (clk0), .d_i (scan_in[11]), .q_o (scan_head[11]));
  (* keep *) txsec_lockup_latch u_lockup2_0 (.clk_i (clk0), .d_i (scan_in[12]), .q_o (scan_head[12]));
  (* keep *) txsec_lockup_latch u_lockup2_1 (.clk_i (clk0), .d_i (scan_in[13]), .q_o (scan_head[13]));
  (* keep *) txsec_lockup_latch u_lockup2_2 (.clk_i (clk0), .d_i (scan_in[14]), .q_o (scan_head[14]));
  (* keep *) txsec_lockup_latch u_lockup2_3 (.clk_i (clk0), .d_i (scan_in[15]), .q_o (scan_head[15]));
  (* keep *) txsec_lockup_latch u_lockup2_4 (.clk_i (clk0), .d_i (scan_in[16]), .q_o (scan_head[16]));
  (* keep *) txsec_lockup_latch u_lockup2_5 (.clk_i (clk0), .d_i (scan_in[17]), .q_o (scan_head[17]));
  (* keep *) txsec_lockup_latch u_lockup3_0 (.clk_i (clk0), .d_i (scan_in[18]), .q_o (scan_head[18]));
  (* keep *) txsec_lockup_latch u_lockup3_1 (.clk_i (clk0), .d_i (scan_in[19]), .q_o (scan_head[19]));
  (* keep *) txsec_lockup_latch u_lockup3_2 (.clk_i (clk0), .d_i (scan_in[20]), .q_o (scan_head[20]));
  (* keep *) txsec_lockup_latch u_lockup3_3 (.clk_i (clk0), .d_i (scan_in[21]), .q_o (scan_head[21]));
  (* keep *) txsec_lockup_latch u_lockup3_4 (.clk_i (clk0), .d_i (scan_in[22]), .q_o (scan_head[22]));
  (* keep *) txsec_lockup_latch u_lockup3_5 (.clk_i (clk0), .d_i (scan_in[23]), .q_o (scan_head[23]));

  // SECURE TEST ENTRY
  // The stitch stage drives each scan_out gate from its chain's tail, so the
  // RTL ties the gate inputs low.
  (* keep *) logic scan_shift;
  logic       clearing;
  logic       out_enable;
  logic       wipe_write;
  logic [7:0] wipe_address;
  logic       port_lock;
  logic       slot_enable;

  txsec_secure_entry u_secure (
    .clk          (clk3),
    .rst_n_sync   (rst_n_sync),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .clearing     (clearing),
    .scan_shift   (scan_shift),
    .out_enable   (out_enable),
    .wipe_write   (wipe_write),
    .wipe_address (wipe_address),
    .port_lock    (port_lock),
    .slot_enable  (slot_enable)
  );

  for (genvar k = 0; k < 24; k++) begin : g_scan_out
    (* keep *) txsec_scan_out_gate u_gate (
      .tail_i   (1'b0),
      .enable_i (out_enable),
      .out_o    (scan_out[k])
    );
  end

  // GROUP 3: INGRESS, PN, CONFIGURATION, JOB QUEUE
  logic        in_ready;
  logic        wr_en;
  logic [63:0] wr_data;
  logic        wr_space;
  logic        er_wr_en;
  logic [13:0] er_wr_bytes;
  logic [1:0]  er_wr_code;
  logic        er_wr_space;
  logic        cfg_valid;
  logic        cfg_first;
  logic [63:0] cfg_data;
  logic        cfg_last;
  logic        cfg_ready;
  logic        mpdu_op_valid;
  logic [1:0]  mpdu_op_kind;
  logic [5:0]  mpdu_op_slot;
  logic [3:0]  mpdu_op_tid;
  logic [3:0]  mpdu_op_opcode;
  logic [47:0] mpdu_op_pn;
  logic        mpdu_op_header_ok;
  logic        job_free;
  logic [13:0] job_length;
  logic        job_ppdu_first;
  logic        job_ppdu_last;
  logic [47:0] job_a2;
  logic [5:0]  job_header_length;
  logic [4:0]  job_aad_length;
  logic [9:0]  job_blocks;

  logic ingress_ready;

  assign ingress_ready = in_ready & ingress_open;

  txsec_ingress u_ingress (
    .clk               (clk3),
    .rst               (rst3),
    .port_open         (ingress_open),
    .in_data           (s_axis_tdata),
    .in_keep           (s_axis_tkeep),
    .in_last           (s_axis_tlast),
    .in_valid          (s_axis_tvalid),
    .in_ready          (in_ready),
    .wr_en             (wr_en),
    .wr_data           (wr_data),
    .wr_space          (wr_space),
    .er_wr_en          (er_wr_en),
    .er_wr_bytes       (er_wr_bytes),
    .er_wr_code        (er_wr_code),
    .er_wr_space       (er_wr_space),
    .cfg_valid         (cfg_valid),
    .cfg_first         (cfg_first),
    .cfg_data          (cfg_data),
    .cfg_last          (cfg_last),
    .cfg_ready         (cfg_ready),
    .op_valid          (mpdu_op_valid),
    .op_kind           (mpdu_op_kind),
    .op_slot           (mpdu_op_slot),
    .op_tid            (mpdu_op_tid),
    .op_opcode         (mpdu_op_opcode),
    .op_pn             (mpdu_op_pn),
    .op_header_ok      (mpdu_op_header_ok),
    .job_free          (job_free),
    .job_length        (job_length),
    .job_ppdu_first    (job_ppdu_first),
    .job_ppdu_last     (job_ppdu_last),
    .job_a2            (job_a2),
    .job_header_length (job_header_length),
    .job_aad_length    (job_aad_length),
    .job_blocks        (job_blocks)
  );

  logic         config_op_valid;
  logic [2:0]   config_op_code;
  logic [5:0]   config_op_slot;
  logic [3:0]   config_op_opcode;
  logic [47:0]  config_op_pn;
  logic [1:0]   config_op_keyid;
  logic         config_op_cipher;
  logic [7:0]   config_op_status;
  logic         job_push;
  logic         aes_idle;
  logic         kx_done;
  logic         kx_start;
  logic [5:0]   kx_slot;
  logic         kx_cipher;
  logic [255:0] kx_key;

  txsec_config u_config (
    .clk       (clk3),
    .rst       (rst3),
    .scan_en   (scan_shift),
    .cfg_valid (cfg_valid),
    .cfg_first (cfg_first),
    .cfg_data  (cfg_data),
    .cfg_last  (cfg_last),
    .cfg_ready (cfg_ready),
    .op_valid  (config_op_valid),
    .op_code   (config_op_code),
    .op_slot   (config_op_slot),
    .op_opcode (config_op_opcode),
    .op_pn     (config_op_pn),
    .op_keyid  (config_op_keyid),
    .op_cipher (config_op_cipher),
    .op_status (config_op_status),
    .job_push  (job_push),
    .aes_idle  (aes_idle),
    .kx_done   (kx_done),
    .kx_start  (kx_start),
    .kx_slot   (kx_slot),
    .kx_cipher (kx_cipher),
    .kx_key    (kx_key)
  );

  logic        result_valid;
  logic [7:0]  result_code;
  logic [5:0]  result_slot;
  logic [3:0]  result_tid;
  logic [47:0] result_pn;
  logic [1:0]  result_keyid;
  logic        result_cipher;
  logic        result_slot_valid;
  logic        st_front_valid;
  logic [7:0]  st_front_code;
  logic [5:0]  st_front_slot;
  logic [3:0]  st_front_tid;
  logic [3:0]  st_front_opcode;
  logic [47:0] st_front_pn;
  logic [1:0]  st_front_keyid;
  logic        st_front_cipher;
  logic        st_front_slot_valid;

  // The PN store is kept through the secure entry's clear: clearing holds its
  // write and read clock gates closed while the chains shift on clk, so no
  // chain data passing the PN unit's write-stage flops is ever written.
  txsec_pn u_pn (
    .clk                 (clk3),
    .rst                 (rst3),
    .scan_en             (scan_en),
    .clearing            (clearing),
    .slot_enable         (slot_enable),
    .mpdu_valid          (mpdu_op_valid),
    .mpdu_kind           (mpdu_op_kind),
    .mpdu_slot           (mpdu_op_slot),
    .mpdu_tid            (mpdu_op_tid),
    .mpdu_opcode         (mpdu_op_opcode),
    .mpdu_pn             (mpdu_op_pn),
    .mpdu_header_ok      (mpdu_op_header_ok),
    .cfg_valid           (config_op_valid),
    .cfg_op              (config_op_code),
    .cfg_slot            (config_op_slot),
    .cfg_opcode          (config_op_opcode),
    .cfg_pn              (config_op_pn),
    .cfg_keyid           (config_op_keyid),
    .cfg_cipher          (config_op_cipher),
    .cfg_code            (config_op_status),
    .result_valid        (result_valid),
    .result_code         (result_code),
    .result_slot         (result_slot),
    .result_tid          (result_tid),
    .result_pn           (result_pn),
    .result_keyid        (result_keyid),
    .result_cipher       (result_cipher),
    .result_slot_valid   (result_slot_valid),
    .st_front_valid      (st_front_valid),
    .st_front_code       (st_front_code),
    .st_front_slot       (st_front_slot),
    .st_front_tid        (st_front_tid),
    .st_front_opcode     (st_front_opcode),
    .st_front_pn         (st_front_pn),
    .st_front_keyid      (st_front_keyid),
    .st_front_cipher     (st_front_cipher),
    .st_front_slot_valid (st_front_slot_valid)
  );

  assign job_push = result_valid;

  logic        job_aes_valid;
  logic        job_aes_entry;
  logic        job_aes_drop;
  logic [5:0]  job_aes_slot;
  logic        job_aes_cipher;
  logic [47:0] job_aes_pn;
  logic [47:0] job_aes_a2;
  logic [9:0]  job_aes_blocks;
  logic        job_aes_take;
  logic        job_merge_valid;
  logic        job_merge_entry;
  logic        job_merge_drop;
  logic [5:0]  job_merge_slot;
  logic [3:0]  job_merge_tid;
  logic        job_merge_cipher;
  logic [1:0]  job_merge_keyid;
  logic [47:0] job_merge_pn;
  logic        job_merge_ppdu_first;
  logic        job_merge_ppdu_last;
  logic [13:0] job_merge_length;
  logic [5:0]  job_merge_header_length;
  logic [4:0]  job_merge_aad_length;
  logic        job_merge_slot_valid;
  logic        job_merge_done;
  logic        job_merge_done_back;

  txsec_job_queue u_job_queue (
    .clk                     (clk3),
    .rst                     (rst3),
    .scan_en                 (scan_shift),
    .push                    (job_push),
    .push_code               (result_code),
    .push_slot               (result_slot),
    .push_tid                (result_tid),
    .push_cipher             (result_cipher),
    .push_keyid              (result_keyid),
    .push_pn                 (result_pn),
    .push_a2                 (job_a2),
    .push_ppdu_first         (job_ppdu_first),
    .push_ppdu_last          (job_ppdu_last),
    .push_length             (job_length),
    .push_header_length      (job_header_length),
    .push_aad_length         (job_aad_length),
    .push_blocks             (job_blocks),
    .push_slot_valid         (result_slot_valid),
    .job_free                (job_free),
    .job_aes_valid           (job_aes_valid),
    .job_aes_entry           (job_aes_entry),
    .job_aes_drop            (job_aes_drop),
    .job_aes_code            (),
    .job_aes_slot            (job_aes_slot),
    .job_aes_tid             (),
    .job_aes_cipher          (job_aes_cipher),
    .job_aes_keyid           (),
    .job_aes_pn              (job_aes_pn),
    .job_aes_a2              (job_aes_a2),
    .job_aes_ppdu_first      (),
    .job_aes_ppdu_last       (),
    .job_aes_length          (),
    .job_aes_header_length   (),
    .job_aes_aad_length      (),
    .job_aes_blocks          (job_aes_blocks),
    .job_aes_slot_valid      (),
    .job_aes_take            (job_aes_take),
    .job_merge_valid         (job_merge_valid),
    .job_merge_entry         (job_merge_entry),
    .job_merge_drop          (job_merge_drop),
    .job_merge_code          (),
    .job_merge_slot          (job_merge_slot),
    .job_merge_tid           (job_merge_tid),
    .job_merge_cipher        (job_merge_cipher),
    .job_merge_keyid         (job_merge_keyid),
    .job_merge_pn            (job_merge_pn),
    .job_merge_a2            (),
    .job_merge_ppdu_first    (job_merge_ppdu_first),
    .job_merge_ppdu_last     (job_merge_ppdu_last),
    .job_merge_length        (job_merge_length),
    .job_merge_header_length (job_merge_header_length),
    .job_merge_aad_length    (job_merge_aad_length),
    .job_merge_blocks        (),
    .job_merge_slot_valid    (job_merge_slot_valid),
    .job_merge_done          (job_merge_done_back)
  );

  // INGRESS FIFO, WRITE SIDE IN GROUP 3 AND READ SIDE IN GROUP 0
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        rd_pop;
  logic        er_valid;
  logic [13:0] er_bytes;
  logic [1:0]  er_code;
  logic        er_pop;
  logic [8:0]  rd_pointer;
  logic [2:0]  er_pointer;
  logic [8:0]  rd_pointer_relay;
  logic [2:0]  er_pointer_relay;
  logic [8:0]  rd_pointer_back;
  logic [2:0]  er_pointer_back;

  txsec_in_fifo u_in_fifo (
    .scan_en         (scan_en),
    .clearing        (clearing),
    .wipe_write      (wipe_write),
    .wipe_address    (wipe_address[6:0]),
    .clk_w           (clk3),
    .rst_w           (rst3),
    .wr_en           (wr_en),
    .wr_data         (wr_data),
    .wr_space        (wr_space),
    .er_wr_en        (er_wr_en),
    .er_wr_bytes     (er_wr_bytes),
    .er_wr_code      (er_wr_code),
    .er_wr_space     (er_wr_space),
    .rd_pointer_back (rd_pointer_back),
    .er_pointer_back (er_pointer_back),
    .clk_r           (clk0),
    .rst_r           (rst0),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_pop          (rd_pop),
    .er_valid        (er_valid),
    .er_bytes        (er_bytes),
    .er_code         (er_code),
    .er_pop          (er_pop),
    .rd_pointer      (rd_pointer),
    .er_pointer      (er_pointer)
  );

  // BACKWARD RELAYS
  // Group 0 state that group 3 needs is registered once in group 1 and once
  // in group 2 on the way, so no backward path crosses two boundaries. The
  // relays have no reset, which would be logic on the crossing. Their sources
  // are reset, so they hold reset values from the third reset cycle on.
  txsec_relay #(.WIDTH(12), .RESET(1'b0)) u_relay_fifo1 (
    .clk (clk1),
    .rst (rst1),
    .d   ({rd_pointer, er_pointer}),
    .q   ({rd_pointer_relay, er_pointer_relay})
  );

  txsec_relay #(.WIDTH(12), .RESET(1'b0)) u_relay_fifo2 (
    .clk (clk2),
    .rst (rst2),
    .d   ({rd_pointer_relay, er_pointer_relay}),
    .q   ({rd_pointer_back, er_pointer_back})
  );

  logic job_merge_done_relay;

  txsec_relay #(.WIDTH(1), .RESET(1'b0)) u_relay_done1 (
    .clk (clk1),
    .rst (rst1),
    .d   (job_merge_done),
    .q   (job_merge_done_relay)
  );

  txsec_relay #(.WIDTH(1), .RESET(1'b0)) u_relay_done2 (
    .clk (clk2),
    .rst (rst2),
    .d   (job_merge_done_relay),
    .q   (job_merge_done_back)
  );

  // GROUP 2: AES CORE
  logic                ks_write_valid;
  logic [2:0]          ks_write_index;
  logic                ks_write_first;
  logic [127:0]        ks_write_data;
  logic                ks_credit_return;
  logic [1:0][127:0]   h_key;
  logic [1:0]          h_ready;

  txsec_aes_core #(
    .NONCE_LATE_BITS (66)
  ) u_aes (
    .clk              (clk2),
    .rst              (rst2),
    .scan_en          (scan_shift),
    .clearing         (clearing),
    .wipe_write       (wipe_write),
    .wipe_address     (wipe_address),
    .macro_scan_en    (scan_en),
    .clk_front        (clk3),
    .rst_front        (rst3),
    .job_aes_valid    (job_aes_valid),
    .job_aes_entry    (job_aes_entry),
    .job_aes_drop     (job_aes_drop),
    .job_aes_slot     (job_aes_slot),
    .job_aes_cipher   (job_aes_cipher),
    .job_aes_pn       (job_aes_pn),
    .job_aes_a2       (job_aes_a2),
    .job_aes_blocks   (job_aes_blocks),
    .job_aes_take     (job_aes_take),
    .kx_start         (kx_start),
    .kx_slot          (kx_slot),
    .kx_cipher        (kx_cipher),
    .kx_key           (kx_key),
    .kx_done          (kx_done),
    .aes_idle         (aes_idle),
    .ks_write_valid   (ks_write_valid),
    .ks_write_index   (ks_write_index),
    .ks_write_first   (ks_write_first),
    .ks_write_data    (ks_write_data),
    .ks_credit_return (ks_credit_return),
    .h_key            (h_key),
    .h_ready          (h_ready)
  );

  // GROUP 1: KEYSTREAM BUFFER AND GHASH
  logic         ks_valid;
  logic [127:0] ks_data;
  logic         ks_first;
  logic         ks_pop;

  txsec_ks_buffer #(
    .WRITE_SIDE_BITS (292),
    .READ_SIDE_BITS  (38)
  ) u_ks_buffer (
    .clk           (clk1),
    .rst           (rst1),
    .scan_en       (scan_shift),
    .clk_w         (clk2),
    .clk_r         (clk0),
    .write_valid   (ks_write_valid),
    .write_index   (ks_write_index),
    .write_first   (ks_write_first),
    .write_data    (ks_write_data),
    .ks_valid      (ks_valid),
    .ks_data       (ks_data),
    .ks_first      (ks_first),
    .ks_pop        (ks_pop),
    .credit_return (ks_credit_return)
  );

  logic         hash_start;
  logic         hash_entry;
  logic [4:0]   hash_aad_length;
  logic [13:0]  hash_payload_length;
  logic         hash_valid;
  logic [63:0]  hash_data;
  logic         hash_credit;
  logic         hash_done;
  logic [127:0] hash_value;

  txsec_ghash u_ghash (
    .clk                 (clk1),
    .rst                 (rst1),
    .scan_en             (scan_shift),
    .hash_start          (hash_start),
    .hash_entry          (hash_entry),
    .hash_aad_length     (hash_aad_length),
    .hash_payload_length (hash_payload_length),
    .hash_valid          (hash_valid),
    .hash_data           (hash_data),
    .hash_credit         (hash_credit),
    .h_key               (h_key),
    .h_ready             (h_ready),
    .hash_done           (hash_done),
    .hash_value          (hash_value)
  );

  // GROUP 0: MERGE, STATUS QUEUE, EGRESS
  logic        eg_valid;
  logic        eg_ready;
  logic [63:0] eg_data;
  logic [3:0]  eg_bytes;
  logic        eg_first;
  logic        eg_last;
  logic        eg_ppdu_first;
  logic        eg_ppdu_last;
  logic        eg_abort;
  logic [14:0] eg_length;
  logic        eg_streaming;
  logic        st_merge_valid;
  logic [7:0]  st_merge_code;
  logic [5:0]  st_merge_slot;
  logic [3:0]  st_merge_tid;
  logic [47:0] st_merge_pn;
  logic [1:0]  st_merge_keyid;
  logic        st_merge_cipher;
  logic        st_merge_slot_valid;

  txsec_merge u_merge (
    .clk                     (clk0),
    .rst                     (rst0),
    .scan_en                 (scan_shift),
    .job_merge_valid         (job_merge_valid),
    .job_merge_entry         (job_merge_entry),
    .job_merge_drop          (job_merge_drop),
    .job_merge_slot          (job_merge_slot),
    .job_merge_tid           (job_merge_tid),
    .job_merge_cipher        (job_merge_cipher),
    .job_merge_keyid         (job_merge_keyid),
    .job_merge_pn            (job_merge_pn),
    .job_merge_ppdu_first    (job_merge_ppdu_first),
    .job_merge_ppdu_last     (job_merge_ppdu_last),
    .job_merge_length        (job_merge_length),
    .job_merge_header_length (job_merge_header_length),
    .job_merge_aad_length    (job_merge_aad_length),
    .job_merge_slot_valid    (job_merge_slot_valid),
    .job_merge_done          (job_merge_done),
    .rd_valid                (rd_valid),
    .rd_data                 (rd_data),
    .rd_pop                  (rd_pop),
    .er_valid                (er_valid),
    .er_bytes                (er_bytes),
    .er_code                 (er_code),
    .er_pop                  (er_pop),
    .ks_valid                (ks_valid),
    .ks_data                 (ks_data),
    .ks_first                (ks_first),
    .ks_pop                  (ks_pop),
    .hash_start              (hash_start),
    .hash_entry              (hash_entry),
    .hash_aad_length         (hash_aad_length),
    .hash_payload_length     (hash_payload_length),
    .hash_valid              (hash_valid),
    .hash_data               (hash_data),
    .hash_credit             (hash_credit),
    .hash_done               (hash_done),
    .hash_value              (hash_value),
    .eg_valid                (eg_valid),
    .eg_ready                (eg_ready),
    .eg_data                 (eg_data),
    .eg_bytes                (eg_bytes),
    .eg_first                (eg_first),
    .eg_last                 (eg_last),
    .eg_ppdu_first           (eg_ppdu_first),
    .eg_ppdu_last            (eg_ppdu_last),
    .eg_abort                (eg_abort),
    .eg_length               (eg_length),
    .eg_streaming            (eg_streaming),
    .st_merge_valid          (st_merge_valid),
    .st_merge_code           (st_merge_code),
    .st_merge_slot           (st_merge_slot),
    .st_merge_tid            (st_merge_tid),
    .st_merge_pn             (st_merge_pn),
    .st_merge_keyid          (st_merge_keyid),
    .st_merge_cipher         (st_merge_cipher),
    .st_merge_slot_valid     (st_merge_slot_valid)
  );

  logic        st_valid;
  logic [63:0] st_beat0;
  logic [63:0] st_beat1;
  logic        st_start;
  logic        st_pop;

  txsec_status u_status (
    .clk                 (clk0),
    .rst                 (rst0),
    .scan_en             (scan_shift),
    .st_front_valid      (st_front_valid),
    .st_front_code       (st_front_code),
    .st_front_slot       (st_front_slot),
    .st_front_tid        (st_front_tid),
    .st_front_opcode     (st_front_opcode),
    .st_front_pn         (st_front_pn),
    .st_front_keyid      (st_front_keyid),
    .st_front_cipher     (st_front_cipher),
    .st_front_slot_valid (st_front_slot_valid),
    .st_merge_valid      (st_merge_valid),
    .st_merge_code       (st_merge_code),
    .st_merge_slot       (st_merge_slot),
    .st_merge_tid        (st_merge_tid),
    .st_merge_pn         (st_merge_pn),
    .st_merge_keyid      (st_merge_keyid),
    .st_merge_cipher     (st_merge_cipher),
    .st_merge_slot_valid (st_merge_slot_valid),
    .st_valid            (st_valid),
    .st_beat0            (st_beat0),
    .st_beat1            (st_beat1),
    .st_start            (st_start),
    .st_pop              (st_pop)
  );

  logic        egress_valid;
  logic [63:0] egress_data;
  logic [7:0]  egress_keep;
  logic        egress_last;
  logic [3:0]  egress_user;

  // The pop of the output stage is the port handshake itself, so a beat offered
  // while the port is closed stays in the stage.
  txsec_egress u_egress (
    .clk           (clk0),
    .rst           (rst0),
    .scan_en       (scan_shift),
    .clearing      (clearing),
    .wipe_write    (wipe_write),
    .wipe_address  (wipe_address[6:0]),
    .macro_scan_en (scan_en),
    .eg_valid      (eg_valid),
    .eg_ready      (eg_ready),
    .eg_data       (eg_data),
    .eg_bytes      (eg_bytes),
    .eg_first      (eg_first),
    .eg_last       (eg_last),
    .eg_ppdu_first (eg_ppdu_first),
    .eg_ppdu_last  (eg_ppdu_last),
    .eg_abort      (eg_abort),
    .eg_length     (eg_length),
    .eg_streaming  (eg_streaming),
    .st_valid      (st_valid),
    .st_beat0      (st_beat0),
    .st_beat1      (st_beat1),
    .st_start      (st_start),
    .st_pop        (st_pop),
    .m_axis_tdata  (egress_data),
    .m_axis_tkeep  (egress_keep),
    .m_axis_tlast  (egress_last),
    .m_axis_tuser  (egress_user),
    .m_axis_tvalid (egress_valid),
    .m_axis_tready (m_axis_tready),
    .port_open     (egress_open)
  );

  // PORT LOCK
  // Test left before the clear finished closes both streams until a reset
  txsec_port_gate u_port_gate (
    .lock_i          (port_lock),
    .in_ready_i      (ingress_ready),
    .out_valid_i     (egress_valid & egress_open),
    .out_data_i      (egress_data),
    .out_keep_i      (egress_keep),
    .out_last_i      (egress_last),
    .out_user_i      (egress_user),
    .s_axis_tready   (s_axis_tready),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser)
  );

endmodule
