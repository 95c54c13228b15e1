// Reset synchroniser, per-group reset registers and port gating.
module txsec_reset_ctrl (
  input  logic clk0,
  input  logic clk1,
  input  logic clk2,
  input  logic clk3,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst0,
  output logic rst1,
  output logic rst2,
  output logic rst3,
  output logic ingress_open,  // group 3, gates s_axis_tready
  output logic egress_open,   // group 0, gates m_axis_tvalid
  output logic rst_n_sync     // group 3, for the secure entry's slot lock
);

  logic rst_n_meta;
  logic reset_q0;
  logic reset_q1;
  logic reset_q2;
  logic reset_q3;
  logic ingress_open_q;
  logic egress_open_q;

  // SYNCHRONISER
  // Both flops sit on the group 3 clock, the latest shift edge, so every path
  // from them to the group registers runs forward.
  txsec_sync_cell u_sync1 (
    .clk_i (clk3),
    .d_i   (rst_n),
    .q_o   (rst_n_meta)
  );

  txsec_sync_cell u_sync2 (
    .clk_i (clk3),
    .d_i   (rst_n_meta),
    .q_o   (rst_n_sync)
  );

  // GROUP RESETS
  always_ff @(posedge clk0) reset_q0 <= ~rst_n_sync;
  always_ff @(posedge clk1) reset_q1 <= ~rst_n_sync;
  always_ff @(posedge clk2) reset_q2 <= ~rst_n_sync;
  always_ff @(posedge clk3) reset_q3 <= ~rst_n_sync;

  // Scan capture must never reset the units, whatever the chains loaded.
  assign rst0 = reset_q0 & ~scan_mode;
  assign rst1 = reset_q1 & ~scan_mode;
  assign rst2 = reset_q2 & ~scan_mode;
  assign rst3 = reset_q3 & ~scan_mode;

  // PORT GATING
  // A port closes in the cycle its units enter reset and opens one cycle after
  // they leave it. Every group register takes the same edge, so each port
  // looks only at the register of its own group.
  always_ff @(posedge clk3) begin
    ingress_open_q <= rst_n_sync & ~reset_q3;
  end

  always_ff @(posedge clk0) begin
    egress_open_q <= rst_n_sync & ~reset_q0;
  end

  assign ingress_open = ingress_open_q;
  assign egress_open  = egress_open_q;

endmodule
