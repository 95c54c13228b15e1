// Integrated clock gate with its test enable on scan_en.
module txsec_clock_gate (
  input  logic clk_i,
  input  logic en_i,
  input  logic scan_en_i,
  output logic gclk_o
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk_i),
    .ENA  (en_i),
    .SE   (scan_en_i),
    .GCLK (gclk_o)
  );

endmodule
