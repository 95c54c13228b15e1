// Group clock select between clk and the delayed shift clock.
module txsec_clock_mux (
  input  logic clk_i,
  input  logic scan_clk_i,
  input  logic scan_mode_i,
  input  logic scan_en_i,
  output logic clk_o
);

  logic select;
  logic select_n;

  AND2x2_ASAP7_75t_R u_select (
    .A (scan_mode_i),
    .B (scan_en_i),
    .Y (select)
  );

  INVx1_ASAP7_75t_R u_select_n (
    .A (select),
    .Y (select_n)
  );

  // The select changes only while the test controller holds both clocks low.
  AO22x1_ASAP7_75t_R u_mux (
    .A1 (clk_i),
    .A2 (select_n),
    .B1 (scan_clk_i),
    .B2 (select),
    .Y  (clk_o)
  );

endmodule
