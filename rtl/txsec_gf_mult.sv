// One 128x32 digit step of GF(2^128) multiplication in GCM bit order.
module txsec_gf_mult (
  input  logic [127:0] accumulator,
  input  logic [127:0] operand,
  input  logic [31:0]  digit,
  output logic [127:0] product,       // accumulator + digit * operand
  output logic [127:0] operand_next   // operand * x^32
);

  // A block bit [127 - e] is the coefficient of x^e, so the views below are indexed by degree.
  // The digit holds the coefficients of x^0 (bit 31) to x^31 (bit 0).

  // DEGREE VIEWS
  logic [127:0] operand_term;
  logic [127:0] accumulator_term;
  logic [31:0]  digit_term;

  always_comb begin
    for (int e = 0; e < 128; e++) begin
      operand_term[e] = operand[127 - e];
      accumulator_term[e] = accumulator[127 - e];
    end
    for (int t = 0; t < 32; t++) begin
      digit_term[t] = digit[31 - t];
    end
  end

  // PARTIAL PRODUCTS
  logic [158:0] wide;

  for (genvar e = 0; e < 159; e++) begin : g_wide
    localparam int Low = (e > 127) ? e - 127 : 0;
    localparam int High = (e < 31) ? e : 31;
    logic [High - Low:0] terms;
    for (genvar t = Low; t <= High; t++) begin : g_term
      assign terms[t - Low] = digit_term[t] & operand_term[e - t];
    end
    assign wide[e] = ^terms;
  end

  // REDUCTION
  // x^128 = x^7 + x^2 + x + 1, and the product reaches x^158, so one fold suffices.
  logic [127:0] product_term;

  for (genvar e = 0; e < 128; e++) begin : g_fold
    logic [3:0] overflow;
    if (e <= 30) begin : g_fold0
      assign overflow[0] = wide[128 + e];
    end else begin : g_none0
      assign overflow[0] = 1'b0;
    end
    if (e >= 1 && e <= 31) begin : g_fold1
      assign overflow[1] = wide[127 + e];
    end else begin : g_none1
      assign overflow[1] = 1'b0;
    end
    if (e >= 2 && e <= 32) begin : g_fold2
      assign overflow[2] = wide[126 + e];
    end else begin : g_none2
      assign overflow[2] = 1'b0;
    end
    if (e >= 7 && e <= 37) begin : g_fold7
      assign overflow[3] = wide[121 + e];
    end else begin : g_none7
      assign overflow[3] = 1'b0;
    end
    assign product_term[e] = ^{accumulator_term[e], wide[e], overflow};
  end

  // OPERAND SHIFT
  logic [127:0] shifted_term;

  for (genvar e = 0; e < 128; e++) begin : g_shift
    logic [4:0] terms;
    if (e >= 32) begin : g_move
      assign terms[0] = operand_term[e - 32];
    end else begin : g_stay
      assign terms[0] = 1'b0;
    end
    if (e <= 31) begin : g_fold0
      assign terms[1] = operand_term[96 + e];
    end else begin : g_none0
      assign terms[1] = 1'b0;
    end
    if (e >= 1 && e <= 32) begin : g_fold1
      assign terms[2] = operand_term[95 + e];
    end else begin : g_none1
      assign terms[2] = 1'b0;
    end
    if (e >= 2 && e <= 33) begin : g_fold2
      assign terms[3] = operand_term[94 + e];
    end else begin : g_none2
      assign terms[3] = 1'b0;
    end
    if (e >= 7 && e <= 38) begin : g_fold7
      assign terms[4] = operand_term[89 + e];
    end else begin : g_none7
      assign terms[4] = 1'b0;
    end
    assign shifted_term[e] = ^terms;
  end

  // BLOCK ORDER
  always_comb begin
    for (int e = 0; e < 128; e++) begin
      product[127 - e] = product_term[e];
      operand_next[127 - e] = shifted_term[e];
    end
  end

endmodule
