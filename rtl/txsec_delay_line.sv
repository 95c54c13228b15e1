// Shared scan_clk delay chain with one tap per delayed shift group.
module txsec_delay_line #(
  parameter int STEP_CELLS = 14,
  // Cells added to the third step alone. The trees of groups 2 and 3 are the
  // deepest, and on run 11 that step gave 247.7 ps of stagger at FF, while the
  // first two steps gave 390 and 286 ps. Group 3 is the last group, so the
  // extra delay moves no other group.
  parameter int LAST_STEP_EXTRA = 1
) (
  input  logic       scan_clk_i,
  output logic [3:1] tap_o
);

  localparam int CELLS = 3 * STEP_CELLS + LAST_STEP_EXTRA;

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
  assign tap_o[3] = node[CELLS];

endmodule
