// scan_out gate, open only in scan_mode once the clear has finished.
module txsec_scan_out_gate (
  input  logic tail_i,
  input  logic enable_i,
  output logic out_o
);

  AND2x2_ASAP7_75t_R u_and (
    .A (tail_i),
    .B (enable_i),
    .Y (out_o)
  );

endmodule
