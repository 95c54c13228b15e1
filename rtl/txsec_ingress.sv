// Ingress parser: input skid, descriptors, MPDU words at their descriptor length and end records.
module txsec_ingress (
  input  logic        clk,
  input  logic        rst,

  // INPUT STREAM
  input  logic        port_open,            // group 3 copy of the port enable
  input  logic [63:0] in_data,
  input  logic [7:0]  in_keep,
  input  logic        in_last,
  input  logic        in_valid,
  output logic        in_ready,             // registered, ANDed with port_open at the top

  // INGRESS FIFO
  output logic        wr_en,
  output logic [63:0] wr_data,
  input  logic        wr_space,
  output logic        er_wr_en,
  output logic [13:0] er_wr_bytes,
  output logic [1:0]  er_wr_code,
  input  logic        er_wr_space,

  // CONFIGURATION PACKETS
  output logic        cfg_valid,
  output logic        cfg_first,
  output logic [63:0] cfg_data,
  output logic        cfg_last,
  input  logic        cfg_ready,

  // PN REQUESTS
  output logic        op_valid,
  output logic [1:0]  op_kind,
  output logic [5:0]  op_slot,
  output logic [3:0]  op_tid,
  output logic [3:0]  op_opcode,
  output logic [47:0] op_pn,
  output logic        op_header_ok,

  // JOB FIELDS, HELD UNTIL THE PUSH
  input  logic        job_free,
  output logic [13:0] job_length,
  output logic        job_ppdu_first,
  output logic        job_ppdu_last,
  output logic [47:0] job_a2,
  output logic [5:0]  job_header_length,
  output logic [4:0]  job_aad_length,
  output logic [9:0]  job_blocks
);

  // SKID BUFFER
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic        beat_last;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [7:0]  skid_keep;
  logic        skid_last;
  logic        accept;
  logic        take;
  logic        advance;
  logic        skid_valid_next;

  assign accept  = in_valid & in_ready & port_open;
  assign advance = ~beat_valid | take;

  always_comb begin
    if (advance) begin
      skid_valid_next = skid_valid & accept;
    end else begin
      skid_valid_next = skid_valid | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (advance) begin
        beat_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      in_ready   <= ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (skid_valid) begin
        beat_data <= skid_data;
        beat_keep <= skid_keep;
        beat_last <= skid_last;
      end else begin
        beat_data <= in_data;
        beat_keep <= in_keep;
        beat_last <= in_last;
      end
    end
    if (accept & (skid_valid | ~advance)) begin
      skid_data <= in_data;
      skid_keep <= in_keep;
      skid_last <= in_last;
    end
  end

  // PARSER STATE
  typedef enum logic [2:0] {
    FLUSH,
    DESC0,
    DESC1,
    DATA,
    PAD,
    CUT,
    CONFIG,
    SKIP
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        retry;
  logic [5:0]  slot;
  logic [3:0]  tid;
  logic        ppdu_first;
  logic        ppdu_last;
  logic [13:0] length;
  logic [47:0] retry_pn;
  logic [11:0] words_left;
  logic [11:0] word_count;
  logic [7:0]  keep_expected;

  // DESCRIPTOR DECODE
  logic [1:0]  beat_kind;
  logic [13:0] beat_length;
  logic [11:0] beat_words;
  logic [2:0]  beat_last_lane;
  logic [7:0]  beat_keep_expected;

  assign beat_kind      = beat_data[1:0];
  assign beat_length    = beat_data[29:16];
  assign beat_words     = 12'(({1'b0, beat_length} + 15'd7) >> 3);
  assign beat_last_lane = 3'(beat_length - 14'd1);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      beat_keep_expected[k] = 3'(k) <= beat_last_lane;
    end
  end

  // WORD POSITION
  logic final_word;
  logic word_zero;
  logic word_one;
  logic op_word;
  logic no_words;

  assign final_word = words_left == 12'd1;
  assign no_words   = words_left == 12'd0;
  assign word_zero  = word_count == 12'd0;
  assign word_one   = word_count == 12'd1;
  assign op_word    = word_one | (word_zero & final_word);

  // RECEIVED LANES OF AN EARLY TLAST BEAT
  // Only the lanes below the lowest clear keep bit count as received, and the
  // lanes above are written as zero padding.
  logic [3:0]  keep_lanes;
  logic        cut_beat;
  logic [63:0] cut_data;

  always_comb begin
    logic received;
    received   = 1'b1;
    keep_lanes = 4'd0;
    for (int k = 0; k < 8; k++) begin
      received             = received & beat_keep[k];
      keep_lanes           = keep_lanes + {3'd0, received};
      cut_data[8 * k +: 8] = received ? beat_data[8 * k +: 8] : 8'd0;
    end
  end

  // STEP
  // Each step may write a word, request a PN and push an end record, and it
  // waits until the FIFO, the job queue and the record queue can all take it.
  logic        write_word;
  logic        request_job;
  logic        request_status;
  logic        push_record;
  logic [13:0] record_bytes;
  logic [1:0]  record_code;
  logic        step;
  logic        header_ok;

  always_comb begin
    state_next     = state;
    write_word     = 1'b0;
    request_job    = 1'b0;
    request_status = 1'b0;
    push_record    = 1'b0;
    record_bytes   = 14'd0;
    record_code    = 2'd1;
    cfg_valid      = 1'b0;
    case (state)
      FLUSH: begin
        if (beat_last) begin
          state_next = DESC0;
        end
      end
      DESC0: begin
        case (beat_kind)
          2'd2: begin
            cfg_valid  = beat_valid;
            state_next = beat_last ? DESC0 : CONFIG;
          end
          2'd3: begin
            request_status = 1'b1;
            state_next     = beat_last ? DESC0 : SKIP;
          end
          default: begin
            if (beat_last) begin
              push_record = 1'b1;
              state_next  = PAD;
            end else begin
              state_next = DESC1;
            end
          end
        endcase
      end
      DESC1: begin
        if (no_words) begin
          request_job = 1'b1;
          push_record = beat_last;
          record_code = 2'd0;
          state_next  = beat_last ? DESC0 : CUT;
        end else if (beat_last) begin
          push_record = 1'b1;
          state_next  = PAD;
        end else begin
          state_next = DATA;
        end
      end
      DATA: begin
        write_word  = 1'b1;
        request_job = op_word;
        if (final_word) begin
          push_record  = beat_last;
          record_bytes = length;
          record_code  = (beat_keep == keep_expected) ? 2'd0 : 2'd3;
          state_next   = beat_last ? DESC0 : CUT;
        end else if (beat_last) begin
          push_record  = 1'b1;
          record_bytes = {word_count[10:0], 3'd0} + {10'd0, keep_lanes};
          state_next   = PAD;
        end
      end
      PAD: begin
        write_word  = ~no_words;
        request_job = op_word | no_words;
        if (final_word | no_words) begin
          state_next = DESC0;
        end
      end
      CUT: begin
        push_record  = beat_last;
        record_bytes = length;
        record_code  = 2'd2;
        if (beat_last) begin
          state_next = DESC0;
        end
      end
      CONFIG: begin
        cfg_valid = beat_valid;
        if (beat_last) begin
          state_next = DESC0;
        end
      end
      SKIP: begin
        if (beat_last) begin
          state_next = DESC0;
        end
      end
      default: begin
        state_next = DESC0;
      end
    endcase
  end

  assign step = (beat_valid | (state == PAD))
              & (~cfg_valid | cfg_ready)
              & (~write_word | wr_space)
              & (~request_job | job_free)
              & (~push_record | er_wr_space);

  assign take = step & (state != PAD);

  // OUTPUTS OF A STEP
  assign wr_en       = step & write_word;
  assign cut_beat    = (state == DATA) & beat_last & ~final_word;
  assign wr_data     = (state == PAD) ? 64'd0 : (cut_beat ? cut_data : beat_data);
  assign er_wr_en    = step & push_record;
  assign er_wr_bytes = record_bytes;
  assign er_wr_code  = record_code;

  assign cfg_first = state == DESC0;
  assign cfg_data  = beat_data;
  assign cfg_last  = beat_last;

  assign op_valid     = step & (request_job | request_status);
  assign op_kind      = request_status ? 2'd3 : {1'b0, retry};
  assign op_slot      = request_status ? beat_data[7:2] : slot;
  assign op_tid       = tid;
  assign op_opcode    = request_status ? beat_data[35:32] : 4'd0;
  assign op_pn        = retry_pn;
  assign op_header_ok = header_ok;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= FLUSH;
      words_left <= '0;
      word_count <= '0;
    end else if (step) begin
      state <= state_next;
      if (state == DESC0) begin
        words_left <= beat_words;
        word_count <= '0;
      end else if (write_word) begin
        words_left <= words_left - 12'd1;
        word_count <= word_count + 12'd1;
      end
    end
  end

  // DESCRIPTOR FIELDS
  always_ff @(posedge clk) begin
    if (step & (state == DESC0) & ~beat_kind[1]) begin
      retry         <= beat_kind[0];
      slot          <= beat_data[7:2];
      tid           <= beat_data[11:8];
      ppdu_first    <= beat_data[12];
      ppdu_last     <= beat_data[13];
      length        <= beat_length;
      keep_expected <= beat_keep_expected;
    end
    // A descriptor cut short at beat 0 reads as zero bytes, retry PN included
    if (step & (state == DESC0)) begin
      retry_pn <= '0;
    end
    if (step & (state == DESC1)) begin
      retry_pn <= beat_data[47:0];
    end
  end

  assign job_length     = length;
  assign job_ppdu_first = ppdu_first;
  assign job_ppdu_last  = ppdu_last;

  // MAC HEADER
  txsec_header u_header (
    .clk           (clk),
    .rst           (rst),
    .word_valid    (wr_en),
    .word_zero     (word_zero),
    .word_one      (word_one),
    .word_data     (wr_data),
    .length        (length),
    .header_ok     (header_ok),
    .header_length (job_header_length),
    .aad_length    (job_aad_length),
    .blocks        (job_blocks),
    .a2            (job_a2)
  );

endmodule
