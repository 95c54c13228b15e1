// Shared scan_clk delay chain with one tap per delayed shift group.
module txsec_delay_line #(
  parameter int STEP_CELLS = 7
) (
  input  logic       scan_clk_i,
  output logic [3:1] tap_o
);

  localparam int CELLS = 3 * STEP_CELLS;

  logic [CELLS:0] node;

  assign node[0] = scan_clk_i;

  // HB4xp67 is about 38 ps at FF and 78 ps at SS per cell, so seven make a step
  // of about 265 ps at FF, which keeps 250 ps between groups after 5% OCV.
  for (genvar k = 0; k < CELLS; k++) begin : g_cell
    HB4xp67_ASAP7_75t_R u_delay (
      .A (node[k]),
      .Y (node[k+1])
    );
  end

  assign tap_o[1] = node[STEP_CELLS];
  assign tap_o[2] = node[2*STEP_CELLS];
  assign tap_o[3] = node[3*STEP_CELLS];

endmodule
