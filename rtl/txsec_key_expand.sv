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

  // SUBWORD
  // source_word holds the last word of the newest round key, already rotated when the next
  // step rotates (SubWord and RotWord commute). The S-box output is registered in the first
  // phase and used in the second.
  logic [31:0] source_word;
  logic [31:0] substituted;
  logic [31:0] substituted_q;
  logic        rotate_next;

  assign rotate_next = ~mode_256 | entry[0];

  for (genvar i = 0; i < 4; i++) begin : g_sbox
    txsec_sbox u_sbox (
      .in_byte  (source_word[31 - 8 * i -: 8]),
      .out_byte (substituted[31 - 8 * i -: 8])
    );
  end

  always_ff @(posedge clk) begin
    substituted_q <= substituted;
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
