Run 26: closing run of release 1.3
==================================

Run 26 is the second closing run of release 1.3 (secure test entry, *TXSEC specification*,
Secure test entry), after run 25 failed sign-off on one router violation. It was started
from an empty build folder at 8 threads with signoff/pending empty, in a checkout of commit
7cf5242, with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. The design files are those
of run 25 (commit 7d07099); two flow changes answer run 25's misses:

1. The tree stage puts repeaters on the builder's nets whose loads lie more than 90 um
   from their driver (the trunks' BUFx12 every 60 um on the line to the middle of such
   loads). It found the same two nets as in run 25, clknet_3_6__leaf_clk3_regs (two leaf
   buffers 93.9 um away, at their middle) and clknet_leaf_3_clk2 (a clock gate 100.2 um
   away), and put one repeater on each.
2. The route stage mends router leftovers in its own session: up to three rounds rip up
   the nets that the router's report names and the signal nets of the cells within 3, 6
   and 10 um of each violation, and route them again (*TXSEC specification*, Sign-off).
   Both of run 26's routes ended with no violation in the router's own rounds, so the
   mend did not run, and it is still untried on this design.

Three faults showed on the way, and each was mended in the flow; the stages from the
changed one on were run again in the same folder, since every stage reruns on the content
of its inputs. Every pass ran with 8 threads and signoff/pending empty.

3. First pass. Sign-off failed its electrical check on 32 pins at SS (24 at TT, 26 at FF)
   of one net, net5910: a BUFx5 from placement repair driving 80 loads over 17 by 22 um,
   up to 376.7 ps against the library's 320 ps. The route stage's slew repair had left it
   within its margin, and its timing and hold repairs came after: on the global routes of
   the repaired design the net read 315 to 376 ps at SS. In run 25 the same net was split
   by a BUFx24 from the slew repair. The route stage now runs the slew repair once more
   after its timing and hold repairs (commit 61199f6). Every other check of the command
   passed on the first pass (28 passed; routing with no router violation), every own step
   of ``make signoff`` passed, and the clock report read 115.2 ps of clock-network slew at
   SS at worst (run 25: 157.1 ps).
4. Second pass, from the route stage. ``make signoff`` passed with every own step and
   ``SIGNOFF PASS txsec: 29 passed``, but ``make clock-report`` then read the worst
   flip-flop setup at SS at +4.7 ps (st_merge_slot[0]_reg, from u_merge.drop_reg),
   under the block's +5 ps target; the first pass had +12.4 ps there. The ECO stage's
   rounds after its setup round keep setup at a floor of the lower of 7 ps and the
   design's worst setup slack, and the lockup latches read 0 while they borrow, so the
   floor was 0: the spread round kept SLVT twins of clkbuf_leaf_34_clk0_regs and of
   clkbuf_2_0_0_clk0_regs above st_merge_valid_reg, and with the floor at 0 no swap
   was held back for a flip-flop's setup (which swap cost the endpoint its slack was not
   measured one by one). The floor now leaves out the lockup latches (commit a41ee51); on the third pass
   the round kept the leaf buffer's twin but not clkbuf_2_0_0_clk0_regs', and
   st_merge_slot[0]_reg is no longer among the three worst endpoints (+11.0 ps and up). The second pass's release run
   was stopped by the end of the session before its verdict, and none of its output is
   used here.
5. Third pass, from the ECO stage. Every own step passed, but the sign-off command's
   faults check did not finish: the build folder had grown past 3 GB with the second
   pass's hand-off views, IR folders and release reports, so the command's copies of the
   project held only the built files that a fault needs, and make, asked for the secure
   entry test on the final netlist, began the flow again from scan insertion in the
   clean copy. The run was stopped after 90 minutes. The faults' commands now tell make
   not to remake the netlist and the chain description (``make -o``, commit ea64bc2).
   No stage changed, so the fourth pass is ``make signoff`` again on the same databases:
   the sign-off command and every own step.

Verdicts
--------

On run 26's final databases (design files of commit 7d07099, flow files of commit
ea64bc2):

::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record
    SIGNOFF PASS txsec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    signoff: every step passed or is listed as pending

    signoff run signoff/txsec.toml --release -j 6 --out build/signoff_release
    SIGNOFF PASS txsec: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own steps of ``make signoff``, each passing: floorplan, scan (chains, exempt flops by
name, scan_out gates, flush length), chains, scan-sim, xcheck, macro-shift (no macro
clock toggle in shift; a bank and an egress word read back across a shift of 296 cycles),
secure (all six parts of the secure entry test on the final netlist, two key sets each),
layout, stagger, clear, insertion (with check macro_lead), pictures, ir-shift, sources and
spares (17 of 17). The faults check passed 5 of 5: each planted fault fails the secure
entry test. runs/signoff.csv holds this run's figures.

