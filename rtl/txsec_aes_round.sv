// AES round unit with SubBytes and ShiftRows in stage A and MixColumns and AddRoundKey in stage B.
module txsec_aes_round (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // block entering stage A
  input  logic         in_valid,
  input  logic [3:0]   in_round,
  input  logic         in_cipher,     // 1: AES-256
  input  logic [5:0]   in_slot,
  input  logic [2:0]   in_index,
  input  logic         in_first,
  input  logic         in_subkey,     // hash subkey block of a key install
  input  logic [127:0] in_state,

  // round-key read, sampled by the banks at the end of stage A
  output logic         read_low,
  output logic         read_high,
  output logic [7:0]   read_address,
  input  logic [127:0] key_low,
  input  logic [127:0] key_high,
  output logic         occupied,

  // block leaving stage B
  output logic         out_valid,
  output logic [3:0]   out_round,
  output logic         out_cipher,
  output logic [5:0]   out_slot,
  output logic [2:0]   out_index,
  output logic         out_first,
  output logic         out_subkey,
  output logic         out_final,
  output logic         out_return,    // valid and not final, from a flop
  output logic [127:0] out_state
);

  // STAGE A REGISTERS
  logic         a_valid;
  logic [3:0]   a_round;
  logic         a_cipher;
  logic [5:0]   a_slot;
  logic [2:0]   a_index;
  logic         a_first;
  logic         a_subkey;
  logic [127:0] a_state;
  logic         a_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_round  <= in_round;
    a_cipher <= in_cipher;
    a_slot   <= in_slot;
    a_index  <= in_index;
    a_first  <= in_first;
    a_subkey <= in_subkey;
  end

  txsec_clock_gate u_gate_a (
    .clk_i     (clk),
    .en_i      (in_valid),
    .scan_en_i (scan_en),
    .gclk_o    (a_gclk)
  );

  always_ff @(posedge a_gclk) a_state <= in_state;

  // ROUND-KEY ADDRESS
  // Rounds r and r + 2 of one unit alternate between its two banks on bit 1.
  assign read_low     = a_valid & ~a_round[1];
  assign read_high    = a_valid & a_round[1];
  assign read_address = {a_slot, a_round[3:2]};

  // SUBBYTES AND SHIFTROWS
  logic [7:0]   sub_bytes [16];
  logic [127:0] shifted;

  for (genvar i = 0; i < 16; i++) begin : g_sbox
    txsec_sbox u_sbox (
      .in_byte  (a_state[127 - 8 * i -: 8]),
      .out_byte (sub_bytes[i])
    );
  end

  // Byte r + 4c of the result comes from row r, column (c + r) mod 4.
  for (genvar row = 0; row < 4; row++) begin : g_row
    for (genvar column = 0; column < 4; column++) begin : g_column
      assign shifted[127 - 8 * (row + 4 * column) -: 8] = sub_bytes[row + 4 * ((column + row) % 4)];
    end
  end

  // STAGE B REGISTERS
  logic         b_valid;
  logic [3:0]   b_round;
  logic         b_cipher;
  logic [5:0]   b_slot;
  logic [2:0]   b_index;
  logic         b_first;
  logic         b_subkey;
  logic         b_final;
  logic         b_return;
  logic [127:0] b_state;
  logic         b_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid  <= 1'b0;
      b_return <= 1'b0;
    end else begin
      b_valid  <= a_valid;
      b_return <= a_valid & (a_round != (a_cipher ? 4'd14 : 4'd10));
    end
  end

  always_ff @(posedge clk) begin
    b_round  <= a_round;
    b_cipher <= a_cipher;
    b_slot   <= a_slot;
    b_index  <= a_index;
    b_first  <= a_first;
    b_subkey <= a_subkey;
    b_final  <= a_round == (a_cipher ? 4'd14 : 4'd10);
  end

  txsec_clock_gate u_gate_b (
    .clk_i     (clk),
    .en_i      (a_valid),
    .scan_en_i (scan_en),
    .gclk_o    (b_gclk)
  );

  always_ff @(posedge b_gclk) b_state <= shifted;

  // MIXCOLUMNS
  function automatic logic [7:0] xtime(input logic [7:0] value);
    xtime = {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  logic [127:0] mixed;

  for (genvar column = 0; column < 4; column++) begin : g_mix
    logic [7:0] s0, s1, s2, s3;

    assign s0 = b_state[127 - 32 * column -: 8];
    assign s1 = b_state[119 - 32 * column -: 8];
    assign s2 = b_state[111 - 32 * column -: 8];
    assign s3 = b_state[103 - 32 * column -: 8];

    assign mixed[127 - 32 * column -: 8] = xtime(s0 ^ s1) ^ s1 ^ s2 ^ s3;
    assign mixed[119 - 32 * column -: 8] = xtime(s1 ^ s2) ^ s2 ^ s3 ^ s0;
    assign mixed[111 - 32 * column -: 8] = xtime(s2 ^ s3) ^ s3 ^ s0 ^ s1;
    assign mixed[103 - 32 * column -: 8] = xtime(s3 ^ s0) ^ s0 ^ s1 ^ s2;
  end

  // ADDROUNDKEY
  // The key arrives late from the bank, so it meets the data in the last XOR.
  logic [127:0] round_key;

  assign round_key = b_round[1] ? key_high : key_low;
  assign out_state = (b_final ? b_state : mixed) ^ round_key;

  assign occupied   = a_valid | b_valid;
  assign out_valid  = b_valid;
  assign out_round  = b_round + 4'd1;
  assign out_cipher = b_cipher;
  assign out_slot   = b_slot;
  assign out_index  = b_index;
  assign out_first  = b_first;
  assign out_subkey = b_subkey;
  assign out_final  = b_final;
  assign out_return = b_return;

endmodule
