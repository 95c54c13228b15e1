// Secure test entry: the clear at scan_mode's rise, the scan_out enable and the slot lock.
module txsec_secure_entry #(
  parameter int COUNT_BITS = 11
) (
  input  logic       clk,           // group 3, so every path out runs forward
  input  logic       rst_n_sync,
  input  logic       scan_mode,
  input  logic       scan_en,
  output logic       clearing,
  output logic       scan_shift,    // SE of every scan flop and register clock gate
  output logic       out_enable,
  output logic       wipe_write,
  output logic [7:0] wipe_address,
  output logic       port_lock,
  output logic       slot_enable
);

  // CLEAR COUNTER
  // The counter and the done flag stay at zero while scan_mode is low, so the
  // clear never acts in functional mode. They stop while scan_en is high.
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic                  done;
  logic                  done_next;
  logic                  done_n;

  assign count_next = ~scan_mode           ? '0
                    : (scan_en | done)     ? count
                    :                        count + 1'b1;
  assign done_next  = scan_mode & (done | (~scan_en & (&count)));

  for (genvar k = 0; k < COUNT_BITS; k++) begin : g_count
    txsec_secure_flop u_bit (
      .clk_i (clk),
      .d_i   (count_next[k]),
      .q_o   (count[k])
    );
  end

  txsec_secure_flop u_done (
    .clk_i (clk),
    .d_i   (done_next),
    .q_o   (done)
  );

  assign done_n = ~done;

  // CLEAR OUTPUTS
  // While the clear runs, every scan flop shifts on clk, so the chains empty
  // towards scan_out, which stays closed. The macros take writes of zero at a
  // Gray-coded address held for two cycles, then read address 0 until the end.
  logic       write_phase;
  logic [7:0] word_index;

  AND2x2_ASAP7_75t_R u_clearing (
    .A (scan_mode),
    .B (done_n),
    .Y (clearing)
  );

  OR2x2_ASAP7_75t_R u_shift (
    .A (scan_en),
    .B (clearing),
    .Y (scan_shift)
  );

  AND2x2_ASAP7_75t_R u_out (
    .A (scan_mode),
    .B (done),
    .Y (out_enable)
  );

  assign write_phase  = ~|count[COUNT_BITS-1:9];
  assign word_index   = count[8:1];
  assign wipe_write   = clearing & write_phase;
  assign wipe_address = write_phase ? (word_index ^ (word_index >> 1)) : 8'd0;

  // PORT LOCK
  // finished falls when a clear starts and rises when it ends, or on a reset.
  // The ports are closed while the clear runs, since key state shifts
  // through the port registers then, and after test is left with the clear
  // unfinished, until a reset.
  logic finished;
  logic finished_next;

  assign finished_next = clearing ? done_next : (finished | ~rst_n_sync);
  assign port_lock     = clearing | (~finished & ~scan_mode);

  txsec_secure_flop u_finished (
    .clk_i (clk),
    .d_i   (finished_next),
    .q_o   (finished)
  );

  // SLOT LOCK
  // Set by any edge in scan_mode and cleared only by a reset, so a slot valid
  // bit loaded by a shift never reaches a frame.
  logic keys_cleared;
  logic keys_cleared_next;

  assign keys_cleared_next = scan_mode | (keys_cleared & rst_n_sync);
  assign slot_enable       = ~keys_cleared;

  txsec_secure_flop u_keys_cleared (
    .clk_i (clk),
    .d_i   (keys_cleared_next),
    .q_o   (keys_cleared)
  );

endmodule
