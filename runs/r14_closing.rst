Run 14: the PN carry kept, hold delay where setup has room, and the ECO's port-window and slew rounds
======================================================================================================

Run 14 built the RTL of commit 4c2df25 from an empty build folder in the
project's own checkout, through to GDS. The stages are those of commit
c8fb7fc: the ECO stage's last two changes (0a35512, c8fb7fc) were committed
while the route stage ran, and no stage before the ECO reads that script.
``make signoff SIGNOFF_FLAGS=--record`` then ran the sign-off command whole
and every own check on it, with signoff/pending empty (commit f30bca5). It answers the four pending rows of run 13, each at its cause:

- Setup at SS behind the PN write counter. Logic mapping had turned the
  increment's six-level prefix network into a ripple of twelve OR5 cells
  (about 560 ps at SS). The AND gates of the network are now kit cells
  instantiated in the RTL, which synthesis keeps. A placement probe of the
  new RTL read the counter-to-job-record path at +191 ps at SS with an ideal
  clock, five AND levels deep.
- Hold at FF behind m_axis_tready. On run 13's routed design the flops'
  D pins kept only 12 to 30 ps of setup slack, from their registered inputs,
  so no delay cell could go in front of them, while the AO22 select pins
  that only the port reaches kept 70 to 79 ps. The tree and route stages now
  put the leftover hold cells in front of the first pin back from the
  endpoint whose setup slack has room, choosing HB4xp67, HB3xp67 or
  HB2xp67 by that room. The route stage runs that step after its repair,
  with a margin of 5 ps. A session on run 13's tree-stage database put the
  19 cells on the select pins.
- Port window at SS. A comparison of run 13's register arrivals at the tree
  stage (placement parasitics) and on the routed design showed the offsets
  from the mean moved by 16 ps (one standard deviation) at SS, and the
  keystream buffer's gated branches by up to 54 ps later: routed, their
  clock nets carried up to 90% more capacitance than the estimate. Setting
  the estimate to M6 or M7 narrowed the spread only to 13 ps. The ECO stage
  now swaps clock buffers above a port register that stands within 3 ps of
  the window's edge. On run 13's routed design it took
  u_ks_buffer.entry_data[715] from +46.3 to +39.1 ps at SS with one swap
  (clkbuf_3_3__f_u_ks_buffer.g_entry[2].entry_gclk to SLVT).
- Slew at SS. The ECO stage gives a driver within 3% of its slew limit its
  faster twin; on run 13's routed design hold13144 went from 326.9 to
  265.5 ps. The delay cells may now take their twins in every round, which
  the platform's pattern for small drives had barred.

The first start of this run stopped in the tree stage with signal 11 in the
timer's path expansion: the new hold step read slacks while it still held
path ends, and a slack read can update the timing. It now reads every path's
pins first (commit 054c97a); since the fix changed a script that every
stage from the grid onwards reads, those stages ran again.

