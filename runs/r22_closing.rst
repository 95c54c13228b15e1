Run 22: stray registers moved to leaves, third attempt at group 0's spread
==========================================================================

Run 22 is the third attempt at group 0's clock spread at SS, which runs 18 and 20 missed
(97.5 and 92.5 ps against 90). The design files are those of release 1.2 (commit 7ae4ec4,
unchanged). One flow change went in, in the tree stage (commit 1ddab2d): every register
that the tree builder leaves on a net that also drives tree buffers, where no clock gate
drives that net, goes to the nearest ungated leaf net of its group, as the spare flops do
(*TXSEC specification*, Clock network).

The run was built from an empty build folder at 8 threads in the main checkout, with
signoff/pending empty, by ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. It gave::

    SIGNOFF PASS txsec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: every step passed or is listed as pending

Every own step of make signoff passed. The run is not a release: it misses the spread
target by more than run 20, so release 1.2 stays run 20 and release 1.2.1 stays run 21.
``signoff run --release``, the revision and the report targets (handoff, ir-report,
clock-report, scan-en-slew, macro-shift) were started on it and stopped before they
finished, and none of their output is used. The figures that --record wrote into
runs/signoff.csv were put back to run 21's, which is the released revision.

Tree stage
----------

The tree stage found the same four registers as in run 20's tree and moved each one::

    clock: stray register u_aes.current_counter[2]_reg of group 2 moved from clknet_2_2__leaf_clk2_regs to clknet_leaf_22_clk2_regs, driver 12.7 um away
    clock: stray register u_config.aes_idle_seen_reg of group 3 moved from clknet_3_7_0_clk3_regs to clknet_leaf_54_clk3_regs, driver 14.8 um away
    clock: stray register egress_open_reg of group 0 moved from clknet_2_0_0_clk0_regs to clknet_leaf_39_clk0_regs, driver 10.1 um away
    clock: stray register hash_valid_reg of group 0 moved from clknet_2_1_0_clk0_regs to clknet_leaf_1_clk0_regs, driver 44.4 um away
    clock: 4 of 4 stray registers moved to the nearest leaf of their group

On placement parasitics the tree stage's final summary gave group 0 360.8 to 416.1 ps at
SS (55.3 ps), against 338.6 to 416.7 ps (78.1 ps) in run 20's tree stage. Its hold after
repair was -4.0 ps at SS and -12.8 ps at FF, against -11.7 and -17.5 ps in run 20, both
mended by the later stages. The route stage's top-up added the same two clusters as in
run 20 (c59 and c60), with groups of 1,788, 1,787, 1,788 and 1,787 flops.

Group 0's spread
----------------

The ECO stage's spread round saw group 0 from 337.1 to 415.5 ps before its swaps and from
337.1 to 409.5 ps (72.5 ps) after them. The own clock insertion report on the final
database reads::

    group 0           u_clk_mux0.u_mux  ss      1806   311.0   358.0   409.5  u_lockup3_5.u_latch/CLK, u_ks_buffer.entry_data[39]_reg/CLK
    group 1           u_clk_mux1.u_mux  ss      1787   319.5   362.6   392.1  u_ks_buffer.entry_data[694]_reg/CLK, u_ks_buffer.entry_data[829]_reg/CLK
    group 2           u_clk_mux2.u_mux  ss      1788   351.6   370.5   392.7  u_aes.u_unit1.a_state[59]_reg/CLK, spare_c54_flop/CLK
    group 3           u_clk_mux3.u_mux  ss      1787   330.8   354.6   396.7  u_aes.u_key_expand.key_b[48]_reg/CLK, spare_c28_flop/CLK

hash_valid_reg is no longer the earliest register. Two things left group 0 at 98.5 ps:

- The earliest pin is now the lockup latch u_lockup3_5.u_latch at 311.0 ps. The report
  takes the rising edge at every clock pin; the ECO stage's spread round measures a
  lockup latch by its falling edge, its active edge, as the tree stage does, so the round
  never sees this pin at the group's early edge. The two measures disagree on which edge
  of a latch counts (read in the ECO stage's pin_arrival, which takes the active edge, and
  in the report script, which takes the rising edge). In run 20 hash_valid_reg, at
  305.7 ps, was earlier than any latch in the report; the latch's run 20 figure was not
  read.
