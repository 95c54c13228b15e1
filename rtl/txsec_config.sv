// Configuration packet decoder with key capture and the key-install handshake.
module txsec_config (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // PACKET BEATS FROM THE INGRESS
  input  logic         cfg_valid,
  input  logic         cfg_first,
  input  logic [63:0]  cfg_data,
  input  logic         cfg_last,
  output logic         cfg_ready,

  // REQUESTS TO THE PN UNIT
  output logic         op_valid,
  output logic [2:0]   op_code,
  output logic [5:0]   op_slot,
  output logic [3:0]   op_opcode,
  output logic [47:0]  op_pn,
  output logic [1:0]   op_keyid,
  output logic         op_cipher,
  output logic [7:0]   op_status,

  // KEY INSTALL
  input  logic         job_push,
  input  logic         aes_idle,            // from a group 2 flop
  input  logic         kx_done,             // from a group 2 flop
  output logic         kx_start,
  output logic [5:0]   kx_slot,
  output logic         kx_cipher,
  output logic [255:0] kx_key
);

  localparam logic [2:0] OP_SET     = 3'd2;
  localparam logic [2:0] OP_INSTALL = 3'd3;
  localparam logic [2:0] OP_DELETE  = 3'd4;
  localparam logic [2:0] OP_READ    = 3'd5;
  localparam logic [2:0] OP_STATUS  = 3'd6;

  typedef enum logic [2:0] {
    IDLE,
    BODY,
    DISCARD,
    WAIT_IDLE,
    WAIT_DONE
  } state_t;

  state_t      state;
  logic [3:0]  opcode;
  logic [5:0]  slot;
  logic [2:0]  beat;
  logic        cipher;
  logic [1:0]  keyid;
  logic [7:0]  discard_code;

  // BACKWARD INPUTS
  // No reset here, because a reset would put a gate in front of the crossing. Both
  // sources are reset, so these flops hold their reset values after one reset cycle.
  logic aes_idle_seen;
  logic kx_done_seen;

  always_ff @(posedge clk) begin
    aes_idle_seen <= aes_idle;
    kx_done_seen  <= kx_done;
  end

  // A job pushed in cycle P reaches aes_idle_seen in cycle P + 3, so the
  // flag is believed from P + 4 on.
  logic [1:0] since_push;
  logic       idle_trusted;

  always_ff @(posedge clk) begin
    if (rst) begin
      since_push <= 2'd0;
    end else if (job_push) begin
      since_push <= 2'd0;
    end else if (since_push != 2'd3) begin
      since_push <= since_push + 2'd1;
    end
  end

  assign idle_trusted = (since_push == 2'd3) & aes_idle_seen;

  // DECODE
  logic [3:0] beat_opcode;
  logic [5:0] beat_slot;
  logic       known_opcode;
  logic       single_beat;
  logic       beat_cipher;
  logic [2:0] final_beat;

  assign beat_opcode  = cfg_data[35:32];
  assign beat_slot    = cfg_data[7:2];
  assign known_opcode = beat_opcode <= 4'd4;
  assign single_beat  = (beat_opcode == 4'd0) | (beat_opcode == 4'd3) | (beat_opcode == 4'd4);
  assign beat_cipher  = (beat == 3'd1) ? cfg_data[0] : cipher;
  assign final_beat   = (opcode == 4'd2) ? 3'd1 : (beat_cipher ? 3'd5 : 3'd3);

  always_comb begin
    cfg_ready = 1'b1;
    op_valid  = 1'b0;
    op_code   = OP_STATUS;
    op_slot   = slot;
    op_opcode = opcode;
    op_pn     = cfg_data[47:0];
    op_keyid  = keyid;
    op_cipher = cipher;
    op_status = 8'h32;
    case (state)
      IDLE: begin
        op_slot   = beat_slot;
        op_opcode = beat_opcode;
        if (cfg_valid & cfg_first & cfg_last) begin
          if (~known_opcode) begin
            op_valid  = 1'b1;
            op_status = 8'h31;
          end else if (~single_beat) begin
            op_valid = 1'b1;
          end else if (beat_opcode == 4'd3) begin
            op_valid = 1'b1;
            op_code  = OP_DELETE;
          end else if (beat_opcode == 4'd4) begin
            op_valid = 1'b1;
            op_code  = OP_READ;
          end
        end
      end
      BODY: begin
        if (cfg_valid & cfg_last) begin
          if (beat != final_beat) begin
            op_valid = 1'b1;
          end else if (opcode == 4'd2) begin
            op_valid = 1'b1;
            op_code  = OP_SET;
          end else begin
            cfg_ready = 1'b0;
          end
        end
      end
      DISCARD: begin
        op_status = discard_code;
        op_valid  = cfg_valid & cfg_last;
      end
      WAIT_IDLE: begin
        cfg_ready = 1'b0;
      end
      WAIT_DONE: begin
        cfg_ready = kx_done_seen;
        op_valid  = kx_done_seen;
        op_code   = OP_INSTALL;
      end
      default: begin
      end
    endcase
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      beat         <= 3'd0;
      kx_start     <= 1'b0;
      discard_code <= 8'h32;
    end else begin
      kx_start <= 1'b0;
      case (state)
        IDLE: begin
          if (cfg_valid & cfg_first & ~cfg_last) begin
            beat         <= 3'd1;
            discard_code <= known_opcode ? 8'h32 : 8'h31;
            state        <= (known_opcode & ~single_beat) ? BODY : DISCARD;
          end
        end
        BODY: begin
          if (cfg_valid) begin
            beat <= beat + 3'd1;
            if (beat == final_beat) begin
              if (~cfg_last) begin
                state <= DISCARD;
              end else if (opcode == 4'd1) begin
                state <= WAIT_IDLE;
              end else begin
                state <= IDLE;
              end
            end else if (cfg_last) begin
              state <= IDLE;
            end
          end
        end
        DISCARD: begin
          if (cfg_valid & cfg_last) begin
            state <= IDLE;
          end
        end
        WAIT_IDLE: begin
          if (idle_trusted) begin
            kx_start <= 1'b1;
            state    <= WAIT_DONE;
          end
        end
        WAIT_DONE: begin
          if (kx_done_seen) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // PACKET FIELDS
  always_ff @(posedge clk) begin
    if (state == IDLE & cfg_valid & cfg_first) begin
      opcode <= beat_opcode;
      slot   <= beat_slot;
    end
    if (state == BODY & cfg_valid & beat == 3'd1) begin
      cipher <= cfg_data[0];
      keyid  <= cfg_data[2:1];
    end
  end

  assign kx_slot   = slot;
  assign kx_cipher = cipher;

  // KEY CAPTURE
  // Key byte 0 arrives in lane 0 of beat 2 and leaves at kx_key[255:248].
  logic [63:0] key_word;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      key_word[63 - 8 * i -: 8] = cfg_data[8 * i +: 8];
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_key
    logic        gclk;
    logic [63:0] key_part;

    txsec_clock_gate u_gate (
      .clk_i     (clk),
      .en_i      (state == BODY & cfg_valid & beat == 3'(g + 2)),
      .scan_en_i (scan_en),
      .gclk_o    (gclk)
    );

    always_ff @(posedge gclk) begin
      key_part <= key_word;
    end

    assign kx_key[255 - 64 * g -: 64] = key_part;
  end

endmodule
