Run 12: the third delay step, wide leaves, gated port registers and the kept clock network
==========================================================================================

Run 12 built the RTL of commit 16c70f4 (run 11's RTL with a 15th delay cell in
the third step of the scan_clk delay line, for run 11's stagger miss at FF)
from an empty build folder through to GDS, with the flow of commit 93246e2.
Against run 11 the flow splits clock leaf nets whose registers span more than
50 um, hangs again every port register beyond 85% of the window, hangs the
clock gate above a late gated port register, keeps the clock network's cells
through every repair after the tree, and ends with a timing ECO by threshold
swaps on the extracted routed design. ``make signoff SIGNOFF_FLAGS=--record``
then ran the sign-off command and every own check on it.

The run's tree stage ran three times:

- On commit 16c70f4 it reported u_egress.buffer_beat[119], the head of a
  group 0 chain behind the output buffer's clock gate, 50.2 ps after the mean
  at SS, which the stage could not move. It was stopped, and the stage learnt
  to hang the gate itself (commit 416cd58); a trial on the hung database of
  that stage brought the register to +0.7 ps.
- On commit 416cd58 the tree came out with four port registers outside the
  window, up to 74.5 ps early at SS (u_ghash.h_square[90]). The cause was the
  setup repair: repair_timing had swapped the root buffers and balance buffers
  of group 1 from LVT to SLVT, so that the group arrived 26 ps early at TT after
  it had been balanced. The same kind of swap in run 11's repairs fits the
  drift of its port registers between the tree stage and sign-off. The stage
  was stopped in the shift stage, and every repair after the tree now keeps
  the clock network's cells (commit 93246e2). Its route stage, started before
  the stop, kept running beside the next attempt and wrote into the same log
  until it was found and killed in detailed routing; the route stage's log
  therefore holds some lines of both.
- On commit 93246e2 the run went from the grid stage to GDS.

A fourth tree stage (on commit 16303df, the same stitched design) kept the
cells behind m_axis_tready through setup repair, to keep the fanout tree that
placement builds; its repair stopped at -87.0 ps at SS on
u_egress.buffer_count[0], worse than the repair's own chain, and the change
was reverted.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS / TNS
     - SS hold
     - FF hold
     - Notes
   * - Clock tree, after repair
     - -40.7 ps / -1.98 ns
     - -52.6 ps
     - -30.5 ps
     - 21 wide leaf nets split (65 buffers); 280 port registers, none outside the window; 1,498 clock network cells kept
   * - Global route, after repair
     - -49.9 ps / -3.54 ns
     - +11.8 ps
     - +8.0 ps
     - the m_axis_tready paths are the worst: the tree stage's repair rebuilt their fanout as a chain of six buffers
   * - Detailed route, ECO and finish (own extraction)
     - -52.9 ps / -2.73 ns
     - +13.9 ps
     - +2.8 ps
     - 0 router violations, 105 MB of GDS; the ECO swapped 118 cells to a faster threshold (TNS from -3.63 to -2.73 ns), found no hold endpoint under its margin, and left the worst path, whose cells were all SLVT already

The repair on global routes reached -49.9 ps on the m_axis_tready paths and
hold was met at every corner from there on: the hold misses of run 11 behind
m_axis_tready (-10.9 ps at FF) are gone with the clock network kept, since
the egress registers' clocks now stay where the tree stage put them.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func and capture, SS
     - -53.4 ps, m_axis_tready to m_axis_tdata[43]
     - +13.9 ps, u_merge.mask[119] to u_merge.in_word[8]/SI
   * - func and capture, TT
     - 0 ps, scan_in[6] to u_lockup1_0 (a latch that borrows)
     - +8.9 ps, u_merge.mask[119] to u_merge.in_word[8]/SI
   * - func and capture, FF
     - 0 ps, scan_in[6] to u_lockup1_0 (a latch that borrows)
     - +2.8 ps, hash_data[9] to u_ghash.data_q[9]
   * - shift, SS
     - +163.8 ps, scan_in[22] to u_lockup3_4
     - -46.5 ps, u_lockup3_0 to u_pn.bypass_word[17]/SI
   * - shift, TT
     - +235.0 ps, scan_in[22] to u_lockup3_4
     - +8.9 ps, u_merge.mask[119] to u_merge.in_word[8]/SI
   * - shift, FF
     - +271.7 ps, scan_in[22] to u_lockup3_4
     - +5.0 ps, u_merge.mask[119] to u_merge.in_word[8]/SI

The worst setup path at SS in func and capture is m_axis_tready to
m_axis_tdata[43] (-53.4 ps in sign-off): the input buffer, the refill gate,
then six buffers in series (rebuffer and clone cells of the tree stage's
repair, about 100 ps) and the output register's select. The clock adds
about 90 ps against it: the reference register's clock runs late and the
capture clock early under 5% OCV, with little common path to credit. All 82
failing endpoints are on these paths.

The only hold miss is in shift mode at SS: u_lockup3_0, a lockup latch on
group 0's clock, into u_pn.bypass_word[17]/SI, the first flop of a group 3
chain (-46.5 ps, and one more endpoint). The latch opens on shift_clk0's
falling edge and group 3's edge now comes about 55 ps later with the third
step's 15th cell; run 11 had 74 ps there. The shift stage mended the path
with a delay cell after the latch (hold12164, HB4xp67), but the setup repair
on global routes, which times the functional mode only, removed it again:
the latch's Q drives the flop directly in the routed database. The flow
keeps the cells ahead of the lockup latches through setup repair, but not
those after them.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - open on its rows: setup -53.4 ps at SS in func and capture (82 endpoints, -2.77 ns, all behind m_axis_tready); hold in shift -46.5 ps at SS (2 endpoints behind u_lockup3_0). Hold in func and capture met: +13.9 ps SS, +8.9 ps TT, +2.8 ps FF. Shift setup +163.8 ps at SS
   * - clocks
     - pass: clock-pin slew 37.8 ps at TT at worst (run 11: 111 ps); port registers at most 35.3 ps from the mean, 30.0 ps at SS (run 11: 62.7 ps, 19 out)
   * - ir
     - pass: VDD 2.21%, VSS 2.02% at 97.1 mW
   * - drc, lvs, routing
     - pass: the deck's 258 rules on the windows that it samples, LVS, 0 of 53,642 signal nets open
   * - lock
     - not applicable in the run's folder, which has no locked copy beside it; run from the project's folder it passes
   * - record
     - not applicable: ``--record`` renewed runs/signoff.csv

The first ``make signoff SIGNOFF_FLAGS=--record`` (commit fc123e5, with run
11's pending rows) gave ``SIGNOFF FAIL txsec (not signed off): 25 passed;
failed: clocks; open: slack``: the clocks check failed only on its two
pending rows, under which nothing failed any more, and the stagger own check
failed on its row in the same way. The own chain check failed too, since the
committed chain description was run 11's; it was regenerated from this run's
final database. With the rows removed, the two new misses given rows and the
description renewed, the run on commit 826e3ac (stages unchanged, none
rebuilt) gave ``SIGNOFF OPEN txsec (not signed off): 26 passed; open:
slack``, and every own step passed.

Own checks: utilisation 46.3% and outline 1.400:1; groups of 1,747, 1,748,
1,749 and 1,749 of 6,993 flops against 1,749; chains of 291 and 292 flops;
hold buffers 6.13% of cell area; SLVT 5.3% of cells; scan_en settles 2,894
ps after the port at SS, 2,044 ps inside the 5 ns. The stagger is 375.9,
278.6 and 264.9 ps at FF between groups 0 and 1, 1 and 2, and 2 and 3
(333.7 ps at TT and 464.7 ps at SS for groups 2 and 3). Shift workload IR:
VDD 1.33%, VSS 1.19%.

Areas: 7,688.9 um2 of standard cells (52,982 cells, 46,001 after
synthesis), 7,537.4 um2 of macros, 46.3% of the 216.4 x 153.4 um core.