- The late edge rose from 398.2 ps in run 20 to 409.5 ps, at
  u_ks_buffer.entry_data[39]_reg behind the keystream buffer's read-side gate of entry 7.
  The spread round took its two buffers to their SLVT twins (from 415.5 to 409.5 ps) and
  had no faster cell left.

Three attempts have now missed the target: run 18 (97.5 ps), run 20 (92.5 ps, the best,
release 1.2) and run 22 (98.5 ps). What limits it: the tree builder's placement of the
read-side gated branches of the keystream buffer, late by about 50 ps on group 0's mean,
and the disagreement above between the report and the ECO stage on a lockup latch's edge.
A next attempt would first make the two measures agree, then give those gated branches
their own balance at the tree stage.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run 20
     - Run 22
     - Source
   * - Clock insertion at the registers, mean at SS
     - at most 400 ps
     - 361.6 ps
     - 361.4 ps (TT 272.0, FF 221.6)
     - own clock insertion report
   * - Spread within one group at SS
     - at most 90 ps
     - 68.2 to 92.5 ps
     - 41.1 to 98.5 ps (group 0 98.5 ps, missed)
     - own clock insertion report
   * - Functional power at TT
     - at most 92.5 mW
     - 51.26 mW
     - 51.26 mW
     - sign-off
   * - Standard-cell area
     - at most 7,600 um2
     - 7,518.6 um2
     - 7,518.3 um2
     - sign-off
   * - Func and capture hold at FF
     - at least +5 ps
     - +7.8 ps
     - +7.3 ps
     - sign-off

Run 22's figures not in the table were not read for this record. Picture: r22_final.png
(the routed design).

Measure change
--------------

The own clock insertion report now takes each register at its active edge, as the tree
stage and the ECO stage's spread round do (*TXSEC specification*, Clock network). The
lockup latches are read at their falling edge, where the report used to take the rising
edge at every clock pin. Runs 20 and 22 were measured again on their final databases and
SPEF with the changed script. Groups 1 to 3 and the macro clock pins came out as before.

.. list-table:: Group 0 at SS, ps
   :header-rows: 1

   * - Run
     - Measure
     - Earliest
     - Latest
     - Spread
   * - 20
     - old, rising edge
     - 305.7 (hash_valid_reg)
     - 398.2 (u_ks_buffer.entry_data[39]_reg)
     - 92.5
   * - 20
     - new, active edge
     - 305.7 (hash_valid_reg)
     - 398.2 (u_ks_buffer.entry_data[39]_reg)
     - 92.5
   * - 22
     - old, rising edge
     - 311.0 (u_lockup3_5.u_latch)
     - 409.5 (u_ks_buffer.entry_data[39]_reg)
     - 98.5
   * - 22
     - new, active edge
     - 337.1 (u_egress.keep_last_q[1]_reg)
     - 409.5 (u_ks_buffer.entry_data[39]_reg)
     - 72.4

All 18 lockup latches are in group 0. In run 20 they arrive at 337.9 ps or later at SS by
their rising edge and 364.3 ps or later by their falling edge, so hash_valid_reg stays
earliest. In run 22 u_lockup3_5 moves from 311.0 to 340.1 ps at SS. It stays group 0's
earliest pin at TT (247.0 ps, 60.9 ps of spread against 74.1 before) and at FF (196.2 ps,
54.6 against 60.9). Group 0's mean at SS moves from 358.4 to 358.7 ps in run 20 and from
358.0 to 358.2 ps in run 22.

Run 22's 72.4 ps is under the 90 ps target. Run 22 is not a release, and the target is
met only by a new run recorded under the new measure, so run 20's 92.5 ps stays the best
figure. Each run was measured at 4 threads with its saved build folder as RUN and a
scratch folder of its own as SCRATCH, so that the run's own reports stayed as they were::

    FLOW_DIR=flow/lib BLOCK_DIR=flow/txsec SDC_FILE=constraints/txsec_func.sdc THREADS=4 \
      BUILD_DIR=SCRATCH CHECK_ODB=RUN/6_final.odb CHECK_SPEF=RUN/6_final.spef \
      openroad -no_init -exit scripts/clock_insertion.tcl

On both runs the changed script reports::

    clock_insertion: 18 clock pins measured by their falling edge, first u_lockup1_0.u_latch/CLK
