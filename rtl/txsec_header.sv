// MAC header fields of the MPDU being received, taken from its first two words.
module txsec_header (
  input  logic        clk,
  input  logic        rst,
  input  logic        word_valid,           // MPDU word written to the FIFO
  input  logic        word_zero,
  input  logic        word_one,
  input  logic [63:0] word_data,
  input  logic [13:0] length,
  output logic        header_ok,
  output logic [5:0]  header_length,
  output logic [4:0]  aad_length,
  output logic [9:0]  blocks,
  output logic [47:0] a2
);

  // FRAME CONTROL
  logic [1:0] frame_type;
  logic       qos;
  logic       four_address;
  logic       order;
  logic [5:0] length_decoded;
  logic [4:0] aad_decoded;

  assign frame_type   = word_data[3:2];
  assign qos          = word_data[7];
  assign four_address = word_data[8] & word_data[9];
  assign order        = word_data[15];

  always_comb begin
    length_decoded = 6'd24;
    aad_decoded    = 5'd22;
    if (frame_type == 2'd2) begin
      length_decoded = 6'd24 + (four_address ? 6'd6 : 6'd0) + (qos ? 6'd2 : 6'd0) + ((qos & order) ? 6'd4 : 6'd0);
      aad_decoded    = 5'd22 + (four_address ? 5'd6 : 5'd0) + (qos ? 5'd2 : 5'd0);
    end else if (order) begin
      length_decoded = 6'd28;
    end
  end

  logic type_bad;

  always_ff @(posedge clk) begin
    if (rst) begin
      type_bad      <= 1'b1;
      header_length <= 6'd24;
      aad_length    <= 5'd22;
    end else if (word_valid & word_zero) begin
      type_bad      <= frame_type[0];
      header_length <= length_decoded;
      aad_length    <= aad_decoded;
    end
  end

  // Every header length is at least 24, so a short MPDU fails here even when
  // its word 0 has not been captured yet.
  assign header_ok = ~type_bad & (length >= {8'd0, header_length});

  // PAYLOAD BLOCKS
  logic [13:0] payload_rounded;

  assign payload_rounded = length - {8'd0, header_length} + 14'd15;

  always_ff @(posedge clk) begin
    blocks <= payload_rounded[13:4];
  end

  // A2
  always_ff @(posedge clk) begin
    if (word_valid & word_one) begin
      a2 <= {word_data[23:16], word_data[31:24], word_data[39:32], word_data[47:40], word_data[55:48], word_data[63:56]};
    end
  end

endmodule
