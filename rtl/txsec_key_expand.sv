// AES-128 and AES-256 key schedule producing one round key every two cycles.
module txsec_key_expand (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         start,
  input  logic         cipher,          // 1: AES-256
  input  logic [255:0] key,             // AES-128 uses [255:128]

  output logic         write_valid,
  output logic [3:0]   write_entry,
  output logic         write_last,
  output logic [127:0] write_key
);

  // CONTROL
  logic       busy;
  logic [3:0] entry;
  logic       mode_256;
  logic [7:0] rcon;
  logic       rotate;
  logic       phase;                    // 1: S-box output registered, key steps

  // AES-256 rotates and adds rcon only for round keys of even number.
  assign rotate = ~mode_256 | ~entry[0];

  assign write_valid = busy & ~phase;
  assign write_entry = entry;
  assign write_last  = write_valid & (entry == (mode_256 ? 4'd14 : 4'd10));

  always_ff @(posedge clk) begin
    if (rst) begin
      busy  <= 1'b0;
      phase <= 1'b0;
      entry <= 4'd0;
    end else if (start) begin
      busy  <= 1'b1;
      phase <= 1'b0;
      entry <= 4'd0;
    end else if (busy) begin
      busy  <= ~write_last;
      phase <= ~phase & ~write_last;
      if (phase) begin
        entry <= entry + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode_256 <= 1'b0;
      rcon     <= 8'h01;
    end else if (start) begin
      mode_256 <= cipher;
      rcon     <= 8'h01;
    end else if (busy && phase && rotate) begin
      rcon     <= {rcon[6:0], 1'b0} ^ (rcon[7] ? 8'h1b : 8'h00);
    end
  end

  // KEY REGISTERS
  // key_a is the round key written this cycle, key_b the next one in AES-256.
  logic [127:0] key_a;
  logic [127:0] key_b;
  logic         key_gclk;

  // S-BOX
  // The circuit of Boyar and Peralta (A Small Depth-16 Circuit for the AES S-Box), split after
  // the second level of its bottom linear layer. The S-box phase has no slack for the last two
  // levels, so the key step forms them in sbox_join from the 17 nodes that sbox_split returns.
  function automatic logic [16:0] sbox_split(input logic [7:0] value);
    logic u0, u1, u2, u3, u4, u5, u6, u7;
    logic t1, t2, t3, t4, t5, t6, t7, t8, t9, t10, t11, t12, t13, t14, t15, t16;
    logic t17, t18, t19, t20, t21, t22, t23, t24, t25, t26, t27;
    logic m1, m2, m3, m4, m5, m6, m7, m8, m9, m10, m11, m12, m13, m14, m15, m16;
    logic m17, m18, m19, m20, m21, m22, m23, m24, m25, m26, m27, m28, m29, m30, m31, m32;
    logic m33, m34, m35, m36, m37, m38, m39, m40, m41, m42, m43, m44, m45, m46, m47, m48;
    logic m49, m50, m51, m52, m53, m54, m55, m56, m57, m58, m59, m60, m61, m62, m63;
    logic l0, l1, l2, l3, l4, l5, l6, l7, l8, l9, l10, l11, l12, l13, l14, l15;
    logic l16, l17, l18, l19, l20, l22;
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
    l22 = l3 ^ l12;
    return {l1, l2, l6, l7, l8, l9, l10, l11, l13, l14, l15, l16, l17, l18, l19, l20, l22};
  endfunction

  function automatic logic [7:0] sbox_join(input logic [16:0] nodes);
    logic l1, l2, l6, l7, l8, l9, l10, l11, l13, l14, l15, l16, l17, l18, l19, l20, l22;
    {l1, l2, l6, l7, l8, l9, l10, l11, l13, l14, l15, l16, l17, l18, l19, l20, l22} = nodes;
    return {l6 ^ l15 ^ l9, l16 ^ l7 ^ l9, l19 ^ l11 ^ l14, l6 ^ l1 ^ l7,
            l20 ^ l22, l6 ^ l10 ^ l11 ^ l17, l13 ^ l8 ^ l10, l6 ^ l18 ^ l2} ^ 8'h63;
  endfunction

  // SUBWORD
  // source_word holds the last word of the newest round key, already rotated when the next
  // step rotates (SubWord and RotWord commute). The S-box output is registered in the first
  // phase and used in the second.
  logic [31:0] source_word;
  logic [16:0] substituted_nodes [4];
  logic [16:0] substituted_nodes_q [4];
  logic [31:0] substituted_q;
  logic        rotate_next;

  assign rotate_next = ~mode_256 | entry[0];

  for (genvar i = 0; i < 4; i++) begin : g_sbox
    assign substituted_nodes[i] = sbox_split(source_word[31 - 8 * i -: 8]);
    assign substituted_q[31 - 8 * i -: 8] = sbox_join(substituted_nodes_q[i]);
  end

  always_ff @(posedge clk) begin
    substituted_nodes_q <= substituted_nodes;
  end

  // NEXT ROUND KEY
  // Word i is the XOR of old words 0 to i, rcon and the substituted word. The prefix XORs
  // are formed while the S-boxes settle.
  logic [31:0]  round_constant;
  logic [127:0] prefix;
  logic [127:0] expanded;

  assign round_constant = rotate ? {rcon, 24'h0} : 32'h0;

  assign prefix[127:96] = key_a[127:96] ^ round_constant;
  assign prefix[95:64]  = key_a[127:96] ^ key_a[95:64] ^ round_constant;
  assign prefix[63:32]  = key_a[127:96] ^ key_a[95:64] ^ key_a[63:32] ^ round_constant;
  assign prefix[31:0]   = key_a[127:96] ^ key_a[95:64] ^ key_a[63:32] ^ key_a[31:0] ^ round_constant;

  assign expanded = prefix ^ {4{substituted_q}};

  txsec_clock_gate u_gate_key (
    .clk_i     (clk),
    .en_i      (start | (busy & phase)),
    .scan_en_i (scan_en),
    .gclk_o    (key_gclk)
  );

  // The gate only opens for start or the second phase, so the load select is the local busy flop.
  always_ff @(posedge key_gclk) begin
    if (!busy) begin
      key_a       <= key[255:128];
      key_b       <= key[127:0];
      source_word <= cipher ? {key[23:0], key[31:24]} : {key[151:128], key[159:152]};
    end else begin
      key_a       <= mode_256 ? key_b : expanded;
      key_b       <= mode_256 ? expanded : key_b;
      source_word <= rotate_next ? {expanded[23:0], expanded[31:24]} : expanded[31:0];
    end
  end

  assign write_key = key_a;

endmodule
