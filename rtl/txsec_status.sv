// Status packet queue with two push ports and a lost-event count.
module txsec_status (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        st_front_valid,
  input  logic [7:0]  st_front_code,
  input  logic [5:0]  st_front_slot,
  input  logic [3:0]  st_front_tid,
  input  logic [3:0]  st_front_opcode,
  input  logic [47:0] st_front_pn,
  input  logic [1:0]  st_front_keyid,
  input  logic        st_front_cipher,
  input  logic        st_front_slot_valid,

  input  logic        st_merge_valid,
  input  logic [7:0]  st_merge_code,
  input  logic [5:0]  st_merge_slot,
  input  logic [3:0]  st_merge_tid,
  input  logic [47:0] st_merge_pn,
  input  logic [1:0]  st_merge_keyid,
  input  logic        st_merge_cipher,
  input  logic        st_merge_slot_valid,

  output logic        st_valid,
  output logic [63:0] st_beat0,
  output logic [63:0] st_beat1,
  input  logic        st_start,   // beat 0 taken, lost count restarts
  input  logic        st_pop      // beat 1 taken, entry leaves
);

  localparam int DEPTH = 8;
  localparam int ENTRY_BITS = 74;

  logic [2:0]            write_index;
  logic [2:0]            read_index;
  logic [3:0]            count;
  logic [7:0]            lost;
  logic [ENTRY_BITS-1:0] entry [DEPTH];

  logic [ENTRY_BITS-1:0] front_entry;
  logic [ENTRY_BITS-1:0] merge_entry;
  logic                  pop;
  logic [3:0]            room;
  logic                  merge_push;
  logic                  front_push;
  logic [2:0]            front_index;
  logic [1:0]            pushes;
  logic [1:0]            dropped;
  logic [8:0]            lost_sum;
  logic [7:0]            lost_base;
  logic [ENTRY_BITS-1:0] head;

  // ENTRY FORMAT
  // {slot_valid, cipher, keyid, pn, opcode, tid, slot, code}
  assign front_entry = {st_front_slot_valid, st_front_cipher, st_front_keyid, st_front_pn,
                        st_front_opcode, st_front_tid, st_front_slot, st_front_code};
  assign merge_entry = {st_merge_slot_valid, st_merge_cipher, st_merge_keyid, st_merge_pn,
                        4'd0, st_merge_tid, st_merge_slot, st_merge_code};

  // ADMISSION
  // The merge event goes first when both arrive, because its MPDU is older.
  assign pop  = st_pop & (count != 4'd0);
  assign room = 4'(DEPTH) - count + {3'd0, pop};

  assign merge_push  = st_merge_valid & (room != 4'd0);
  assign front_push  = st_front_valid & (room > {3'd0, merge_push});
  assign front_index = write_index + {2'd0, merge_push};
  assign pushes      = {1'b0, merge_push} + {1'b0, front_push};
  assign dropped     = {1'b0, st_merge_valid & ~merge_push} + {1'b0, st_front_valid & ~front_push};

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 3'd0;
      read_index  <= 3'd0;
      count       <= 4'd0;
    end else begin
      write_index <= write_index + {1'b0, pushes};
      read_index  <= read_index + {2'd0, pop};
      count       <= count + {2'd0, pushes} - {3'd0, pop};
    end
  end

  // LOST COUNT
  assign lost_base = st_start ? 8'd0 : lost;
  assign lost_sum  = {1'b0, lost_base} + {7'd0, dropped};

  always_ff @(posedge clk) begin
    if (rst) begin
      lost <= 8'd0;
    end else begin
      lost <= lost_sum[8] ? 8'hFF : lost_sum[7:0];
    end
  end

  // STORAGE
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic                  write_merge;
    logic                  write_front;
    logic                  gclk;
    logic [ENTRY_BITS-1:0] value;

    assign write_merge = merge_push & (write_index == 3'(k));
    assign write_front = front_push & (front_index == 3'(k));

    txsec_clock_gate u_gate (
      .clk_i     (clk),
      .en_i      (write_merge | write_front),
      .scan_en_i (scan_en),
      .gclk_o    (gclk)
    );

    always_ff @(posedge gclk) value <= write_merge ? merge_entry : front_entry;

    assign entry[k] = value;
  end

  // HEAD
  assign head     = entry[read_index];
  assign st_valid = (count != 4'd0);
  assign st_beat0 = {32'd0, lost, head[21:18], head[17:14], 2'd0, head[13:8], head[7:0]};
  assign st_beat1 = {12'd0, head[73], head[72], head[71:70], head[69:22]};

endmodule