Two findings of the run itself changed the ECO stage before it ran: after
the route stage's repair, 35 hold endpoints stood under 5 ps with no setup
room at any pin of their paths, the scan_in paths into the lockup latches at
up to -10.0 ps at FF on global routes (a delay cell already at its slowest
threshold and an input buffer, with the latches clocked about 40 ps after
the mean). The hold round now takes the lockup latches' D pins (only the
setup round leaves them out), and a new round swaps the clock buffers above
a register that still misses hold to their faster twins. On run 13's routed
design that round took the tready hold at FF from -11.1 to -2.2 ps. In this
run detailed routing left the lockup paths at +2.5 ps at FF, so neither
change was needed there.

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
     - +4.4 ps / 0
     - -87.2 ps
     - -54.7 ps
     - estimate (placement parasitics); 372 port registers, none outside the window at SS, TT or FF; 1,465 clock network cells kept; hold leftovers put 19 HB3xp67 cells on the m_axis_tready select pins (AO22 A1) and then 19 HB2xp67 in front of the same flops' D pins; the 18 lockup latches had no room, and their misses were mended on global routes as in run 13
   * - Shift stage (func mode after it)
     - 0.0 ps (latches) / 0
     - -23.9 ps
     - -13.5 ps
     - shift mode: hold +37.3 ps SS, +15.0 ps FF; the func misses are the lockup latches and one crossing flop
   * - Global route, before repair
     - -48.9 ps / -3.20 ns
     - -30.8 ps
     - -10.0 ps
     - estimate
   * - Global route, after repair
     - 0.0 ps (latches) / 0
     - +10.0 ps
     - -10.0 ps
     - 105 hold buffers; the hold step found 35 endpoints under 5 ps, all without setup room (the lockup latches' D pins read 0 while they borrow)
   * - Detailed route, on the extracted SPEF
     - 0.0 ps (latches) / 0
     - +18.9 ps
     - -7.8 ps
     - 0 router violations; two hold misses at FF, u_job_queue.g_entry[1].entry_record[77] to u_aes.current_nonce[87] (-7.8 ps) and [80] to [90] (-1.3 ps); lockup paths +2.5 ps at FF; shift hold +31.3 ps SS, +14.3 ps FF
   * - ECO
     - 0.0 ps (latches) / 0
     - +21.5 ps
     - +2.9 ps
     - 8 threshold swaps: five data-path cells to slower twins for hold, two clock buffers above u_aes.current_nonce[87] to SLVT (-0.2 to +3.5 ps), hold12394 to LVT for slew (314.1 to 255.7 ps); the port round found no register within 3 ps of the window

Every mode after the ECO stage (one session per mode and corner, as sign-off
times them; the 0.0 ps setup is the lockup latches' borrowing D pins):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func, capture
     - 0.0 / 0.0 / 0.0 ps
     - +21.5 / +10.5 / +2.9 ps
   * - shift
     - +92.0 / +189.3 / +240.7 ps
     - +31.3 / +22.0 / +14.3 ps

The setup misses of run 13 are gone with the PN counter's carry: the tree
stage already ended at +4.4 ps at SS (run 13: -17.3 ps), and the route
stage's repair met setup on global routes. The tready hold misses are gone
with the delay cells on the select pins.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran the sign-off command whole, with
signoff/pending empty, and gave::

   SIGNOFF PASS txsec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check ran in the project's own checkout and passed. The record
check is not applicable in a run that writes runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - Result (the command's worst item)
   * - slack
     - 54 of 54. Setup 0 ns at SS, TT and FF in func and capture at u_lockup1_0's D pin, a lockup latch that borrows; outputs +47.2 ps at SS. Hold func +21.5 ps SS, +10.5 ps TT, +2.88 ps FF (scan_in[17] to u_lockup2_5). Shift setup +89.2 ps SS, hold +21.5 / +14.9 / +6.7 ps
   * - clocks
     - 24 of 24. Clock-pin slew 48.5 ps at TT; port window 42.7 ps of 44.4 ps at SS (u_lockup2_5), 32.9 ps at TT and 30.7 ps at FF (kx_key[184]); 0 of 366 port registers over
   * - electrical
     - 19 of 19. Slew 303.6 ps of 320 ps at SS (clkbuf_0_clk3/A), capacitance 13.3 of 23.0 fF
   * - ir, power
     - VDD 2.21%, VSS 2.02% of 2.4%, at 97.36 mW (workload run, func, TT)
   * - drc, lvs, routing
     - the deck's 258 rules clean; LVS pass; routing pass
   * - everything else
     - pass: lock, size, structure, design, bench, crossings, equiv, coverage, placement, parasitics, corners, grid, gatesim, macros, mutants, rtl, constrained, exceptions, sdc, goals (die 34,808 um2)

Every own step passed: floorplan (utilisation 46.6%, outline 1.400:1, die
220.75 x 157.68 um), scan (24 chains, groups of 1,772, 1,772, 1,772 and
1,771 of 7,087), the chain description (equal to the final database's), the
scan shift simulation (14,993 bits through the 24 chains), the reset
check, layout (hold buffers 5.94% of cell area, SLVT 4.3% of cells),
stagger (smallest 259.0 ps at FF between groups 1 and 2; 371.9 and
290.6 ps for the other pairs), scan_en settle (2,983 ps at SS, 1,953 ps to
spare), clock insertion, placement pictures, shift workload IR
(VDD 0.95%, VSS 0.84% at 1.25 times the power) and the feed points.

``signoff run signoff/txsec.toml --release`` then ran on the same databases
(commit a1a8b59, with runs/signoff.csv renewed) and gave::

   SIGNOFF PASS txsec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check passing (22 of 22 figures within 2% of
runs/signoff.csv). This is release 1.0.

Clock insertion at the registers (run 14, ps, min / mean / max):

.. list-table::
   :header-rows: 1

   * - Clock pins
     - SS
     - TT
     - FF
   * - Group 0 (1,790)
     - 460.3 / 513.5 / 560.3
     - 326.2 / 367.4 / 400.1
     - 252.6 / 287.0 / 313.7
   * - Group 1 (1,772)
     - 463.1 / 498.5 / 570.6
     - 334.3 / 360.5 / 421.1
     - 260.8 / 282.2 / 334.8
   * - Group 2 (1,772)
     - 433.5 / 502.1 / 546.6
     - 310.8 / 364.3 / 404.0
     - 241.7 / 286.2 / 322.3
   * - Group 3 (1,773)
     - 454.5 / 494.3 / 553.4
     - 316.3 / 346.6 / 393.9
     - 240.2 / 265.3 / 306.4
   * - All registers (7,107)
     - 433.5 / 502.1 / 570.6
     - 310.8 / 359.7 / 421.1
     - 240.2 / 280.2 / 334.8
   * - Macro clock pins (18)
     - 397.6 / 423.9 / 447.4
     - 279.3 / 303.2 / 321.6
     - 212.9 / 236.1 / 252.0

Areas: 7,777.8 um2 of standard cells (53,630 cells, 46,622 after
synthesis), 7,537.4 um2 of macros, 46.6% of the 216.4 x 153.4 um core.

.. image:: r14_final.png

The placement pictures colour the cells by shift group and by unit, as in
run 13; the placement density stays 0.60.

.. image:: r14_place_groups.png

.. image:: r14_place_units.png

After the sign-off, ``make handoff`` built every hand-off view from this
database and read each one back with its reader (GDS by KLayout, LEF by
OpenROAD, Liberty at SS, TT and FF, the netlists, SPEF and the three modes'
SDC by OpenSTA, the power netlist by Yosys). ``make ir-report`` gave the IR drop of both workloads at 1.25 times their
power: GCMP-256 VDD 2.76% and VSS 2.53% at 121.3 mW, shift 0.95% and 0.84%
at 53.5 mW, each worst at a register file in a corner of the die.

.. image:: r14_ir_func_vdd.png

.. image:: r14_ir_func_vss.png The margins left are thin at three places: hold
at FF (+2.9 ps), the port window at SS (42.7 of 44.4 ps, the lockup latch
u_lockup2_5) and slew at SS (303.6 of 320 ps on the group 3 root buffer's
input). The tree stage still judges the port window on placement
parasitics; the ECO's port round is what holds it after routing.
