// Per-slot PN counters, slot flags and the front-end status events, served in stream order.
module txsec_pn (
  input  logic        clk,
  input  logic        rst,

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
  logic        store_write;
  logic [50:0] store_word;
  logic [63:0] store_data;

  txsec_rf_64x64 u_store (
    .wclk  (clk),
    .we    (store_write),
    .waddr (result_slot),
    .wdata ({13'd0, store_word}),
    .rclk  (clk),
    .re    (issue_valid),
    .raddr (issue_slot),
    .rdata (store_data)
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
  // The store returns the old word when the read is sampled on the edge that
  // writes it, so that write is kept one cycle and replaces the read. The hit
  // and the slot flag are decided at issue to keep the write enable short.
  logic        exec_bypass;
  logic        exec_slot_valid;
  logic [50:0] bypass_word;
  logic [50:0] current_word;
  logic [63:0] slot_valid;
  logic        same_slot;
  logic        flag_change;

  assign same_slot   = result_slot == issue_slot;
  assign flag_change = exec_valid & ((exec_op == OP_INSTALL) | (exec_op == OP_DELETE));

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      exec_bypass     <= store_write & same_slot;
      exec_slot_valid <= (flag_change & same_slot) ? (exec_op == OP_INSTALL) : slot_valid[issue_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (exec_valid) begin
      bypass_word <= store_word;
    end
  end

  assign current_word = exec_bypass ? bypass_word : store_data[50:0];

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
  logic [47:0] counter;
  logic [47:0] counter_next;
  logic        exhausted;
  logic        is_mpdu;
  logic        is_new;

  assign counter           = current_word[47:0];
  assign counter_next      = counter + 48'd1;
  assign exhausted         = &counter;
  assign is_new            = exec_op == OP_NEW;
  assign is_mpdu           = (exec_op == OP_NEW) | (exec_op == OP_RETRY);
  assign result_valid      = exec_valid & is_mpdu;
  assign result_keyid      = current_word[49:48];
  assign result_cipher     = current_word[50];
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
    end else if (is_new & exhausted) begin
      result_pn = counter;
    end else if (is_new) begin
      result_pn = counter_next;
    end else begin
      result_pn = exec_pn;
    end
  end

  // STORE WRITE
  always_comb begin
    store_write = 1'b0;
    store_word  = {exec_cipher, exec_keyid, 48'd0};
    if (exec_valid) begin
      case (exec_op)
        // An exhausted counter is written back unchanged, so the write
        // enable does not wait for the 48-bit compare.
        OP_NEW: begin
          store_write = exec_header_ok & exec_slot_valid;
          store_word  = {current_word[50:48], counter_next | {48{exhausted}}};
        end
        OP_SET: begin
          store_write = 1'b1;
          store_word  = {current_word[50:48], exec_pn};
        end
        OP_INSTALL: begin
          store_write = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // STATUS EVENTS
  logic        event_valid;
  logic [7:0]  event_code;
  logic [3:0]  event_opcode;
  logic        event_detail;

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

  always_ff @(posedge clk) begin
    if (event_valid) begin
      st_front_code       <= event_code;
      st_front_slot       <= result_slot;
      st_front_tid        <= is_mpdu ? result_tid : 4'd0;
      st_front_opcode     <= event_opcode;
      st_front_pn         <= event_detail ? (is_mpdu ? result_pn : counter) : 48'd0;
      st_front_keyid      <= event_detail ? result_keyid : 2'd0;
      st_front_cipher     <= event_detail & result_cipher;
      st_front_slot_valid <= event_detail & result_slot_valid;
    end
  end

endmodule
