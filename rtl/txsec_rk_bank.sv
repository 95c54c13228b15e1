// Round-key bank: one 256x128 SRAM holding four entries of each of 64 key slots.
module txsec_rk_bank (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // CLOCK GATE
  // The SRAM's Liberty charges every clock edge, so its clock is gated by ce.
  // A cycle with ce low neither writes nor changes rd_out, so gating changes
  // nothing. ce stays on the SRAM too, because scan_en opens the gate in shift.
  logic gclk;

  txsec_clock_gate u_gate (
    .clk_i     (clk),
    .en_i      (ce),
    .scan_en_i (scan_en),
    .gclk_o    (gclk)
  );

  // SRAM
  fakeram_256x128 u_ram (
    .clk     (gclk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
