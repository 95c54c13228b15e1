// Shared scan_clk delay chain with one tap per delayed shift group.
module txsec_delay_line #(
  parameter int STEP_CELLS = 14
) (
  input  logic       scan_clk_i,
  output logic [3:1] tap_o
);

  localparam int CELLS = 3 * STEP_CELLS;

  logic [CELLS:0] node;

  assign node[0] = scan_clk_i;

  // In the chain each SLVT HB4xp67 adds about 33 ps at FF and 55 ps at SS. The step must
  // cover 250 ps, OCV and the spread of the group trees at FF, while group 3 stays within half
  // a shift period of group 0 at SS for the lockup latches. SLVT slows least from FF to SS.
  for (genvar k = 0; k < CELLS; k++) begin : g_cell
    HB4xp67_ASAP7_75t_SL u_delay (
      .A (node[k]),
      .Y (node[k+1])
    );
  end

  assign tap_o[1] = node[STEP_CELLS];
  assign tap_o[2] = node[2*STEP_CELLS];
  assign tap_o[3] = node[3*STEP_CELLS];

endmodule
