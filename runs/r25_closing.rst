Run 25: closing run of release 1.3
==================================

Run 25 is the closing run of release 1.3 (secure test entry, *TXSEC specification*, Secure
test entry). It was started from an empty build folder at 8 threads with signoff/pending
empty, in a checkout of commit 9e310cd, with ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``. Three faults stopped or failed it on the way, and each was mended
in the flow and the stages from the changed one on were run again in the same folder,
since every stage reruns on the content of its inputs:

1. The tree stage stopped on round-key bank 3's clock pin, 18.4 ps after its target at FF
   (first seen in a partial build of the same files). The placer had left bank 3's clock
   gate 38.6 um from its macro, next to bank 0's, and the ingress FIFO's even read gate
   34.4 um from its macro, so the gate's output wire ran the whole way to the buffer
   beside the macro. The placement stage now puts each macro clock gate beside its pin
   after global placement and stops on one left more than 10 um away (commit 7d07099);
   the tree stage then placed every macro pin within 12.5 ps of its target.
2. Sign-off failed its routing check on one M2 spacing violation between net4433 (a
   BUFx2 from placement repair, 2.5 um left of bank 3, driving an XNOR 80 um to the right)
   and bank 3's edge at (84.99, 85.51) um, which the router had kept through its last
   twelve rounds and which the route stage reported without stopping.
3. The placement pictures step failed on the secure entry unit and the scan_out gates,
   which had no colour; they are drawn as test logic now (commit 1273ce2), and
   the step passes on run 25's database.

Verdict of the sign-off command on run 25's final database, design files of commit
7d07099 (which changed only the placement stage after 9e310cd):

::

    SIGNOFF FAIL txsec (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, record

Every other check of the command passed: electrical (19 of 19; run 23's 119 slew pins on
constant nets are gone with the tie cells and the shift stage's buffering of the clear's
nets), drc (0 violations), lvs, timing in every mode and corner, gatesim, power, ir,
clocks, bench, coverage, mutants, and faults (5 of 5: each planted fault fails the secure
entry test). Of the own steps in ``make signoff``, every one passed except the placement
pictures (item 3): floorplan, scan (15 items), chains, scan-sim, xcheck, macro-shift,
secure (all six parts on the final netlist), layout, stagger, clear, insertion (with
check macro_lead), ir-shift, sources and spares. The figures were not kept in
runs/signoff.csv, which still holds release 1.2.1's.

What was tried on the routing violation, and failed: the nets that the route report names
were ripped up and routed again on the ECO stage's database in a new session, once with an
incremental global route and once with the guides kept in the database. Both times the
router found 637 or 638 violations over the whole die in its first round, where the route
stage had ended with one, and neither had converged after 40 minutes, so the finish stage
keeps no such step (commit 2c98ff3). The mend belongs in the route stage's own session,
after its detailed route, or in a keep-out that stops placement repair from putting a
buffer within a few um of a macro's long edge; neither was run.

No release verdict, hand-off views or run record in runs/signoff.csv were made, since the
sign-off did not pass. ``make clock-report``, ``make spare-report``, ``make scan-en-slew``
and ``make ir-report`` ran on run 25's final database.

Figures
-------

Sign-off's figures and the own reports on run 25's final database, beside release 1.2.1
(run 21, on run 20's placement).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2.1 (run 21)
     - Run 25
   * - standard-cell area, utilisation
     - 7,518.6 um2, 45.8%
     - 7,592.8 um2, 46.0%
   * - placed cells
     - 53,900
     - 54,432
   * - functional power at TT
     - 51.26 mW
     - 51.03 mW
   * - func and capture hold at SS, TT, FF
     - +16.4, +12.2, +7.8 ps
     - +26.2, +18.0, +9.7 ps
   * - shift hold at SS and FF; shift setup at SS
     - +22.6, +7.8 ps; +175.4 ps
     - +26.2, +9.8 ps; +170.3 ps
   * - port registers' offset from the mean (sign-off port skew)
     - 29.1 ps
     - 36.3 ps
   * - clock insertion mean at SS / TT / FF (own report, latch active edge)
     - 361.6 / 272.2 / 221.8 ps
     - 344.2 / 259.2 / 211.1 ps
   * - spread within a group at SS, groups 0 to 3
     - 92.5, 84.1, 68.2, 77.8 ps
     - 73.8, 49.2, 56.3, 50.7 ps
   * - macros' lead at FF over their group's register mean
     - not measured
     - 32.0 to 46.6 ps (bound 25 to 55)
   * - clock-network slew at SS (clock-pin slew at TT)
     - 129.2 ps (53.0 ps)
     - 157.1 ps at clkbuf_leaf_65_clk3_regs/A, 1 of 10,005 pins over 150 ps (37.8 ps)
   * - data-net slew at SS; worst flip-flop or macro setup at SS
     - 269.7 ps; +11.7 ps
     - 260.9 ps; +13.0 ps
   * - smallest stagger with OCV
     - 306.8 ps (FF)
     - 319.8 ps (FF, groups 1 and 2)
   * - scan_en tree's worst pin slew at SS (``make scan-en-slew``)
     - 284.1 ps, 180 nets and 7,530 pins
     - 235.9 ps, 387 nets and 7,946 pins
   * - scan_en settle margin at SS
     - 2,167.6 ps
     - 1,770.2 ps (the clear's counter and OR in the search)
   * - the clear's paths at SS: macro address setup (two cycles), counter setup, hold
     - none
     - +99.9, +431.8, +94.6 ps (FF hold +41.3 ps)
   * - hold-buffer area; SLVT share
     - 5.86%; 16.9%
     - 5.78%; 17.3%
   * - spares: farthest cell from a free spare of any kind; area share
     - 21.9 um; 1.45%
     - 21.49 um; 1.43%
   * - static IR drop, functional workload at 1 times (sign-off)
     - 1.13%
     - 1.10%
   * - shift workload IR at 1 times (own check), VDD / VSS
     - 0.55%, 0.48%
     - 0.56%, 0.49%
   * - IR at 1.25 times (``make ir-report``), VDD / VSS: functional; shift
     - 1.39%, 1.24% (run 16); 0.55%, 0.48%
     - 1.30%, 1.34% at 63.3 mW; 0.56%, 0.49% at 40.7 mW
   * - IR of the clear at 1.25 times: all 2,048 cycles; its 512 write cycles
     - no clear
     - 2.14%, 1.99% at 155.6 mW; 2.94%, 2.28% at 171.8 mW (ingress FIFO's even macro)
   * - bench rate, tag latency
     - 20.57 Gbit/s, 17 cycles
     - 20.57 Gbit/s, 17 cycles

Two own targets are missed on run 25 besides the routing violation: the clock-network slew
at SS, where a tree builder net of group 3 runs from its BUFx12 at x = 39 um to two leaf
buffers at x = 125 and 128 um (157.1 ps at the far one), and the port offset is within its
limit (36.3 against 40.0 ps) but 7 ps worse than release 1.2.1's. Group 0's spread, missed
in releases 1.2 and 1.2.1, is 73.8 ps under the current measure; it counts only once a
run that signs off gives it.

The pictures are runs/r25_final.png (the routed design) and runs/r25_spares.png.
