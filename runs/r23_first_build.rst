Run 23: first build of secure test entry
========================================

Run 23 is the first build of release 1.3's RTL through to sign-off: the secure entry unit
(*TXSEC specification*, Secure test entry), the scan_out gates placed by the stitch stage,
the macro clock gates of release 1.2.1 in the RTL, and the retuned group balance (292, 38
and 66). It was built from an empty build folder at 8 threads from the design files of
commit c783500, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was then run on it
in a checkout of that commit. It is not a release.

::

    SIGNOFF FAIL txsec (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Two faults of the design showed on it, and both are mended on main for the next run.

- The secure entry test saw m_axis_tdata differ between the two key sets while the clear
  ran: the key state shifts through the egress output registers on its way to the tails,
  and the port lock opened the streams in scan_mode. The lock now also holds while the
  clear runs (commit cbfffaa). The test passes on the stitched netlist with the fix and
  fails in parts 2 to 6 without it.
- Sign-off's electrical check found 119 pins over the 320 ps slew limit at SS, on nets that
  every stage holds constant and so never repairs: the single tie-low net of synthesis,
  which now reaches the 18 macro gates' SE pins across the die (1.90 ns at
  u_pn.u_store.u_gate_write.u_icg/SE), the scan_out enable to the 24 gates (1.04 ns) and
  the clear's net to the macro overrides (0.66 ns). The floorplan stage now gives each
  tied pin its own tie cell, and the flow's shift constraints leave the done flag free, so
  that the shift stage buffers the clear's nets.

Two own steps failed for reasons of the checks, not the design: the routed floorplan
check traced no chain, since it stopped at the scan_out gates (mended in the check, which
then passed on run 23's database with 24 chains of 293 to 296 flops), and the committed
chain description is still release 1.2.1's.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 20 (release 1.2)
     - Run 23
   * - standard-cell area, utilisation
     - 7,518.6 um2, 45.8%
     - 7,541.3 um2, 45.9%
   * - placed cells
     - 53,900
     - 53,961
   * - functional power at TT
     - 51.25 mW
     - 50.97 mW
   * - func and capture hold at FF, shift hold at SS and FF
     - +7.8; +22.6, +7.8 ps
     - +7.3; +18.1, +7.8 ps
   * - shift setup at SS
     - +175.3 ps
     - +173.2 ps
   * - clock insertion mean at SS (own report, latch active edge)
     - 361.7 ps
     - 349.4 ps
   * - spread within a group at SS, groups 0 to 3
     - 92.5, 84.1, 68.2, 77.8 ps
     - 57.9, 85.9, 67.8, 54.5 ps
   * - smallest stagger (FF)
     - 306.8 ps
     - 302.4 ps
   * - scan_en settle margin at SS
     - 2,167.4 ps
     - 2,050.8 ps
   * - the clear's macro setup at SS (two cycles), counter hold at FF
     - none
     - +124.7 ps, +37.7 ps
   * - static IR drop, functional workload
     - 1.13%
     - 1.12%

The scan shift simulation passed on the final netlist with the new protocol (scan_out 0
at all 24 ports through both clears, then each port showing its flushed chain, and 14,993
bits through the chains), as did the macro shift test, the four-state reset check, the
stagger, layout, clear timing, clock insertion and scan checks. Group 0's spread, missed
in releases 1.2 and 1.2.1, is 57.9 ps here; it counts for release 1.3 only when the
closing run gives it.

Not run on run 23: the release verdict, the secure entry test on the final netlist and
its planted faults, the hand-off views, the IR and clock reports, and the clear's own
power and IR.
