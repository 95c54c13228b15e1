// AES-128 and AES-256 key schedule producing one round key a cycle.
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

  // AES-256 rotates and adds rcon only for round keys of even number.
  assign rotate = ~mode_256 | ~entry[0];

  assign write_valid = busy;
  assign write_entry = entry;
  assign write_last  = busy & (entry == (mode_256 ? 4'd14 : 4'd10));

  always_ff @(posedge clk) begin
    if (rst) begin
      busy  <= 1'b0;
      entry <= 4'd0;
    end else if (start) begin
      busy  <= 1'b1;
      entry <= 4'd0;
    end else if (busy) begin
      busy  <= ~write_last;
      entry <= entry + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode_256 <= 1'b0;
      rcon     <= 8'h01;
    end else if (start) begin
      mode_256 <= cipher;
      rcon     <= 8'h01;
    end else if (busy && rotate) begin
      rcon     <= {rcon[6:0], 1'b0} ^ (rcon[7] ? 8'h1b : 8'h00);
    end
  end

  // KEY REGISTERS
  // key_a is the round key written this cycle, key_b the next one in AES-256.
  logic [127:0] key_a;
  logic [127:0] key_b;
  logic         key_gclk;

  // SUBWORD
  logic [31:0] source_word;
  logic [31:0] rotated_word;
  logic [31:0] substituted;
  logic [31:0] temp_word;

  assign source_word  = mode_256 ? key_b[31:0] : key_a[31:0];
  assign rotated_word = rotate ? {source_word[23:0], source_word[31:24]} : source_word;

  for (genvar i = 0; i < 4; i++) begin : g_sbox
    txsec_sbox u_sbox (
      .in_byte  (rotated_word[31 - 8 * i -: 8]),
      .out_byte (substituted[31 - 8 * i -: 8])
    );
  end

  assign temp_word = substituted ^ {(rotate ? rcon : 8'h00), 24'h0};

  // NEXT ROUND KEY
  logic [127:0] expanded;

  assign expanded[127:96] = key_a[127:96] ^ temp_word;
  assign expanded[95:64]  = key_a[95:64] ^ expanded[127:96];
  assign expanded[63:32]  = key_a[63:32] ^ expanded[95:64];
  assign expanded[31:0]   = key_a[31:0] ^ expanded[63:32];

  txsec_clock_gate u_gate_key (
    .clk_i     (clk),
    .en_i      (start | busy),
    .scan_en_i (scan_en),
    .gclk_o    (key_gclk)
  );

  always_ff @(posedge key_gclk) begin
    if (start) begin
      key_a <= key[255:128];
      key_b <= key[127:0];
    end else if (mode_256) begin
      key_a <= key_b;
      key_b <= expanded;
    end else begin
      key_a <= expanded;
      key_b <= key_b;
    end
  end

  assign write_key = key_a;

endmodule
