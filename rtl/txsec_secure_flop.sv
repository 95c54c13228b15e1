// Security-control register on a plain flop, outside the scan chains.
module txsec_secure_flop (
  input  logic clk_i,
  input  logic d_i,
  output logic q_o
);

  logic d_n;

  // The kit flop has only an inverted output, so the inverse is stored.
  assign d_n = ~d_i;

  DFFHQNx1_ASAP7_75t_R u_flop (
    .CLK (clk_i),
    .D   (d_n),
    .QN  (q_o)
  );

endmodule
