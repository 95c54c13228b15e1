// Lockup latch at the head of a scan chain, open while its clock is low.
module txsec_lockup_latch (
  input  logic clk_i,
  input  logic d_i,
  output logic q_o
);

  DLLx1_ASAP7_75t_R u_latch (
    .CLK (clk_i),
    .D   (d_i),
    .Q   (q_o)
  );

endmodule
