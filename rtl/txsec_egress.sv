// Egress rate buffer, PPDU start rule, status insertion and output stage.
module txsec_egress (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clearing,       // secure test entry
  input  logic        wipe_write,
  input  logic [6:0]  wipe_address,
  input  logic        macro_scan_en,

  input  logic        eg_valid,
  output logic        eg_ready,
  input  logic [63:0] eg_data,
  input  logic [3:0]  eg_bytes,
  input  logic        eg_first,
  input  logic        eg_last,
  input  logic        eg_ppdu_first,
  input  logic        eg_ppdu_last,
  input  logic        eg_abort,
  input  logic [14:0] eg_length,
  input  logic        eg_streaming,   // the merge's MPDU has its first payload keystream

  input  logic        st_valid,
  input  logic [63:0] st_beat0,
  input  logic [63:0] st_beat1,
  output logic        st_start,
  output logic        st_pop,

  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic [3:0]  m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  input  logic        port_open      // a handshake counts only while high
);

  localparam int MPDU_SLOTS = 32;        // MPDUs in the buffer, end flags kept per MPDU
  localparam int START_BYTES = 512;

  typedef enum logic [1:0] {
    BOUNDARY,
    CONTROL,
    DATA,
    STATUS
  } read_state_t;

  // WRITE SIDE STATE
  logic [8:0]  write_pointer;
  logic [9:0]  used_words;       // written and not yet read
  logic [12:0] buffered_bytes;   // data bytes written and not yet read
  logic [5:0]  mpdu_count;       // MPDUs started and not read to the end
  logic [5:0]  closing_count;    // complete MPDUs that close a PPDU, not yet read
  logic [4:0]  write_slot;
  logic        write_ppdu_open;
  logic        write_closing;
  logic        write_inside;     // between an MPDU's first and last beat
  logic [MPDU_SLOTS-1:0] abort_flags;

  // READ SIDE STATE
  read_state_t read_state;
  logic [8:0]  read_pointer;
  logic [4:0]  read_slot;
  logic        ppdu_open;
  logic [11:0] words_issued;
  logic [11:0] last_word_q;
  logic [7:0]  keep_last_q;
  logic [3:0]  bytes_last_q;
  logic        ppdu_first_q;
  logic        ppdu_last_q;
  logic        closing_q;
  logic [1:0]  read_bank_q;
  logic        beat_valid_q;     // a data word arrives from the macros this cycle
  logic        beat_first_q;
  logic        beat_last_q;
  logic        beat_abort_q;

  // OUTPUT STAGE STATE
  logic        buffer_head_index;
  logic        buffer_tail;
  logic [1:0]  buffer_count;
  logic [76:0] buffer_beat [2];
  logic [76:0] output_beat;
  logic [2:0]  stage_count;      // beats held in the stage

  // MACRO PINS
  logic [3:0]  bank_we;
  logic [6:0]  bank_waddr [4];
  logic [63:0] bank_wdata [4];
  logic [3:0]  bank_re;
  logic [63:0] bank_rdata [4];

  // CONTROL WORD
  // [11:0] data words minus one, [19:12] last-beat keep, [23:20] last-beat
  // bytes, [24] PPDU first, [25] PPDU last, [26] closes a PPDU
  logic [11:0] new_last_word;
  logic [2:0]  new_tail;
  logic [3:0]  new_bytes_last;
  logic [7:0]  new_keep_last;
  logic        new_closing;
  logic [63:0] control_word;

  assign new_last_word  = 12'((eg_length - 15'd1) >> 3);
  assign new_tail       = 3'(eg_length - 15'd1);
  assign new_bytes_last = {1'b0, new_tail} + 4'd1;
  assign new_keep_last  = 8'((9'd2 << new_tail) - 9'd1);
  assign new_closing    = eg_ppdu_last | (~eg_ppdu_first & ~write_ppdu_open);
  assign control_word   = {37'd0, new_closing, eg_ppdu_last, eg_ppdu_first,
                           new_bytes_last, new_keep_last, new_last_word};

  // WRITE SIDE
  // The first beat writes its control word and its data word in the same cycle,
  // into two different banks.
  logic       write_beat;
  logic [8:0] data_pointer;
  logic [1:0] write_words;

  assign eg_ready     = (used_words <= 10'd510) & (mpdu_count < 6'(MPDU_SLOTS));
  assign write_beat   = eg_valid & eg_ready;
  assign data_pointer = eg_first ? write_pointer + 9'd1 : write_pointer;
  assign write_words  = eg_first ? 2'd2 : 2'd1;

  for (genvar k = 0; k < 4; k++) begin : g_write
    logic control_here;
    logic data_here;

    assign control_here  = eg_first & (write_pointer[1:0] == 2'(k));
    assign data_here     = (data_pointer[1:0] == 2'(k));
    assign bank_we[k]    = write_beat & (control_here | data_here);
    assign bank_waddr[k] = control_here ? write_pointer[8:2] : data_pointer[8:2];
    assign bank_wdata[k] = control_here ? control_word : eg_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer   <= 9'd0;
      write_slot      <= 5'd0;
      write_ppdu_open <= 1'b0;
      write_closing   <= 1'b0;
      write_inside    <= 1'b0;
    end else if (write_beat) begin
      write_pointer <= write_pointer + {7'd0, write_words};
      write_inside  <= ~eg_last;
      if (eg_first) begin
        write_closing <= new_closing;
        if (eg_ppdu_first) begin
          write_ppdu_open <= 1'b1;
        end
      end
      if (eg_last) begin
        write_slot <= write_slot + 5'd1;
        if (write_closing) begin
          write_ppdu_open <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_flags <= '0;
    end else if (write_beat & eg_last) begin
      abort_flags[write_slot] <= eg_abort;
    end
  end

  // READ SIDE
  // Reads depend only on registered state, so m_axis_tready reaches no macro pin.
  // A data read needs a free stage entry counting the word still in the macro.
  logic       issue_control;
  logic       issue_data;
  logic       issue_last;
  logic       stage_credit;
  logic       start_ok;
  logic       status_go;
  logic [3:0] issue_bytes;
  logic [63:0] read_word;

  assign read_word    = bank_rdata[read_bank_q];
  assign stage_credit = (stage_count + {2'd0, beat_valid_q}) <= 3'd2;
  // A PPDU whose last MPDU is being written also starts once that MPDU's payload
  // has its keystream and 32 bytes wait. From there the engine outruns the PHY,
  // and only the tag is still to come, which 32 bytes cover, so a short PPDU
  // need not wait for its MIC before it starts.
  logic streaming_ok;

  assign streaming_ok = eg_streaming & write_inside & write_closing & (buffered_bytes >= 13'd32);
  assign start_ok     = (buffered_bytes >= 13'(START_BYTES)) | (closing_count != 6'd0) | streaming_ok;
  assign status_go    = (read_state == BOUNDARY) & ~ppdu_open & st_valid & ~beat_valid_q
                      & (stage_count <= 3'd1);

  always_comb begin
    issue_control = 1'b0;
    issue_data    = 1'b0;
    case (read_state)
      BOUNDARY: issue_control = ~status_go & (used_words != 10'd0) & (ppdu_open | start_ok);
      CONTROL:  issue_data    = (used_words != 10'd0) & stage_credit;
      DATA:     issue_data    = (used_words != 10'd0) & stage_credit;
      default:  ;
    endcase
  end

  // Every MPDU has at least four data words, so the word read with the control
  // word in flight is never the last.
  assign issue_last  = issue_data & (read_state == DATA) & (words_issued == last_word_q);
  assign issue_bytes = issue_last ? bytes_last_q : 4'd8;

  for (genvar k = 0; k < 4; k++) begin : g_read
    assign bank_re[k] = (issue_control | issue_data) & (read_pointer[1:0] == 2'(k));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_state   <= BOUNDARY;
      read_pointer <= 9'd0;
      read_slot    <= 5'd0;
      ppdu_open    <= 1'b0;
      words_issued <= 12'd0;
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= issue_data;
      if (issue_control | issue_data) begin
        read_pointer <= read_pointer + 9'd1;
      end

      case (read_state)
        BOUNDARY: begin
          if (status_go) begin
            read_state <= STATUS;
          end else if (issue_control) begin
            read_state <= CONTROL;
          end
        end
        CONTROL: begin
          read_state   <= DATA;
          words_issued <= {11'd0, issue_data};
          if (read_word[24]) begin
            ppdu_open <= 1'b1;
          end
        end
        DATA: begin
          if (issue_data) begin
            words_issued <= words_issued + 12'd1;
          end
          if (issue_last) begin
            read_state <= BOUNDARY;
            read_slot  <= read_slot + 5'd1;
            if (closing_q) begin
              ppdu_open <= 1'b0;
            end
          end
        end
        STATUS: read_state <= BOUNDARY;
        default: read_state <= BOUNDARY;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (issue_control | issue_data) begin
      read_bank_q <= read_pointer[1:0];
    end
    beat_first_q <= issue_data & ((read_state == CONTROL) | (words_issued == 12'd0));
    beat_last_q  <= issue_last;
    beat_abort_q <= abort_flags[read_slot];
    if (read_state == CONTROL) begin
      last_word_q  <= read_word[11:0];
      keep_last_q  <= read_word[19:12];
      bytes_last_q <= read_word[23:20];
      ppdu_first_q <= read_word[24];
      ppdu_last_q  <= read_word[25];
      closing_q    <= read_word[26];
    end
  end

  // OCCUPANCY
  logic write_closing_end;
  logic read_closing_end;

  assign write_closing_end = write_beat & eg_last & write_closing;
  assign read_closing_end  = issue_last & closing_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      used_words     <= 10'd0;
      buffered_bytes <= 13'd0;
      mpdu_count     <= 6'd0;
      closing_count  <= 6'd0;
    end else begin
      used_words     <= used_words + (write_beat ? {8'd0, write_words} : 10'd0)
                      - {9'd0, issue_control | issue_data};
      buffered_bytes <= buffered_bytes + (write_beat ? {9'd0, eg_bytes} : 13'd0)
                      - (issue_data ? {9'd0, issue_bytes} : 13'd0);
      mpdu_count     <= mpdu_count + {5'd0, write_beat & eg_first} - {5'd0, issue_last};
      closing_count  <= closing_count + {5'd0, write_closing_end} - {5'd0, read_closing_end};
    end
  end

  // RATE BUFFER
  for (genvar k = 0; k < 4; k++) begin : g_bank
    txsec_rf_128x64 u_ram (
      .scan_en      (macro_scan_en),
      .clearing     (clearing),
      .wipe_write   (wipe_write),
      .wipe_address (wipe_address),
      .wclk         (clk),
      .we           (bank_we[k]),
      .waddr        (bank_waddr[k]),
      .wdata        (bank_wdata[k]),
      .rclk         (clk),
      .re           (bank_re[k]),
      .raddr        (read_pointer[8:2]),
      .rdata        (bank_rdata[k])
    );
  end

  // STATUS BEATS
  assign st_start = status_go;
  assign st_pop   = (read_state == STATUS);

  // OUTPUT STAGE
  // Two output slots in front of a two-entry buffer. m_axis_tready arrives late
  // in the cycle, so it moves only the slot count and the slot read selects,
  // each through one kit select cell between next states formed from
  // registered state. A slot is filled from registered state alone. The read
  // select is held in SELECT_COPIES copies of each polarity, so that every
  // output bit is one AND-OR gate from its slots and its select.
  localparam int SELECT_COPIES = 8;
  localparam int SELECT_SPAN   = (77 + SELECT_COPIES - 1) / SELECT_COPIES;
  localparam int STATE_BITS    = 2 * SELECT_COPIES + 3;

  logic        push;
  logic        fill;
  logic        bypass;
  logic        buffer_write;
  logic        buffer_read;
  logic        buffered;
  logic        occupied;
  logic [63:0] push_data;
  logic [7:0]  push_keep;
  logic        push_last;
  logic [3:0]  push_user;
  logic [76:0] push_beat;
  logic [76:0] buffer_head;
  logic [76:0] fill_beat;
  logic [76:0] slot_beat [2];
  logic [1:0]  slot_count;
  logic        slot_write;
  logic [SELECT_COPIES-1:0] read_first;   // slot 0 on the ports
  logic [SELECT_COPIES-1:0] read_second;  // slot 1 on the ports
  logic                     output_valid; // a copy of occupied for the port

  always_comb begin
    push_data = read_word;
    push_keep = beat_last_q ? keep_last_q : 8'hFF;
    push_last = beat_last_q;
    push_user = {beat_last_q & beat_abort_q, beat_last_q & ppdu_last_q,
                 beat_first_q & ppdu_first_q, 1'b0};
    if (status_go) begin
      push_data = st_beat0;
      push_keep = 8'hFF;
      push_last = 1'b0;
      push_user = 4'b0001;
    end else if (read_state == STATUS) begin
      push_data = st_beat1;
      push_keep = 8'hFF;
      push_last = 1'b1;
      push_user = 4'b0001;
    end
  end

  assign push_beat    = {push_user, push_last, push_keep, push_data};
  assign push         = beat_valid_q | status_go | (read_state == STATUS);
  assign buffered     = (buffer_count != 2'd0);
  assign occupied     = (slot_count != 2'd0);
  assign fill         = (slot_count != 2'd2) & (buffered | push);
  assign bypass       = fill & ~buffered;
  assign buffer_read  = fill & buffered;
  assign buffer_write = push & ~bypass;

  // The credit check keeps the stage from holding more than three beats, so a
  // push that does not bypass always finds the tail entry free.
  for (genvar k = 0; k < 2; k++) begin : g_buffer
    logic        gclk;
    logic [76:0] beat;

    txsec_clock_gate u_gate (
      .clk_i     (clk),
      .en_i      (buffer_write & (buffer_tail == 1'(k))),
      .scan_en_i (scan_en),
      .gclk_o    (gclk)
    );

    always_ff @(posedge gclk) beat <= push_beat;

    assign buffer_beat[k] = beat;
  end

  assign buffer_head = buffer_beat[buffer_head_index];
  assign fill_beat   = buffered ? buffer_head : push_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_head_index <= 1'b0;
      buffer_tail       <= 1'b0;
      buffer_count      <= 2'd0;
    end else begin
      if (buffer_read) begin
        buffer_head_index <= ~buffer_head_index;
      end
      if (buffer_write) begin
        buffer_tail <= ~buffer_tail;
      end
      buffer_count <= buffer_count + {1'b0, buffer_write} - {1'b0, buffer_read};
    end
  end

  // SLOTS
  // An empty slot follows the fill beat, so that the ports show known control
  // bits while m_axis_tvalid is low after reset.
  for (genvar k = 0; k < 2; k++) begin : g_slot
    always_ff @(posedge clk) begin
      if ((slot_count == 2'd0) | ((slot_count != 2'd2) & (slot_write == 1'(k)))) begin
        slot_beat[k] <= fill_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_write <= 1'b0;
    end else if (fill) begin
      slot_write <= ~slot_write;
    end
  end

  // READY SELECT
  // A pop happens when m_axis_tready is high, a slot is occupied and the port
  // is open, so the next state with tready high counts the pop and the one
  // with it low does not. The port-open gate stays off the tready path.
  logic [STATE_BITS-1:0] next_ready;
  logic [STATE_BITS-1:0] next_held;
  logic [STATE_BITS-1:0] next_state;
  logic [1:0]            count_filled;
  logic [1:0]            count_popped;
  logic                  pop_ready;              // a pop if tready is high

  assign count_filled = slot_count + {1'b0, fill};
  assign count_popped = count_filled - {1'b0, pop_ready};
  assign pop_ready    = occupied & port_open;
  assign next_held    = rst ? {{SELECT_COPIES{1'b1}}, {SELECT_COPIES{1'b0}}, 1'b0, 2'd0}
                            : {read_first, read_second, count_filled != 2'd0, count_filled};
  assign next_ready   = rst ? {{SELECT_COPIES{1'b1}}, {SELECT_COPIES{1'b0}}, 1'b0, 2'd0}
                            : {read_first ^ {SELECT_COPIES{pop_ready}},
                               read_second ^ {SELECT_COPIES{pop_ready}},
                               count_popped != 2'd0, count_popped};

  txsec_ready_select #(.WIDTH(STATE_BITS)) u_ready_select (
    .select_i     (m_axis_tready),
    .when_set_i   (next_ready),
    .when_clear_i (next_held),
    .next_o       (next_state)
  );

  always_ff @(posedge clk) begin
    {read_first, read_second, output_valid, slot_count} <= next_state;
  end

  // OUTPUT SELECT
  for (genvar i = 0; i < 77; i++) begin : g_output
    assign output_beat[i] = (read_first[i / SELECT_SPAN] & slot_beat[0][i])
                          | (read_second[i / SELECT_SPAN] & slot_beat[1][i]);
  end

  assign stage_count   = {1'b0, slot_count} + {1'b0, buffer_count};
  assign m_axis_tdata  = output_beat[63:0];
  assign m_axis_tkeep  = output_beat[71:64];
  assign m_axis_tlast  = output_beat[72];
  assign m_axis_tuser  = output_beat[76:73];
  assign m_axis_tvalid = output_valid;

endmodule
