// Round-key bank: one 256x128 SRAM holding four entries of each of 64 key slots.
module txsec_rk_bank (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         clearing,
  input  logic         wipe_write,
  input  logic [7:0]   wipe_address,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // CLEAR
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_address;
  logic [127:0] ram_wdata;

  txsec_macro_wipe #(
    .DATA_BITS    (128),
    .ADDRESS_BITS (8)
  ) u_wipe (
    .clearing        (clearing),
    .wipe_write      (wipe_write),
    .wipe_address    (wipe_address),
    .write_i         (we),
    .write_address_i (addr),
    .write_data_i    (wdata),
    .read_i          (ce),
    .read_address_i  (addr),
    .write_o         (ram_we),
    .write_address_o (ram_address),
    .write_data_o    (ram_wdata),
    .read_o          (ram_ce),
    .read_address_o  ()
  );

  // CLOCK GATE
  // The SRAM's Liberty charges every clock edge, so its clock is gated by ce.
  // A cycle with ce low neither writes nor changes rd_out, so gating changes
  // nothing. The gate stays closed while scan_en is high, so a shift never
  // clocks the SRAM and its contents survive a shift between two captures.
  logic gclk;
  logic gate_enable;

  assign gate_enable = ram_ce & ~scan_en;

  txsec_clock_gate u_gate (
    .clk_i     (clk),
    .en_i      (gate_enable),
    .scan_en_i (1'b0),
    .gclk_o    (gclk)
  );

  // SRAM
  fakeram_256x128 u_ram (
    .clk     (gclk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_address),
    .wd_in   (ram_wdata),
    .rd_out  (rdata)
  );

endmodule