After it, in this order in the same folder: ``make handoff-scan`` and ``make
check-handoff-scan`` (handoff/txsec_scan_chains.txt is the final database's, unchanged),
``make spare-report``, ``make clock-report``, ``make scan-en-slew``, ``make handoff``
(every view written and read back) and ``make ir-report`` (PASS, 8 rails).

Figures
-------

Sign-off's figures and the own reports on run 26's final database, beside release 1.2.1
(run 21, on run 20's placement) and run 25.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2.1 (run 21)
     - Run 25
     - Run 26 (release 1.3)
   * - standard-cell area, utilisation
     - 7,518.6 um2, 45.8%
     - 7,592.8 um2, 46.0%
     - 7,588.8 um2, 46.0%
   * - placed cells
     - 53,900
     - 54,432
     - 54,397
   * - functional power at TT
     - 51.26 mW
     - 51.03 mW
     - 50.99 mW
   * - func and capture hold at SS, TT, FF
     - +16.4, +12.2, +7.8 ps
     - +26.2, +18.0, +9.7 ps
     - +25.8, +18.5, +11.8 ps
   * - shift hold at SS and FF; shift setup at SS
     - +22.6, +7.8 ps; +175.4 ps
     - +26.2, +9.8 ps; +170.3 ps
     - +25.8, +12.1 ps; +170.1 ps
   * - port registers' offset from the mean (sign-off port skew)
     - 29.1 ps
     - 36.3 ps
     - 37.4 ps
   * - clock insertion mean at SS / TT / FF (own report, latch active edge)
     - 361.6 / 272.2 / 221.8 ps
     - 344.2 / 259.2 / 211.1 ps
     - 343.6 / 258.7 / 210.7 ps
   * - spread within a group at SS, groups 0 to 3
     - 92.5, 84.1, 68.2, 77.8 ps
     - 73.8, 49.2, 56.3, 50.7 ps
     - 76.5, 51.4, 58.9, 59.2 ps
   * - macros' lead at FF over their group's register mean
     - not measured
     - 32.0 to 46.6 ps (bound 25 to 55)
     - 32.3 to 46.2 ps
   * - clock-network slew at SS (clock-pin slew at TT)
     - 129.2 ps (53.0 ps)
     - 157.1 ps, 1 of 10,005 pins over 150 ps (37.8 ps)
     - 118.5 ps at clkbuf_leaf_19_clk0_regs/A, 0 of 10,009 pins over 150 ps (38.6 ps)
   * - data-net slew at SS; worst flip-flop or macro setup at SS
     - 269.7 ps; +11.7 ps
     - 260.9 ps; +13.0 ps
     - 273.6 ps; +8.0 ps (u_egress.read_second[0]_reg from m_axis_tready)
   * - smallest stagger with OCV
     - 306.8 ps (FF)
     - 319.8 ps (FF, groups 1 and 2)
     - 318.5 ps (FF, groups 1 and 2)
   * - scan_en tree's worst pin slew at SS (``make scan-en-slew``)
     - 284.1 ps, 180 nets and 7,530 pins
     - 235.9 ps, 387 nets and 7,946 pins
     - 230.4 ps, 391 nets and 7,954 pins
   * - scan_en settle margin at SS
     - 2,167.6 ps
     - 1,770.2 ps
     - 1,600.5 ps (the clear's counter and OR in the search)
   * - the clear's paths at SS: macro address setup (two cycles), counter setup, hold
     - none
     - +99.9, +431.8, +94.6 ps (FF hold +41.3 ps)
     - +113.8, +438.6, +93.9 ps (FF hold +41.1 ps)
   * - hold-buffer area; SLVT share
     - 5.86%; 16.9%
     - 5.78%; 17.3%
     - 5.75%; 17.2%
   * - spares: farthest cell from a free spare of any kind; area share
     - 21.9 um; 1.45%
     - 21.49 um; 1.43%
     - 21.49 um; 1.43%
   * - static IR drop, functional workload at 1 times (sign-off)
     - 1.13%
     - 1.10%
     - 1.05%
   * - shift workload IR at 1 times (own check), VDD / VSS
     - 0.55%, 0.48%
     - 0.56%, 0.49%
     - 0.56%, 0.49%
   * - IR at 1.25 times (``make ir-report``), VDD / VSS: functional; shift
     - 1.39%, 1.24% (run 16); 0.55%, 0.48%
     - 1.30%, 1.34% at 63.3 mW; 0.56%, 0.49% at 40.7 mW
     - 1.31%, 1.19% at 63.3 mW; 0.56%, 0.49% at 40.7 mW
   * - IR of the clear at 1.25 times: all 2,048 cycles; its 512 write cycles
     - no clear
     - 2.14%, 1.99% at 155.6 mW; 2.94%, 2.28% at 171.8 mW
     - 2.14%, 1.64% at 155.5 mW; 2.94%, 2.28% at 171.7 mW (ingress FIFO's even macro)
   * - the clear's power at TT at 1 times, scan shift simulation's activity: all 2,048
       cycles (cells, 11 macros at their estimated figures); its 512 write cycles
     - no clear
     - 124.5 mW (68.3, 56.2); 137.4 mW
     - 124.4 mW (68.2, 56.2); 137.4 mW
   * - routing, wire length
     - 0 router violations
     - 1 router violation
     - 0 router violations, 393,138 um
   * - bench rate, tag latency
     - 20.57 Gbit/s, 17 cycles
     - 20.57 Gbit/s, 17 cycles
     - 20.57 Gbit/s, 17 cycles

Every own target of release 1.3 is met on run 26, group 0's spread among them (76.5 ps
against 90 ps, under the clock insertion report's latch active edge); before the ECO
stage's spread round group 0 spread 91.3 ps. The scan chains are 24 of 293 to 296 flops
(1.0% apart), and the four groups hold 1,791 of 7,164 flops each with the 61 spare and
16 exempt flops counted.

The pictures are runs/r26_final.png (the routed design) and runs/r26_spares.png.
