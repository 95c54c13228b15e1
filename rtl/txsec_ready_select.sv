// Late select of registered next states, one kit AO22 cell a bit.
module txsec_ready_select #(
  parameter int WIDTH = 1
) (
  input  logic             select_i,
  input  logic [WIDTH-1:0] when_set_i,
  input  logic [WIDTH-1:0] when_clear_i,
  output logic [WIDTH-1:0] next_o
);

  logic select_n;

  INVx2_ASAP7_75t_R u_select_n (
    .A (select_i),
    .Y (select_n)
  );

  // Synthesis keeps instantiated cells, so the select stays one gate deep
  // whatever the logic in front of the data inputs becomes.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AO22x1_ASAP7_75t_R u_select (
      .A1 (select_i),
      .A2 (when_set_i[i]),
      .B1 (select_n),
      .B2 (when_clear_i[i]),
      .Y  (next_o[i])
    );
  end

endmodule
