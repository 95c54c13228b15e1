// 64x64 two-port register file with its write mask tied to whole words.
module txsec_rf_64x64 (
  input  logic        scan_en,
  input  logic        clearing,
  input  logic        wclk,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  // CLOCK GATES
  // The macro's Liberty charges every clock edge, enabled or not, so each
  // clock pin is gated by its port's enable. The macro skips a write and holds
  // its read data while the enable is low, so gating changes nothing. Both
  // gates stay closed while scan_en is high or the secure entry's clear runs,
  // so neither a shift nor the clear clocks the macro, and its contents
  // survive both. The clear's own signal is used rather than scan_shift,
  // whose SE tree is built only by the shift stage.
  logic write_gclk;
  logic read_gclk;
  logic write_enable;
  logic read_enable;

  assign write_enable = we & ~scan_en & ~clearing;
  assign read_enable = re & ~scan_en & ~clearing;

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
  fakeregfile_64x64 u_rf (
    .wclk      (write_gclk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_gclk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
