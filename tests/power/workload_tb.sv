// Runs the block's bench with the activity of its flat netlist written to a SAIF file.
`timescale 1ns/1ps

module workload_tb;
  txsec_tb bench ();

  initial begin
    string path;
    if ($value$plusargs("saif=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, bench.dut);
    end
  end
endmodule
