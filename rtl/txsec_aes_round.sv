// AES round unit with SubBytes and ShiftRows in stage A and MixColumns and AddRoundKey in stage B.
module txsec_aes_round #(
  parameter bit STATE_GATE = 1'b1   // clock-gate the stage A state on in_valid
) (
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

  // Stage B reads the state only when a_valid is set, so a free-running state register is
  // correct too. Unit 0 takes that form, because its in_valid is the injection decision, which
  // settles too late for a clock gate's enable.
  if (STATE_GATE) begin : g_state_gate
    logic a_gclk;

    txsec_clock_gate u_gate_a (
      .clk_i     (clk),
      .en_i      (in_valid),
      .scan_en_i (scan_en),
      .gclk_o    (a_gclk)
    );

    always_ff @(posedge a_gclk) a_state <= in_state;
  end else begin : g_state_free
    always_ff @(posedge clk) a_state <= in_state;
  end

  // ROUND-KEY ADDRESS
  // Rounds r and r + 2 of one unit alternate between its two banks on bit 1.
  assign read_low     = a_valid & ~a_round[1];
  assign read_high    = a_valid & a_round[1];
  assign read_address = {a_slot, a_round[3:2]};

  // S-BOX
  // The circuit of Boyar and Peralta (A Small Depth-16 Circuit for the AES S-Box) without its
  // last XOR, which is left to stage B because stage A has no slack for it. The result is
  // {a, b} with S(x) = a ^ b ^ 8'h63.
  function automatic logic [15:0] sbox_split(input logic [7:0] value);
    logic u0, u1, u2, u3, u4, u5, u6, u7;
    logic t1, t2, t3, t4, t5, t6, t7, t8, t9, t10, t11, t12, t13, t14, t15, t16;
    logic t17, t18, t19, t20, t21, t22, t23, t24, t25, t26, t27;
    logic m1, m2, m3, m4, m5, m6, m7, m8, m9, m10, m11, m12, m13, m14, m15, m16;
    logic m17, m18, m19, m20, m21, m22, m23, m24, m25, m26, m27, m28, m29, m30, m31, m32;
    logic m33, m34, m35, m36, m37, m38, m39, m40, m41, m42, m43, m44, m45, m46, m47, m48;
    logic m49, m50, m51, m52, m53, m54, m55, m56, m57, m58, m59, m60, m61, m62, m63;
    logic l0, l1, l2, l3, l4, l5, l6, l7, l8, l9, l10, l11, l12, l13, l14, l15;
    logic l16, l17, l18, l19, l20, l21, l22, l23, l24, l25, l26, l27, l28, l29;
    {u0, u1, u2, u3, u4, u5, u6, u7} = value;
    t1 = u0 ^ u3;
    t2 = u0 ^ u5;
    t3 = u0 ^ u6;
    t4 = u3 ^ u5;
    t5 = u4 ^ u6;
    t6 = t1 ^ t5;
    t7 = u1 ^ u2;
    t8 = u7 ^ t6;
    t9 = u7 ^ t7;
    t10 = t6 ^ t7;
    t11 = u1 ^ u5;
    t12 = u2 ^ u5;
    t13 = t3 ^ t4;
    t14 = t6 ^ t11;
    t15 = t5 ^ t11;
    t16 = t5 ^ t12;
    t17 = t9 ^ t16;
    t18 = u3 ^ u7;
    t19 = t7 ^ t18;
    t20 = t1 ^ t19;
    t21 = u6 ^ u7;
    t22 = t7 ^ t21;
    t23 = t2 ^ t22;
    t24 = t2 ^ t10;
    t25 = t20 ^ t17;
    t26 = t3 ^ t16;
    t27 = t1 ^ t12;
    m1 = t13 & t6;
    m2 = t23 & t8;
    m3 = t14 ^ m1;
    m4 = t19 & u7;
    m5 = m4 ^ m1;
    m6 = t3 & t16;
    m7 = t22 & t9;
    m8 = t26 ^ m6;
    m9 = t20 & t17;
    m10 = m9 ^ m6;
    m11 = t1 & t15;
    m12 = t4 & t27;
    m13 = m12 ^ m11;
    m14 = t2 & t10;
    m15 = m14 ^ m11;
    m16 = m3 ^ m2;
    m17 = m5 ^ t24;
    m18 = m8 ^ m7;
    m19 = m10 ^ m15;
    m20 = m16 ^ m13;
    m21 = m17 ^ m15;
    m22 = m18 ^ m13;
    m23 = m19 ^ t25;
    m24 = m22 ^ m23;
    m25 = m22 & m20;
    m26 = m21 ^ m25;
    m27 = m20 ^ m21;
    m28 = m23 ^ m25;
    m29 = m28 & m27;
    m30 = m26 & m24;
    m31 = m20 & m23;
    m32 = m27 & m31;
    m33 = m27 ^ m25;
    m34 = m21 & m22;
    m35 = m24 & m34;
    m36 = m24 ^ m25;
    m37 = m21 ^ m29;
    m38 = m32 ^ m33;
    m39 = m23 ^ m30;
    m40 = m35 ^ m36;
    m41 = m38 ^ m40;
    m42 = m37 ^ m39;
    m43 = m37 ^ m38;
    m44 = m39 ^ m40;
    m45 = m42 ^ m41;
    m46 = m44 & t6;
    m47 = m40 & t8;
    m48 = m39 & u7;
    m49 = m43 & t16;
    m50 = m38 & t9;
    m51 = m37 & t17;
    m52 = m42 & t15;
    m53 = m45 & t27;
    m54 = m41 & t10;
    m55 = m44 & t13;
    m56 = m40 & t23;
    m57 = m39 & t19;
    m58 = m43 & t3;
    m59 = m38 & t22;
    m60 = m37 & t20;
    m61 = m42 & t1;
    m62 = m45 & t4;
    m63 = m41 & t2;
    l0 = m61 ^ m62;
    l1 = m50 ^ m56;
    l2 = m46 ^ m48;
    l3 = m47 ^ m55;
    l4 = m54 ^ m58;
    l5 = m49 ^ m61;
    l6 = m62 ^ l5;
    l7 = m46 ^ l3;
    l8 = m51 ^ m59;
    l9 = m52 ^ m53;
    l10 = m53 ^ l4;
    l11 = m60 ^ l2;
    l12 = m48 ^ m51;
    l13 = m50 ^ l0;
    l14 = m52 ^ m61;
    l15 = m55 ^ l1;
    l16 = m56 ^ l0;
    l17 = m57 ^ l1;
    l18 = m58 ^ l8;
    l19 = m63 ^ l4;
    l20 = l0 ^ l1;
    l21 = l1 ^ l7;
    l22 = l3 ^ l12;
    l23 = l18 ^ l2;
    l24 = l15 ^ l9;
    l25 = l6 ^ l10;
    l26 = l7 ^ l9;
    l27 = l8 ^ l10;
    l28 = l11 ^ l14;
    l29 = l11 ^ l17;
    return {l6, l16, l19, l6, l20, l25, l13, l6, l24, l26, l28, l21, l22, l29, l27, l23};
  endfunction

  // SUBBYTES AND SHIFTROWS
  logic [15:0]  sub_bytes [16];
  logic [127:0] shifted_a;
  logic [127:0] shifted_b;

  for (genvar i = 0; i < 16; i++) begin : g_sbox
    assign sub_bytes[i] = sbox_split(a_state[127 - 8 * i -: 8]);
  end

  // Byte r + 4c of the result comes from row r, column (c + r) mod 4.
  for (genvar row = 0; row < 4; row++) begin : g_row
    for (genvar column = 0; column < 4; column++) begin : g_column
      assign shifted_a[127 - 8 * (row + 4 * column) -: 8] = sub_bytes[row + 4 * ((column + row) % 4)][15:8];
      assign shifted_b[127 - 8 * (row + 4 * column) -: 8] = sub_bytes[row + 4 * ((column + row) % 4)][7:0];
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
  logic [127:0] b_term_a;
  logic [127:0] b_term_b;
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

  always_ff @(posedge b_gclk) begin
    b_term_a <= shifted_a;
    b_term_b <= shifted_b;
  end

  assign b_state = b_term_a ^ b_term_b ^ {16{8'h63}};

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
