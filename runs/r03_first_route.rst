Run 3: first clock tree, routing and GDS
========================================

A placed database from before run 1 (the RTL of the working tree between commits 0060f02 and d5f7555, before the path changes of run 2, and before scan stitching, so the scan inputs
of the flops were still open) was taken through the clock tree, routing and
finish stages, to find the work of closure. Three corners (SS, FF, TT) were
loaded for repair, and the final timing reads one SPEF extracted from the
routed design. 8 threads throughout.

.. image:: r03_route.png

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS / TNS (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - tree built, before repair
     - -249.6 / -152,384
     - -157.5
     - +43.0
     - -83.1
   * - tree repaired (892 hold buffers)
     - -18.2 / -1,250
     - -156.9
     - +42.6
     - -82.7
   * - global route
     - -67.3 / -12,998
     - -135.2
     - +31.6
     - -74.2
   * - global route, repaired
     - -30.1 / -169
     - -135.2
     - +31.6
     - -74.2
   * - final, extracted
     - -42.5 / -1,421
     - -77.7
     - +18.0
     - -49.4

Global route had no overflow on any layer (M2 29%, M3 25%, M4 18%, M5 8%,
M6 18%, M7 0.4%). Detailed routing ran 44 minutes at 21.6 GB and converged
(violations by iteration 7,737, 954, 506, 5, 0). No signal wire lies on M8
or M9. Mean register clock arrival is 601 ps at SS and 331 ps at FF, with
the four group means at TT within 9 ps of each other after 11 balancing
buffers::

   all                ss  registers  6567  mean  600.7  min  542.1  max  683.0 ps
   all                ff  registers  6567  mean  331.0  min  296.1  max  378.9 ps

The macros hang on their own buffers, 35 to 49 ps early at FF, except the
ingress FIFO's read clocks (18 ps early and 11 ps late), which lie far from
group 0's tree::

   u_in_fifo.u_ram_odd.u_rf/rclk   u_in_fifo_u_ram_odd_u_rf_clock011031   delaynet_25_clk   612.4ps  343.2ps  438.9ps

Worst setup, at SS, is m_axis_tready into the enable of the output stage's
clock gate (-42.5 ps): the port delay counts from the mean register arrival
(605 ps), and a gate's enable must settle before the gate's own, earlier,
clock. The fix is in the RTL: the output stage's registers should take the
pop as a data enable, not through a clock gate.

Worst hold, at FF, is scan_in into the lockup latches (-49.4 ps). The latches
sit on group 0's clock near the south edge, and the constraint budgets the
scan inputs against the mean arrival. This needs the scan ports' budget and
the latch clocking looked at together, not more hold buffers.

Open from this run, with their causes:

- scan_en drives 6,599 pins with no buffer tree (48 ns slew at the SE pins),
  because no stage repairs it in a mode where it is free;
- 319 of 9,280 clock-tree pins are over 60 ps of slew at TT, worst 229 ps at
  the root buffer behind each AO22x1 group mux, which drives a long wire;
- the run started from the unstitched database; the stitched one is the
  flow's input from now on.

Not run: the sign-off command on this layout, DRC and LVS, IR drop, the
hold-buffer area and the SLVT count after the 4,679 threshold swaps of repair.
