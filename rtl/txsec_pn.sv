// Per-slot PN counters, slot flags and the front-end status events, served in stream order.
module txsec_pn (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clearing,             // secure test entry
  input  logic        slot_enable,          // low after a test session, until reset

  // MPDU AND RESERVED-KIND REQUESTS
  input  logic        mpdu_valid,
  input  logic [1:0]  mpdu_kind,            // 0 new, 1 retry, 3 reserved kind
  input  logic [5:0]  mpdu_slot,
  input  logic [3:0]  mpdu_tid,
  input  logic [3:0]  mpdu_opcode,
  input  logic [47:0] mpdu_pn,
  input  logic        mpdu_header_ok,

  // CONFIGURATION REQUESTS
  input  logic        cfg_valid,
  input  logic [2:0]  cfg_op,
  input  logic [5:0]  cfg_slot,
  input  logic [3:0]  cfg_opcode,
  input  logic [47:0] cfg_pn,
  input  logic [1:0]  cfg_keyid,
  input  logic        cfg_cipher,
  input  logic [7:0]  cfg_code,

  // MPDU RESULT, VALID IN THE EXECUTE CYCLE
  output logic        result_valid,
  output logic [7:0]  result_code,
  output logic [5:0]  result_slot,
  output logic [3:0]  result_tid,
  output logic [47:0] result_pn,
  output logic [1:0]  result_keyid,
  output logic        result_cipher,
  output logic        result_slot_valid,

  // STATUS EVENTS
  output logic        st_front_valid,
  output logic [7:0]  st_front_code,
  output logic [5:0]  st_front_slot,
  output logic [3:0]  st_front_tid,
  output logic [3:0]  st_front_opcode,
  output logic [47:0] st_front_pn,
  output logic [1:0]  st_front_keyid,
  output logic        st_front_cipher,
  output logic        st_front_slot_valid
);

  localparam logic [2:0] OP_NEW     = 3'd0;
  localparam logic [2:0] OP_RETRY   = 3'd1;
  localparam logic [2:0] OP_SET     = 3'd2;
  localparam logic [2:0] OP_INSTALL = 3'd3;
  localparam logic [2:0] OP_DELETE  = 3'd4;
  localparam logic [2:0] OP_READ    = 3'd5;
  localparam logic [2:0] OP_STATUS  = 3'd6;

  // ISSUE
  logic        issue_valid;
  logic [2:0]  issue_op;
  logic [5:0]  issue_slot;
  logic [3:0]  issue_tid;
  logic [3:0]  issue_opcode;
  logic [47:0] issue_pn;
  logic [1:0]  issue_keyid;
  logic        issue_cipher;
  logic        issue_header_ok;
  logic [7:0]  issue_code;

  // The two request ports never fire together: configuration requests are
  // made only while the ingress is parked on a configuration packet.
  always_comb begin
    issue_valid     = mpdu_valid | cfg_valid;
    issue_slot      = mpdu_valid ? mpdu_slot : cfg_slot;
    issue_tid       = mpdu_valid ? mpdu_tid : 4'd0;
    issue_opcode    = mpdu_valid ? mpdu_opcode : cfg_opcode;
    issue_pn        = mpdu_valid ? mpdu_pn : cfg_pn;
    issue_keyid     = cfg_keyid;
    issue_cipher    = cfg_cipher;
    issue_header_ok = mpdu_header_ok;
    issue_code      = mpdu_valid ? 8'h30 : cfg_code;
    if (mpdu_valid) begin
      case (mpdu_kind)
        2'd0:    issue_op = OP_NEW;
        2'd1:    issue_op = OP_RETRY;
        default: issue_op = OP_STATUS;
      endcase
    end else begin
      issue_op = cfg_op;
    end
  end

  // STORE
  // A word is {cipher, keyid, next}, where next is the PN the following new MPDU takes. Bit 48
  // of next is set once the counter is all ones, so nothing wider than a mux follows the read.
  logic        write_valid;
  logic [5:0]  write_slot;
  logic [47:0] write_counter;
  logic [1:0]  write_keyid;
  logic        write_cipher;
  logic [51:0] write_word;
  logic [63:0] store_data;

  logic [48:0] write_carry;
  logic [47:0] prefix [0:6];

  // Increment by a prefix network of six AND levels, since this sum is forwarded to the next
  // request in the same cycle. Each AND is an instantiated kit cell: synthesis keeps instantiated
  // cells, so the carry stays six gates deep. Left to logic mapping, the network became a chain
  // of twelve OR5 cells, about 560 ps at the slow corner.
  assign prefix[0] = write_counter;
  for (genvar level = 1; level <= 6; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < 48; bit_index++) begin : g_bit
      if (bit_index >= (1 << (level - 1))) begin : g_pair
        AND2x2_ASAP7_75t_R u_and (
          .A (prefix[level-1][bit_index]),
          .B (prefix[level-1][bit_index - (1 << (level - 1))]),
          .Y (prefix[level][bit_index])
        );
      end else begin : g_pass
        assign prefix[level][bit_index] = prefix[level-1][bit_index];
      end
    end
  end

  assign write_carry = {prefix[6], 1'b1};

  assign write_word = {write_cipher, write_keyid, {1'b0, write_counter} ^ write_carry};

  txsec_rf_64x64 u_store (
    .scan_en  (scan_en),
    .clearing (clearing),
    .wclk     (clk),
    .we       (write_valid),
    .waddr    (write_slot),
    .wdata    ({12'd0, write_word}),
    .rclk     (clk),
    .re       (issue_valid),
    .raddr    (issue_slot),
    .rdata    (store_data)
  );

  // EXECUTE STAGE
  logic        exec_valid;
  logic [2:0]  exec_op;
  logic [3:0]  exec_opcode;
  logic [47:0] exec_pn;
  logic [1:0]  exec_keyid;
  logic        exec_cipher;
  logic        exec_header_ok;
  logic [7:0]  exec_code;

  always_ff @(posedge clk) begin
    if (rst) begin
      exec_valid <= 1'b0;
    end else begin
      exec_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      exec_op        <= issue_op;
      result_slot    <= issue_slot;
      result_tid     <= issue_tid;
      exec_opcode    <= issue_opcode;
      exec_pn        <= issue_pn;
      exec_keyid     <= issue_keyid;
      exec_cipher    <= issue_cipher;
      exec_header_ok <= issue_header_ok;
      exec_code      <= issue_code;
    end
  end

  // BYPASS
  // The execute stage's write reaches the store two edges later, so a request right behind it
  // takes the word from the write stage. The store returns the old word when the read is sampled
  // on the edge that writes it, so that word is kept one cycle in the bypass register. Both hits
  // and the slot flag are decided at issue, leaving only a mux after the store.
  logic        exec_write;
  logic        exec_forward;
  logic        exec_bypass;
  logic        exec_slot_valid;
  logic [51:0] bypass_word;
  logic [51:0] current_word;
  logic [63:0] slot_valid;
  logic        flag_change;

  // A test session since the last reset closes every slot, since a shift can
  // load any slot valid bit
  logic slot_read;
  logic slot_read_open;

  assign slot_read = (flag_change & (result_slot == issue_slot)) ? (exec_op == OP_INSTALL)
                                                                 : slot_valid[issue_slot];

  AND2x2_ASAP7_75t_R u_slot_gate (
    .A (slot_read),
    .B (slot_enable),
    .Y (slot_read_open)
  );

  assign exec_write  = exec_valid & (((exec_op == OP_NEW) & exec_header_ok & exec_slot_valid)
                                     | (exec_op == OP_SET) | (exec_op == OP_INSTALL));
  assign flag_change = exec_valid & ((exec_op == OP_INSTALL) | (exec_op == OP_DELETE));

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      exec_forward    <= exec_write & (result_slot == issue_slot);
      exec_bypass     <= write_valid & (write_slot == issue_slot);
      exec_slot_valid <= slot_read_open;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      bypass_word <= write_word;
    end
  end

  always_comb begin
    if (exec_forward) begin
      current_word = write_word;
    end else if (exec_bypass) begin
      current_word = bypass_word;
    end else begin
      current_word = store_data[51:0];
    end
  end

  // SLOT FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else if (exec_valid & (exec_op == OP_INSTALL)) begin
      slot_valid[result_slot] <= 1'b1;
    end else if (exec_valid & (exec_op == OP_DELETE)) begin
      slot_valid[result_slot] <= 1'b0;
    end
  end

  // ASSIGNMENT
  // An exhausted slot reports its all-ones counter and writes it back unchanged.
  logic [47:0] next_pn;
  logic [47:0] assigned;
  logic        exhausted;
  logic        is_mpdu;
  logic        is_new;

  assign exhausted         = current_word[48];
  assign next_pn           = current_word[47:0];
  assign assigned          = next_pn | {48{exhausted}};
  assign is_new            = exec_op == OP_NEW;
  assign is_mpdu           = (exec_op == OP_NEW) | (exec_op == OP_RETRY);
  assign result_valid      = exec_valid & is_mpdu;
  assign result_keyid      = current_word[50:49];
  assign result_cipher     = current_word[51];
  assign result_slot_valid = exec_slot_valid;

  // Drop checks in order: header, slot valid, PN exhaustion
  always_comb begin
    if (~exec_header_ok) begin
      result_code = 8'h12;
    end else if (~result_slot_valid) begin
      result_code = 8'h10;
    end else if (is_new & exhausted) begin
      result_code = 8'h11;
    end else begin
      result_code = 8'h00;
    end
  end

  always_comb begin
    if (~exec_header_ok | ~result_slot_valid) begin
      result_pn = 48'd0;
    end else if (is_new) begin
      result_pn = assigned;
    end else begin
      result_pn = exec_pn;
    end
  end

  // WRITE STAGE
  // The stage holds the counter, and the store takes the counter plus one.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= exec_write;
    end
  end

  always_ff @(posedge clk) begin
    if (exec_write) begin
      write_slot <= result_slot;
      case (exec_op)
        OP_NEW: begin
          write_counter <= assigned;
          write_keyid   <= current_word[50:49];
          write_cipher  <= current_word[51];
        end
        OP_SET: begin
          write_counter <= exec_pn;
          write_keyid   <= current_word[50:49];
          write_cipher  <= current_word[51];
        end
        default: begin
          write_counter <= 48'd0;
          write_keyid   <= exec_keyid;
          write_cipher  <= exec_cipher;
        end
      endcase
    end
  end

  // STATUS EVENTS
  logic        event_valid;
  logic [7:0]  event_code;
  logic [3:0]  event_opcode;
  logic        event_detail;
  logic [47:0] status_pn;
  logic        status_decrement;

  always_comb begin
    event_valid  = 1'b0;
    event_code   = exec_code;
    event_opcode = exec_opcode;
    event_detail = 1'b0;
    if (exec_valid) begin
      case (exec_op)
        OP_NEW, OP_RETRY: begin
          event_valid  = result_code != 8'h00;
          event_code   = result_code;
          event_opcode = 4'd0;
          event_detail = 1'b1;
        end
        OP_READ: begin
          event_valid  = 1'b1;
          event_code   = 8'h01;
          event_detail = 1'b1;
        end
        OP_STATUS: begin
          event_valid  = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      st_front_valid <= 1'b0;
    end else begin
      st_front_valid <= event_valid;
    end
  end

  // A slot read returns the counter, which is one below the stored word. The register keeps the
  // word and the subtraction follows it, away from the store read.
  always_ff @(posedge clk) begin
    if (event_valid) begin
      st_front_code       <= event_code;
      st_front_slot       <= result_slot;
      st_front_tid        <= is_mpdu ? result_tid : 4'd0;
      st_front_opcode     <= event_opcode;
      status_pn           <= event_detail ? (is_mpdu ? result_pn : next_pn) : 48'd0;
      status_decrement    <= event_detail & ~is_mpdu;
      st_front_keyid      <= event_detail ? result_keyid : 2'd0;
      st_front_cipher     <= event_detail & result_cipher;
      st_front_slot_valid <= event_detail & result_slot_valid;
    end
  end

  assign st_front_pn = status_pn - {47'd0, status_decrement};

endmodule
