// Merge: protected MPDU from the ingress FIFO, keystream and tag, with AAD and ciphertext to GHASH.
module txsec_merge #(
  parameter int RETURN_CYCLES = 4   // job_merge_done to the next record on the merge side
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         job_merge_valid,
  input  logic         job_merge_entry,
  input  logic         job_merge_drop,
  input  logic [5:0]   job_merge_slot,
  input  logic [3:0]   job_merge_tid,
  input  logic         job_merge_cipher,
  input  logic [1:0]   job_merge_keyid,
  input  logic [47:0]  job_merge_pn,
  input  logic         job_merge_ppdu_first,
  input  logic         job_merge_ppdu_last,
  input  logic [13:0]  job_merge_length,
  input  logic [5:0]   job_merge_header_length,
  input  logic [4:0]   job_merge_aad_length,
  input  logic         job_merge_slot_valid,
  output logic         job_merge_done,

  input  logic         rd_valid,
  input  logic [63:0]  rd_data,
  output logic         rd_pop,

  input  logic         er_valid,
  input  logic [13:0]  er_bytes,
  input  logic [1:0]   er_code,
  output logic         er_pop,

  input  logic         ks_valid,
  input  logic [127:0] ks_data,
  input  logic         ks_first,
  output logic         ks_pop,

  output logic         hash_start,
  output logic         hash_entry,
  output logic [4:0]   hash_aad_length,
  output logic [13:0]  hash_payload_length,
  output logic         hash_valid,
  output logic [63:0]  hash_data,
  input  logic         hash_credit,
  input  logic         hash_done,
  input  logic [127:0] hash_value,

  output logic         eg_valid,
  input  logic         eg_ready,
  output logic [63:0]  eg_data,
  output logic [3:0]   eg_bytes,
  output logic         eg_first,
  output logic         eg_last,
  output logic         eg_ppdu_first,
  output logic         eg_ppdu_last,
  output logic         eg_abort,
  output logic [14:0]  eg_length,
  output logic         eg_streaming,

  output logic         st_merge_valid,
  output logic [7:0]   st_merge_code,
  output logic [5:0]   st_merge_slot,
  output logic [3:0]   st_merge_tid,
  output logic [47:0]  st_merge_pn,
  output logic [1:0]   st_merge_keyid,
  output logic         st_merge_cipher,
  output logic         st_merge_slot_valid
);

  // Stage 1 turns each FIFO word into output lanes in the word register and feeds GHASH. Stage 2
  // builds the beats. Output word w carries input word w before the GCMP header and input word
  // w - 1 after it, so payload bytes keep their lanes.

  // BYTE HELPERS
  function automatic logic [7:0] lane_byte(input logic [63:0] word, input int lane);
    return word[8 * lane +: 8];
  endfunction

  // Byte m of a 16-byte window starting at byte offset of {second, first} in lane order.
  function automatic logic [63:0] window(input logic [63:0] first, input logic [63:0] second,
                                         input logic [2:0] offset);
    logic [127:0] pair;
    logic [63:0]  result;
    pair = {second, first};
    for (int m = 0; m < 8; m++) begin
      result[8 * m +: 8] = pair[8 * (m + 32'(offset)) +: 8];
    end
    return result;
  endfunction

  // Lane order (byte 0 in [7:0]) to block order (byte 0 in [63:56]).
  function automatic logic [63:0] block_order(input logic [63:0] word);
    logic [63:0] result;
    for (int m = 0; m < 8; m++) begin
      result[63 - 8 * m -: 8] = word[8 * m +: 8];
    end
    return result;
  endfunction

  // JOB
  logic         busy;
  logic         accept;
  logic [2:0]   return_wait;
  logic         drop;
  logic [2:0]   header_word;      // header length / 8
  logic [2:0]   header_lane;      // header length mod 8
  logic [2:0]   end_lane;         // MPDU length mod 8
  logic [11:0]  word_count;       // FIFO words of the MPDU
  logic [11:0]  last_word;
  logic [11:0]  mic_word;         // first beat with a tag byte
  logic [11:0]  final_word;       // last beat
  logic         finish;

  assign accept = !busy && return_wait == 3'd0 && job_merge_valid;

  logic        job_gclk;
  logic [11:0] job_words;

  // Widened first, because 16,383 + 7 does not fit in 14 bits
  assign job_words = 12'(({1'b0, job_merge_length} + 15'd7) >> 3);

  txsec_clock_gate u_gate_job (
    .clk_i     (clk),
    .en_i      (accept),
    .scan_en_i (scan_en),
    .gclk_o    (job_gclk)
  );

  always_ff @(posedge job_gclk) begin
    drop <= job_merge_drop;
    header_word <= job_merge_header_length[5:3];
    header_lane <= job_merge_header_length[2:0];
    end_lane <= job_merge_length[2:0];
    word_count <= job_words;
    last_word <= job_words - 12'd1;
    mic_word <= 12'(job_merge_length >> 3) + 12'd1;
    final_word <= job_words + 12'd2;
    hash_entry <= job_merge_entry;
    hash_aad_length <= job_merge_aad_length;
    hash_payload_length <= job_merge_length - 14'(job_merge_header_length);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      return_wait <= 3'd0;
      hash_start <= 1'b0;
      job_merge_done <= 1'b0;
    end else begin
      hash_start <= accept && !job_merge_drop;
      job_merge_done <= finish;
      if (accept) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
      if (finish) begin
        return_wait <= 3'(RETURN_CYCLES);
      end else if (return_wait != 3'd0) begin
        return_wait <= return_wait - 3'd1;
      end
    end
  end

  logic       qos;
  logic [4:0] aad_length;

  assign aad_length = hash_aad_length;
  assign qos = aad_length == 5'd24 || aad_length == 5'd30;

  // STAGE 1 STATE
  logic [11:0]  in_word;          // index of the FIFO word at the head
  logic [2:0]   aad_count;        // AAD halves sent
  logic         j0_loaded;
  logic         tag_loaded;
  logic         pending;          // last ciphertext half waits for the hash channel
  logic [2:0]   credits;
  logic         word_valid;
  logic [63:0]  word;             // last processed word, output lanes
  logic [127:0] keystream;        // current keystream block
  logic [127:0] mask;             // E_K(J0), then the tag

  logic         in_done;
  logic         in_last;
  logic         in_header;
  logic         in_boundary;
  logic         in_payload;
  logic         block_start;      // even half index at this word
  logic         starts_half;
  logic         ends_previous;
  logic         final_here;
  logic         need_keystream;
  logic         keystream_ok;
  logic         aad_send;
  logic         payload_send;
  logic         need_credit;
  logic         aad_tail;
  logic         pending_send;
  logic         word_free;
  logic         word_take;
  logic         drop_pop;
  logic         j0_load;
  logic         tag_capture;
  logic         all_sent;
  logic         consume;
  logic         hash_valid_next;

  assign in_done = in_word == word_count;
  assign in_last = in_word == last_word;
  assign in_header = in_word < 12'(header_word);
  assign in_boundary = in_word == 12'(header_word);
  assign in_payload = in_word > 12'(header_word);
  assign block_start = in_word[0] == header_word[0];

  // Half j of the payload starts at lane header_lane of word header_word + j.
  assign starts_half = !in_header && (!in_last || end_lane == 3'd0 || end_lane > header_lane);
  assign ends_previous = in_payload && header_lane != 3'd0;
  assign final_here = starts_half && in_last && header_lane != 3'd0;

  assign need_keystream = starts_half && block_start;
  assign keystream_ok = ks_valid && !ks_pop && j0_loaded;
  assign aad_send = in_word == 12'd1 || in_word == 12'd2;
  assign payload_send = header_lane == 3'd0 ? starts_half : (ends_previous || final_here);
  assign need_credit = aad_send || payload_send;
  assign word_free = !word_valid || consume;

  assign word_take = busy && !drop && !in_done && rd_valid && word_free && !pending
                && !(in_word == 12'd3 && aad_count != 3'd4)
                && (!need_keystream || keystream_ok)
                && (!need_credit || credits != 3'd0);

  assign drop_pop = busy && drop && !in_done && rd_valid;
  assign rd_pop = word_take || drop_pop;

  // AAD halves 2 and 3 are sent before word 3 is taken, from word 2 and the FIFO head.
  assign aad_tail = busy && !drop && in_word >= 12'd3 && (aad_count == 3'd2 || aad_count == 3'd3)
                 && credits != 3'd0
                 && (rd_valid || (aad_count == 3'd2 ? aad_length <= 5'd22 : aad_length <= 5'd24));

  assign pending_send = pending && credits != 3'd0;

  assign j0_load = busy && !drop && !j0_loaded && ks_valid && ks_first && !ks_pop;

  assign all_sent = in_done && aad_count == 3'd4 && !pending;
  // The tag waits for E_K(J0) as well, because a job without payload can finish its hash
  // before the AES core has written that block.
  assign tag_capture = busy && !drop && !tag_loaded && j0_loaded && all_sent && hash_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_word <= 12'd0;
      aad_count <= 3'd0;
      j0_loaded <= 1'b0;
      tag_loaded <= 1'b0;
      pending <= 1'b0;
      credits <= 3'd4;
      word_valid <= 1'b0;
      ks_pop <= 1'b0;
    end else begin
      ks_pop <= j0_load || (word_take && need_keystream);
      credits <= credits + 3'(hash_credit) - 3'(hash_valid_next);
      if (accept) begin
        in_word <= 12'd0;
        aad_count <= 3'd0;
        j0_loaded <= 1'b0;
        tag_loaded <= 1'b0;
        pending <= 1'b0;
        word_valid <= 1'b0;
      end else begin
        if (word_take || drop_pop) begin
          in_word <= in_word + 12'd1;
        end
        if ((word_take && aad_send) || aad_tail) begin
          aad_count <= aad_count + 3'd1;
        end
        if (j0_load) begin
          j0_loaded <= 1'b1;
        end
        if (tag_capture) begin
          tag_loaded <= 1'b1;
        end
        if (word_take && final_here && ends_previous) begin
          pending <= 1'b1;
        end else if (pending_send) begin
          pending <= 1'b0;
        end
        if (word_take) begin
          word_valid <= 1'b1;
        end else if (consume) begin
          word_valid <= 1'b0;
        end
      end
    end
  end

  // KEYSTREAM ALIGNMENT
  // Lanes at or above header_lane take half j of the keystream, lower lanes the end of half j - 1.
  logic [63:0] half_now;
  logic [63:0] half_before;
  logic [63:0] word_keystream;

  assign half_now = block_start ? ks_data[127:64] : keystream[63:0];
  assign half_before = block_start ? keystream[63:0] : keystream[127:64];

  always_comb begin
    logic [127:0] pair;
    logic [3:0]   index;
    pair = {block_order(half_now), block_order(half_before)};
    for (int k = 0; k < 8; k++) begin
      index = 4'(8 + k) - 4'(header_lane);
      word_keystream[8 * k +: 8] = pair[8 * index +: 8];
    end
  end

  // WORD PROCESSING
  logic [63:0] word_next;
  logic [7:0]  cipher_lane;       // lanes that carry ciphertext, padding aside

  always_comb begin
    logic header_byte;
    logic payload_byte;
    logic padding_byte;
    logic [7:0] plain;
    for (int k = 0; k < 8; k++) begin
      header_byte = in_header || (in_boundary && 3'(k) < header_lane);
      payload_byte = !header_byte && (!in_last || end_lane == 3'd0 || 3'(k) < end_lane);
      padding_byte = er_valid && (in_word > 12'(er_bytes[13:3])
                                  || (in_word == 12'(er_bytes[13:3]) && 3'(k) >= er_bytes[2:0]));
      plain = lane_byte(rd_data, k);
      cipher_lane[k] = !header_byte && payload_byte;
      if (padding_byte) begin
        word_next[8 * k +: 8] = 8'd0;
      end else if (header_byte) begin
        word_next[8 * k +: 8] = (in_word == 12'd0 && k == 1) ? plain | 8'h40 : plain;
      end else if (payload_byte) begin
        word_next[8 * k +: 8] = plain ^ word_keystream[8 * k +: 8];
      end else begin
        word_next[8 * k +: 8] = 8'd0;
      end
    end
  end

  logic word_gclk;
  logic keystream_gclk;
  logic mask_gclk;

  txsec_clock_gate u_gate_word (
    .clk_i     (clk),
    .en_i      (word_take),
    .scan_en_i (scan_en),
    .gclk_o    (word_gclk)
  );

  txsec_clock_gate u_gate_keystream (
    .clk_i     (clk),
    .en_i      (word_take && need_keystream),
    .scan_en_i (scan_en),
    .gclk_o    (keystream_gclk)
  );

  txsec_clock_gate u_gate_mask (
    .clk_i     (clk),
    .en_i      (j0_load || tag_capture),
    .scan_en_i (scan_en),
    .gclk_o    (mask_gclk)
  );

  always_ff @(posedge word_gclk) word <= word_next;
  always_ff @(posedge keystream_gclk) keystream <= ks_data;
  always_ff @(posedge mask_gclk) mask <= j0_load ? ks_data : mask ^ hash_value;

  // AAD HALVES
  // AAD byte a is MPDU byte a + 2 from byte 2 on, because the duration field is left out.
  logic [63:0] aad_half;

  always_comb begin
    logic [63:0] raw;
    logic [4:0]  position;
    logic [7:0]  value;
    logic        data_frame;
    if (aad_count == 3'd0) begin
      raw = {lane_byte(rd_data, 1), lane_byte(rd_data, 0), word[63:32], word[15:0]};
    end else if (aad_count == 3'd3) begin
      raw = window(rd_data, 64'd0, 3'd2);
    end else begin
      raw = window(word, rd_data, 3'd2);
    end
    data_frame = word[3:2] == 2'b10;
    for (int m = 0; m < 8; m++) begin
      position = {aad_count[1:0], 3'(m)};
      value = raw[8 * m +: 8];
      if (position >= aad_length) begin
        value = 8'd0;
      end else if (position == 5'd0) begin
        value = data_frame ? value & 8'h8f : value;
      end else if (position == 5'd1) begin
        value = (value & (qos ? 8'h47 : 8'hc7)) | 8'h40;
      end else if (position == 5'd20) begin
        value = value & 8'h0f;
      end else if (position == 5'd21) begin
        value = 8'd0;
      end else if (qos && position == aad_length - 5'd2) begin
        value = value & 8'h0f;
      end else if (qos && position == aad_length - 5'd1) begin
        value = 8'd0;
      end
      aad_half[8 * m +: 8] = value;
    end
  end

  // CIPHERTEXT HALVES
  // Byte m of a ciphertext half comes from lane m + header_lane of this word, or of the word
  // before when that passes lane 7, and takes byte m of the keystream half as it stands,
  // because the two rotations by header_lane cancel. The keystream and the end record arrive
  // late, so padding is decided per half byte and both meet the data only in the last gates.
  logic [63:0] word_half;
  logic [63:0] plain_half;
  logic [7:0]  from_word;
  logic [7:0]  from_lane;
  logic [7:0]  padding_half;
  logic        padding_all;
  logic        padding_here;
  logic [63:0] payload_half;

  assign word_half = window(word, 64'd0, header_lane);
  assign plain_half = window(rd_data, rd_data, header_lane);

  // The record compare is shared by all bytes, only the lane compare is per byte.
  assign padding_all = er_valid && in_word > 12'(er_bytes[13:3]);
  assign padding_here = er_valid && in_word == 12'(er_bytes[13:3]);

  always_comb begin
    logic [3:0] position;
    logic [2:0] lane;
    logic       wraps;
    for (int m = 0; m < 8; m++) begin
      position = 4'(m) + 4'(header_lane);
      wraps = position[3];
      lane = position[2:0];
      from_word[m] = !wraps && (pending || ends_previous);
      from_lane[m] = !pending && wraps == ends_previous && cipher_lane[lane];
      padding_half[m] = padding_all || (padding_here && lane >= er_bytes[2:0]);
    end
  end

  always_comb begin
    logic [127:0] pair;
    logic [7:0]   keystream_byte;
    pair = {block_order(half_now), block_order(half_before)};
    for (int m = 0; m < 8; m++) begin
      keystream_byte = ends_previous ? pair[8 * m +: 8] : pair[64 + 8 * m +: 8];
      payload_half[8 * m +: 8] = ({8{from_word[m]}} & word_half[8 * m +: 8])
                               | ({8{from_lane[m] && !padding_half[m]}}
                                  & (plain_half[8 * m +: 8] ^ keystream_byte));
    end
  end

  // HASH CHANNEL
  // Every half before the fourth AAD half is AAD, because payload words wait for it.
  logic        hash_gclk;

  assign hash_valid_next = (word_take && need_credit) || aad_tail || pending_send;

  txsec_clock_gate u_gate_hash (
    .clk_i     (clk),
    .en_i      (hash_valid_next),
    .scan_en_i (scan_en),
    .gclk_o    (hash_gclk)
  );

  always_ff @(posedge hash_gclk) begin
    hash_data <= block_order(aad_count != 3'd4 ? aad_half : payload_half);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= hash_valid_next;
    end
  end

  // STAGE 2
  logic [11:0]  out_word;
  logic         out_gcmp;
  logic         out_after;        // beat after the GCMP header beat
  logic         uses_word;
  logic         peeks_word;
  logic         out_mic;
  logic         out_last;
  logic         abort;
  logic         tag_ready;
  logic         beat_ready;
  logic         beat;
  logic [127:0] tag;

  assign out_gcmp = out_word == 12'(header_word);
  assign out_after = out_word == 12'(header_word) + 12'd1;
  assign peeks_word = out_gcmp && header_lane != 3'd0;
  assign abort = er_code != 2'd0;

  assign tag_ready = tag_loaded || tag_capture;
  assign tag = tag_loaded ? mask : mask ^ hash_value;

  always_comb begin
    if (drop) begin
      beat_ready = !out_last || (in_done && er_valid);
    end else begin
      beat_ready = (!(uses_word || peeks_word) || word_valid)
                && (!out_mic || (tag_ready && er_valid));
    end
  end

  assign beat = busy && beat_ready && (!eg_valid || eg_ready);
  assign consume = beat && !drop && uses_word;
  assign finish = beat && out_last;
  assign er_pop = finish;

  // BEAT DATA
  logic [63:0] beat_data;

  always_comb begin
    logic [2:0] gcmp_index;
    logic [1:0] mic_offset;
    logic [4:0] mic_index;
    logic [7:0] gcmp_byte;
    logic [7:0] mic_byte;
    logic [63:0] gcmp_header;
    gcmp_header = {job_merge_pn[47:40], job_merge_pn[39:32], job_merge_pn[31:24], job_merge_pn[23:16],
                   {job_merge_keyid, 6'h20}, 8'h00, job_merge_pn[15:8], job_merge_pn[7:0]};
    for (int k = 0; k < 8; k++) begin
      gcmp_index = 3'(k) - header_lane;
      mic_offset = 2'(out_word - mic_word);
      mic_index = 5'(k) - 5'(end_lane) + {mic_offset, 3'd0};
      gcmp_byte = gcmp_header[8 * gcmp_index +: 8];
      mic_byte = abort ? 8'd0 : tag[127 - 8 * mic_index[3:0] -: 8];
      if (drop) begin
        beat_data[8 * k +: 8] = 8'd0;
      end else if ((out_gcmp && 3'(k) >= header_lane) || (out_after && 3'(k) < header_lane)) begin
        beat_data[8 * k +: 8] = gcmp_byte;
      end else if (out_mic && mic_index < 5'd16) begin
        beat_data[8 * k +: 8] = mic_byte;
      end else if (uses_word || peeks_word) begin
        beat_data[8 * k +: 8] = lane_byte(word, k);
      end else begin
        beat_data[8 * k +: 8] = 8'd0;
      end
    end
  end

  // The lanes past the MPDU end on the last beat and past the payload on a tag beat are zero
  // because the word register holds zero there.

  // The beat classes that gate the handshake are kept in flops, one beat ahead.
  logic [11:0] next_word;

  assign next_word = out_word + 12'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_word <= 12'd0;
      uses_word <= 1'b0;
      out_mic <= 1'b0;
      out_last <= 1'b0;
    end else if (accept) begin
      out_word <= 12'd0;
      uses_word <= 1'b1;
      out_mic <= 1'b0;
      out_last <= 1'b0;
    end else if (beat) begin
      out_word <= next_word;
      uses_word <= next_word < 12'(header_word) || (next_word > 12'(header_word) && next_word <= word_count);
      out_mic <= next_word >= mic_word;
      out_last <= next_word == final_word;
    end
  end

  // EGRESS REGISTER
  logic eg_gclk;

  txsec_clock_gate u_gate_egress (
    .clk_i     (clk),
    .en_i      (beat),
    .scan_en_i (scan_en),
    .gclk_o    (eg_gclk)
  );

  always_ff @(posedge eg_gclk) begin
    eg_data <= beat_data;
    eg_bytes <= (out_last && end_lane != 3'd0) ? {1'b0, end_lane} : 4'd8;
    eg_first <= out_word == 12'd0;
    eg_last <= out_last;
    eg_ppdu_first <= job_merge_ppdu_first;
    eg_ppdu_last <= job_merge_ppdu_last;
    eg_abort <= out_last && (drop || abort);
    eg_length <= 15'(job_merge_length) + 15'd24;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eg_valid <= 1'b0;
    end else if (beat) begin
      eg_valid <= 1'b1;
    end else if (eg_ready) begin
      eg_valid <= 1'b0;
    end
  end

  // STREAMING
  // Set once the job's first payload word has taken its keystream. The egress
  // may then start the PPDU that this MPDU closes, since only the tag can still
  // hold its beats back.
  always_ff @(posedge clk) begin
    if (rst) begin
      eg_streaming <= 1'b0;
    end else if (accept) begin
      eg_streaming <= 1'b0;
    end else if (word_take && need_keystream) begin
      eg_streaming <= 1'b1;
    end
  end

  // ABORT STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      st_merge_valid <= 1'b0;
    end else begin
      st_merge_valid <= finish && !drop && abort;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      st_merge_code <= {6'b001000, er_code - 2'd1};
      st_merge_slot <= job_merge_slot;
      st_merge_tid <= job_merge_tid;
      st_merge_pn <= job_merge_pn;
      st_merge_keyid <= job_merge_keyid;
      st_merge_cipher <= job_merge_cipher;
      st_merge_slot_valid <= job_merge_slot_valid;
    end
  end

endmodule
