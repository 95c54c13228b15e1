// GHASH over the AAD, the ciphertext and the length block, one 32-bit digit a cycle.
module txsec_ghash (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                hash_start,
  input  logic                hash_entry,
  input  logic [4:0]          hash_aad_length,
  input  logic [13:0]         hash_payload_length,
  input  logic                hash_valid,
  input  logic [63:0]         hash_data,
  output logic                hash_credit,
  input  logic [1:0][127:0]   h_key,
  input  logic [1:0]          h_ready,
  output logic                hash_done,
  output logic [127:0]        hash_value
);

  // S = (Y[n-1] + X[n]) * H^2 + L * H over n blocks, with H^2 and L * H computed first on the same
  // multiplier. A block is four digits: X * V with V = H * x^(32 j) for digit j.

  typedef enum logic [2:0] {
    IDLE,
    WAIT_KEY,
    SQUARE,
    LENGTH,
    DATA,
    DONE
  } state_t;

  // INPUT REGISTERS
  logic         start_q;
  logic         entry_q;
  logic [4:0]   aad_length_q;
  logic [13:0]  payload_length_q;
  logic         valid_q;
  logic [63:0]  data_q;

  // These capture a backward crossing, which must run flop to flop, so they have no reset.
  // Their source is held in reset at least as long, so they hold zero when reset ends.
  always_ff @(posedge clk) begin
    start_q <= hash_start;
    valid_q <= hash_valid;
    entry_q <= hash_entry;
    aad_length_q <= hash_aad_length;
    payload_length_q <= hash_payload_length;
    data_q <= hash_data;
  end

  // CONTROL
  state_t       state;
  logic [1:0]   digit_index;
  logic [10:0]  blocks_left;
  logic         pad_block;        // last block, ciphertext in its first half only
  logic [2:0]   queue_count;
  logic [63:0]  queue [4];

  logic [127:0] key;
  logic [127:0] length_block;
  logic         final_pad;
  logic         pad_digit;
  logic         data_ready;
  logic         load_key;
  logic         step;
  logic         block_end;
  logic         pop;
  logic         push;
  (* keep *) logic [31:0] digit;  // Y xor message

  assign key = h_key[entry_q];
  assign length_block = {56'd0, aad_length_q, 3'd0, 47'd0, payload_length_q, 3'd0};

  // The last ciphertext block has one half when the payload ends in its first 8 bytes.
  assign final_pad = payload_length_q[3:0] != 4'd0 && payload_length_q[3:0] <= 4'd8;
  assign pad_digit = pad_block && digit_index[1];

  assign data_ready = pad_digit || digit_index[0] || queue_count != 3'd0 || valid_q;
  assign load_key = state == WAIT_KEY && h_ready[entry_q];
  assign step = state == SQUARE || state == LENGTH || (state == DATA && data_ready);
  assign block_end = step && digit_index == 2'd3;
  assign pop = state == DATA && step && digit_index[0] && !pad_digit;
  assign hash_credit = pop;
  assign push = valid_q;


  // MESSAGE DIGIT
  // The digit fans out to the whole array, so it is formed a cycle ahead where it can be.
  // Only a high half of the queue head or of the word just arrived is XORed in its own
  // cycle, the queue case because it follows a block end, where Y is the product itself.
  state_t       state_next;
  logic [1:0]   digit_index_next;
  logic [10:0]  blocks_left_next;
  logic         pad_block_next;
  logic [2:0]   queue_count_next;
  logic         message_next;
  logic         take_high_queue;
  logic         take_high_data;
  logic         take_ahead;
  logic [31:0]  digit_ahead;      // Y xor low half, or Y alone, for the cycle after
  logic [31:0]  y_top_next;
  logic [31:0]  head_low_next;

  // Synthesis would merge the select into the XORs and lengthen the path, so the two XORs
  // and the digit are kept as nets.
  (* keep *) logic [31:0] queue_digit;
  (* keep *) logic [31:0] data_digit;

  assign queue_digit = y_value[127:96] ^ queue[0][63:32];
  assign data_digit = y_value[127:96] ^ data_q[63:32];
  assign digit = ({32{take_high_queue}} & queue_digit)
               | ({32{take_high_data}} & data_digit)
               | ({32{take_ahead}} & digit_ahead);

  always_comb begin
    state_next       = state;
    blocks_left_next = blocks_left;
    pad_block_next   = pad_block;
    case (state)
      IDLE, DONE: begin
        if (start_q) begin
          state_next       = WAIT_KEY;
          blocks_left_next = 11'd2 + 11'((payload_length_q + 14'd15) >> 4);
        end
      end
      WAIT_KEY: begin
        if (load_key) begin
          state_next = SQUARE;
        end
      end
      SQUARE: begin
        if (block_end) begin
          state_next = LENGTH;
        end
      end
      LENGTH: begin
        if (block_end) begin
          state_next = DATA;
        end
      end
      DATA: begin
        if (block_end) begin
          blocks_left_next = blocks_left - 11'd1;
          pad_block_next   = final_pad && blocks_left == 11'd2;
          if (blocks_left == 11'd1) begin
            state_next = DONE;
          end
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign digit_index_next = step ? digit_index + 2'd1 : digit_index;
  assign queue_count_next = queue_count + 3'(push) - 3'(pop);
  assign message_next     = state_next == DATA && !(pad_block_next && digit_index_next[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= IDLE;
      digit_index     <= 2'd0;
      blocks_left     <= 11'd0;
      pad_block       <= 1'b0;
      take_high_queue <= 1'b0;
      take_high_data  <= 1'b0;
      take_ahead      <= 1'b0;
    end else begin
      state           <= state_next;
      digit_index     <= digit_index_next;
      blocks_left     <= blocks_left_next;
      pad_block       <= pad_block_next;
      take_high_queue <= message_next && !digit_index_next[0] && queue_count_next != 3'd0;
      take_high_data  <= message_next && !digit_index_next[0] && queue_count_next == 3'd0;
      take_ahead      <= !(message_next && !digit_index_next[0]);
    end
  end

  // The top of Y after a block end is zero (length block, empty chain) or the product, which
  // is taken from a high half only. A low half is never next to a state change, so its select
  // and the key load both avoid h_ready, which arrives late.
  logic low_next;

  assign low_next = state == DATA && digit_index_next[0] && !(pad_block && digit_index_next[1]);

  always_comb begin
    if (state == WAIT_KEY) begin
      y_top_next = key[127:96];
    end else if (block_end) begin
      y_top_next = 32'd0;
    end else if (step) begin
      y_top_next = y_value[95:64];
    end else begin
      y_top_next = y_value[127:96];
    end
  end

  always_ff @(posedge clk) begin
    digit_ahead <= y_top_next ^ ({32{low_next}} & head_low_next);
  end

  // HALF-BLOCK QUEUE
  // Entry 0 is the head. The merge holds one credit per entry, so a half never finds it full.
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_queue
    logic        gclk;
    logic        write;
    logic        fill;
    logic [63:0] next;
    logic [63:0] entry;

    assign fill = push && 3'(k) == queue_count - 3'(pop);
    assign write = fill || pop;
    if (k < 3) begin : g_shift
      assign next = fill ? data_q : queue[k + 1];
    end else begin : g_tail
      assign next = data_q;
    end

    txsec_clock_gate u_gate (
      .clk_i     (clk),
      .en_i      (write),
      .scan_en_i (scan_en),
      .gclk_o    (gclk)
    );

    always_ff @(posedge gclk) entry <= next;
    assign queue[k] = entry;
    if (k == 0) begin : g_head
      assign head_low_next = write ? next[31:0] : entry[31:0];
    end
  end

  // MULTIPLIER
  logic [127:0] y_value;    // previous block result, shifted out a digit at a time
  logic [127:0] z_value;    // product accumulator
  logic [127:0] v_value;    // operand, H * x^(32 j)
  logic [127:0] h_square;
  logic [127:0] length_product;
  logic [127:0] product;
  logic [127:0] operand_next;

  txsec_gf_mult u_mult (
    .accumulator  (digit_index == 2'd0 ? 128'd0 : z_value),
    .operand      (v_value),
    .digit        (digit),
    .product      (product),
    .operand_next (operand_next)
  );

  logic [127:0] y_next;
  logic [127:0] v_next;
  logic         core_gclk;

  always_comb begin
    if (load_key) begin
      y_next = key;
      v_next = key;
    end else if (block_end) begin
      case (state)
        SQUARE: y_next = length_block;
        LENGTH: y_next = 128'd0;
        default: y_next = product;
      endcase
      v_next = state == DATA && blocks_left == 11'd2 ? h_square : key;
    end else begin
      y_next = {y_value[95:0], 32'd0};
      v_next = operand_next;
    end
  end

  txsec_clock_gate u_gate_core (
    .clk_i     (clk),
    .en_i      (step || load_key),
    .scan_en_i (scan_en),
    .gclk_o    (core_gclk)
  );

  always_ff @(posedge core_gclk) begin
    y_value <= y_next;
    z_value <= product;
    v_value <= v_next;
  end

  // SUBKEY PRODUCTS
  logic square_gclk;
  logic length_gclk;

  txsec_clock_gate u_gate_square (
    .clk_i     (clk),
    .en_i      (block_end && state == SQUARE),
    .scan_en_i (scan_en),
    .gclk_o    (square_gclk)
  );

  txsec_clock_gate u_gate_length (
    .clk_i     (clk),
    .en_i      (block_end && state == LENGTH),
    .scan_en_i (scan_en),
    .gclk_o    (length_gclk)
  );

  always_ff @(posedge square_gclk) h_square <= product;
  always_ff @(posedge length_gclk) length_product <= product;

  // RESULT
  assign hash_done = state == DONE;
  assign hash_value = y_value ^ length_product;

endmodule
