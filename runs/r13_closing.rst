Run 13: the two-slot output stage, the ready select and the frozen outline
==========================================================================

Run 13 built the RTL of commit 71f6f50 from an empty build folder in the
project's own checkout, through to GDS, with the stages of the same commit.
``make signoff SIGNOFF_FLAGS=--record`` then ran on commit ec33991, whose
later commits changed documents, the pending rows and the own IR script
(648946a) but no stage's inputs, so no stage was rebuilt. Against run 12 the RTL has the
two-slot egress output stage with m_axis_tready behind one kit AO22 a flop,
the read select held in copies, a flop of its own for m_axis_tvalid and the
group balance retuned; func and capture cut setup to the SI pins; the outline
is fixed at RTL freeze; the tree stage fails on a port register outside the
window, and each repairing stage is followed by a report of every mode.

Three earlier attempts of this run were stopped by hand before routing, each
on a finding of its own:

- Commit f9e55dc (two slots, synthesised select). The stitch stage put 1,828
  of 7,072 flops in group 0 against a limit of 1,768, since the slots sit in
  group 0. A probe of the stitched database also showed the tready paths
  through five gates (input buffer, AND2 with the port-open gate, a buffer
  and three gates of the slot count's adder) at +8.2 ps with ideal clocks,
  and the slot select's 77 loads behind two buffers on the output paths at
  -20.1 ps. The group balance was retuned (commit 1929207) and the select was
  made explicit (commit e75c54c).
- Commit e75c54c. Synthesis kept the 18 AO22 cells, but put an AND2 of
  m_axis_tready with the port-open flop in front of all of them, since the
  top gated tready there. The egress now takes the port-open flop as an
  input of its own and folds it into the popped next state (cb7ebbf).
- Commit cb7ebbf. The stitched design had tready paths at +78.8 ps and the
  output paths at +31.4 ps with ideal clocks, and m_axis_tvalid at +8.0 ps
  through a 17-load net that it shared with the slot logic. After the shift
  stage, the func mode's setup read -226 ps on six paths from the lockup
  latches into the SI pins of the group 1 to 3 chain heads: the latch opens
  on the falling edge of clk in func, and three HB4xp67 cells that shift
  hold needs after it (kept through repair since commit 6f48955) took the
  half cycle. m_axis_tvalid got a flop of its own, and func and capture cut
  setup to SI, which captures nothing with scan_en held at 0 (71f6f50).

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
     - -17.3 ps / -0.31 ns
     - -72.5 ps
     - -46.6 ps
     - 372 port registers, none outside the window at SS, TT or FF; 1,459 clock network cells kept; the hold misses are the lockup latches' D pins, mended on global routes
   * - Shift stage (func mode after it)
     - -17.3 ps / -0.31 ns
     - -21.5 ps
     - -27.3 ps
     - shift mode: hold +37.8 ps SS, +15.0 ps FF; with setup to SI cut, the shift stage no longer costs func setup
   * - Global route, after repair
     - -43.2 ps / -4.49 ns
     - -15.0 ps
     - -23.6 ps
     - estimate; the repair stopped on the PN counter's carry cone (RSZ-0062) and left 19 hold endpoints behind m_axis_tready (RSZ-0064)
   * - Detailed route, on the extracted SPEF
     - -32.5 ps / -1.37 ns
     - +0.8 ps
     - -14.7 ps
     - 0 router violations; shift hold +35.8 ps SS, +11.8 ps FF
   * - ECO
     - -32.5 ps / -1.33 ns
     - +15.3 ps
     - -10.5 ps
     - 15 threshold swaps; no cell on the worst paths had a faster twin left

Every mode after the ECO stage (one session per mode and corner, as sign-off
times them; the 0.0 ps setup at TT and FF is the lockup latches' borrowing
D pins):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func, capture
     - -32.5 / 0.0 / 0.0 ps
     - +15.3 / +1.0 / -10.5 ps
   * - shift
     - +183.9 / +252.2 / +284.7 ps
     - +35.8 / +23.0 / +11.8 ps

The shift hold miss of run 12 is gone: the cells after the lockup latches
are kept through the route stage's setup repair (commit 6f48955), and the
cut of setup to SI in func leaves that repair nothing to undo. The tready
setup paths of run 12 are gone as well. Their place at the top of the list
is taken by two misses of other kinds.

Setup at SS: all 117 failing endpoints start at u_pn.prefix[292], a bit of
the PN write counter, and end in the job records (62), the status PN (46)
and the status front registers (5)::

   u_pn.prefix[292]_reg/QN      66.1   678.6
   _44481_/Y OR5x1_SL           49.0   727.6
   ... ten more OR5x1_SL, 44 to 51 ps each
   _44492_/Y OR4x1_SL           44.2  1241.7
   _44588_/Y AOI221x1_SL        21.5  1263.2
   ...
   entry_record[108]_reg/D            1440.1   slack -43.2 (global routes)

The RTL forms the increment's carry with a six-level prefix network, and
synthesis mapped it as a ripple of OR5 gates. Run 12 met these paths, with
a different placement of the same cone. Keeping the prefix levels (kit cells
as the ready select has, or a kept boundary) is the fix for the next run.

Hold at FF: m_axis_tready reaches its 19 flops through its input buffer and
one AO22, 44 ps at FF. The input's earliest arrival counts from the mean
clock arrival, and after routing the egress flops at the east edge are
clocked about 44 ps after the mean at FF (+16.7 ps at the tree stage). The
repair on global routes could not add delay within the setup slack of those
paths, and the ECO found every cell at its slowest threshold already.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - open on its rows: setup -32.5 ps at SS in func and capture (117 endpoints, -1.33 ns); hold -10.5 ps at FF (16 endpoints). Shift met
   * - electrical
     - open on its row: slew 328.1 ps against 320 ps at SS at u_aes.current_nonce[88]_reg/D, driven by hold13144 (HB4xp67_R) of the route stage's hold repair
   * - lock
     - pass, run from the project's own checkout
   * - everything else
     - pass: size, structure, design, placement, crossings, equiv, bench, coverage, grid, lvs, parasitics, corners, gatesim, macros, drc (on the windows it samples), mutants, power (97.5 mW), rtl, constrained, routing, exceptions, ir (VDD 2.21%, VSS 2.02%), sdc and goals (die 34,808 um2). clocks: slew 50.0 ps at worst at TT, port window open on its row

Two more rows came from the sign-off run itself. The first ``make signoff
SIGNOFF_FLAGS=--record`` (commit ec33991, with the two slack rows) gave
``SIGNOFF FAIL txsec (not signed off): 25 passed; failed: clocks, electrical;
open: slack``. The clocks check found u_ks_buffer.entry_data[715] 46.2 ps
from the mean at SS against 44.4 ps (1 of 366 port registers; 36.0 ps at TT,
28.9 ps at FF), which the tree stage had inside the window on placement
parasitics. The electrical check found 328.1 ps of slew at SS on
u_aes.current_nonce[88]_reg/D behind hold13144, an HB4xp67 of the route
stage's hold repair. The own chain check failed on the committed chain
description, which was still run 12's; it was renewed from this run's final
database and passed. With rows for the port window and the slew, the sign-off
command alone on the same databases (``signoff run signoff/txsec.toml
--record``) gave ``SIGNOFF OPEN txsec (not signed off): 25 passed; open: slack, clocks, electrical``.
Every other own step passed in the first run.

Own checks: utilisation 46.5% and outline 1.400:1 on a die of 34,808 um2;
groups of 1,772, 1,772, 1,772 and 1,771 of 7,087 flops against 1,772; hold
buffers 5.62% of cell area; SLVT 6.2% of cells; scan_en settles 3,044 ps
after the port at SS, 1,894 ps inside the 5 ns; the shift simulation passes
14,993 bits through the 24 chains. The stagger is 378.9, 257.1 and 321.8 ps
at FF between groups 0 and 1, 1 and 2, and 2 and 3. Shift workload IR at 1.25 times its power: VDD 0.94%, VSS 0.84% (1.10% and 1.02% on
the alternating bump map).

Clock insertion at the registers (run 13, ps, min / mean / max):

.. list-table::
   :header-rows: 1

   * - Clock pins
     - SS
     - TT
     - FF
   * - Group 0 (1,790)
     - 468.4 / 517.9 / 553.3
     - 332.9 / 370.5 / 394.2
     - 258.8 / 289.1 / 307.2
   * - Group 1 (1,772)
     - 470.6 / 523.5 / 606.0
     - 336.6 / 379.1 / 450.5
     - 260.4 / 296.5 / 360.2
   * - Group 2 (1,772)
     - 479.1 / 515.6 / 572.3
     - 345.1 / 373.4 / 416.1
     - 268.7 / 292.0 / 326.3
   * - Group 3 (1,773)
     - 473.5 / 495.1 / 528.7
     - 340.0 / 355.0 / 383.4
     - 263.5 / 275.5 / 301.1
   * - Macro clock pins (18)
     - 384.3 / 442.1 / 507.7
     - 271.6 / 316.8 / 361.5
     - 209.5 / 246.5 / 281.5

Areas: 7,759.9 um2 of standard cells (53,516 cells), 7,537.4 um2 of macros,
46.5% of the 216.4 x 153.4 um core.

.. image:: r13_final.png

The placement pictures colour the cells by shift group and by unit. The
logic fills the middle band between the macro rows and the round units
between the banks; the GHASH array takes the lower middle, and the corners
away from the macro pins (lower right, upper right beside the egress
macros, lower left beside the PN store) stay empty at the placement density
of 0.60. The egress output slots sit in the strip east of the egress macros.

.. image:: r13_place_groups.png

.. image:: r13_place_units.png

After the sign-off, ``make handoff`` built every hand-off view from this
database and read each one back, and ``make ir-report`` gave the IR drop of
both workloads at 1.25 times their power: GCMP-256 VDD 2.76% and VSS 2.53%
at 121.5 mW, shift 0.94% and 0.84% at 53.5 mW, each worst at a register file
in a corner of the die.

.. image:: r13_ir_func_vdd.png

Not run or unchecked: the DRC deck on every window; the worst port and
cross-group paths at SS were not listed on this database.
