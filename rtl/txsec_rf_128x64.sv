// 128x64 two-port register file with its write mask tied to whole words.
module txsec_rf_128x64 (
  input  logic        scan_en,
  input  logic        clearing,
  input  logic        wipe_write,
  input  logic [6:0]  wipe_address,
  input  logic        wclk,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  // CLEAR
  logic        ram_we;
  logic [6:0]  ram_waddr;
  logic [63:0] ram_wdata;
  logic        ram_re;
  logic [6:0]  ram_raddr;

  txsec_macro_wipe #(
    .DATA_BITS    (64),
    .ADDRESS_BITS (7)
  ) u_wipe (
    .clearing        (clearing),
    .wipe_write      (wipe_write),
    .wipe_address    (wipe_address),
    .write_i         (we),
    .write_address_i (waddr),
    .write_data_i    (wdata),
    .read_i          (re),
    .read_address_i  (raddr),
    .write_o         (ram_we),
    .write_address_o (ram_waddr),
    .write_data_o    (ram_wdata),
    .read_o          (ram_re),
    .read_address_o  (ram_raddr)
  );

  // CLOCK GATES
  // The macro's Liberty charges every clock edge, enabled or not, so each
  // clock pin is gated by its port's enable. The macro skips a write and holds
  // its read data while the enable is low, so gating changes nothing. Both
  // gates stay closed while scan_en is high, so a shift never clocks the macro
  // and its contents survive a shift between two captures.
  logic write_gclk;
  logic read_gclk;
  logic write_enable;
  logic read_enable;

  assign write_enable = ram_we & ~scan_en;
  assign read_enable = ram_re & ~scan_en;

  txsec_clock_gate u_gate_write (
    .clk_i     (wclk),
    .en_i      (write_enable),
    .scan_en_i (1'b0),
    .gclk_o    (write_gclk)
  );

  txsec_clock_gate u_gate_read (
    .clk_i     (rclk),
    .en_i      (read_enable),
    .scan_en_i (1'b0),
    .gclk_o    (read_gclk)
  );

  // MACRO
  fakeregfile_128x64 u_rf (
    .wclk      (write_gclk),
    .wen_in    (ram_we),
    .waddr_in  (ram_waddr),
    .wdata_in  (ram_wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_gclk),
    .ren_in    (ram_re),
    .raddr_in  (ram_raddr),
    .rdata_out (rdata)
  );

endmodule
