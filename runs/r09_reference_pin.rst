Run 9: kept registers, the 46% outline, the new grid, and a misplaced reference
==============================================================================

Run 9 built the egress change of commit 078bd1e (the output stage's next
state formed before m_axis_tready selects it) with synthesis that keeps every
register (keep on all flops, no FSM re-encoding), a core sized from run 8's
growth of 1.124, setup and hold repair margins of 20 and 15 ps, and a slew
margin of 20% in the repair on global routes. It ran three times:

- The first tree stage stopped in hold repair with ``[ERROR RSZ-3009]
  insert_buffer failed on drvr_pin '_42858_/Y'``. The tree stage had hung
  u_reset.u_sync1 on a clock buffer of its own as a late port register, hold
  from it into u_reset.u_sync2 failed, and hold repair cannot buffer in front
  of that kept cell. rst_n has no port budget, so the synchroniser is no port
  register any more (commit 373d595).
- The second was stopped in its tree stage once the grid study below was
  done, and the run went on from the grid stage with 2 um M8 and M9 straps at
  6.25 um and M5 at 2.7 um over the register files (commit edad5d3), and
  with the bump map and feed points regenerated for the new die (c77398e).
- The third ran from the grid stage to GDS and ``make signoff`` (commit
  7842a8d).

.. image:: r09_final.png

Grid study
----------

Run 8's drop (VDD 3.58%, VSS 4.83%) was reproduced exactly on a copy of its
routed design with sign-off's resistances, powers and feed points, and each
candidate grid was rebuilt on a copy and measured the same way.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Signal nets crossed
   * - Run 8 (M8, M9 1.6 um at 12.5 um)
     - 3.58%
     - 4.83%
     - 0
   * - M8, M9 2.0 um at 6.25 um
     - 2.43%
     - 3.19%
     - 0
   * - and M5 at 2.7 um over the register files
     - 2.25%
     - 2.27%
     - 2
   * - and M7 at 5.4 um
     - 1.64%
     - 1.63%
     - 11

The second-to-last row was taken. Each 16 um bump pad now covers two or
three straps of its net, which gives 60 VDD and 108 VSS feed points in place
of 30 and 24. M6 and M7 in the macro grid made VDD worse (3.96% to 4.47%).
pdngen on the floorplan gave the same 327 PDN-0110 warnings as before, and
the kit's deck on two windows showed no new rule.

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
     - -8.9 ps / -0.02 ns
     - -83.3 ps
     - -45.2 ps
     - 281 port registers, none outside the window
   * - Shift stage
     - +56.6 ps
     - +30.0 ps
     - +15.0 ps
     -
   * - Global route, after repair
     - -25.5 ps / -0.67 ns
     - -27.5 ps
     - -19.2 ps
     - 0 overflow, 17.4% of the routing resource used
   * - Detailed route and finish (own extraction)
     - -13.0 ps / -0.12 ns
     - -17.7 ps
     - -11.4 ps
     - 0 router violations, 104 MB of GDS

Two faults showed in these figures.

- The repair on global routes left hold at -19 to -27 ps, all at the lockup
  latches behind scan_in. A latch borrows, so its D pin reads a setup slack
  of 0, and setup repair with a margin upsized the hold cells in front of the
  latches (``hold11725/Y (BUFx12f_ASAP7_75t_SL)``), after which hold repair
  stopped with RSZ-0064. The cells in front of the latches are now kept
  through setup repair (commit 9cbef05).
- The port budgets count from a reference register that ``at_mean_arrival``
  picks when the SDC is read. The route and final stages read it before any
  parasitics, so the reference sat 53 ps past the mean at SS on the global
  routes, and the flow timed m_axis_tready's paths 53 ps too tight and the
  scan inputs' hold 53 ps too loose. Read after the SPEF, run 8's final
  design gives -14.7 ps setup and -4.7 ps hold at SS, where sign-off gave
  -14.4 and -5.2; read before it, -30.9 and +7.8. The route, shift and final
  stages now read their constraints after the parasitics (commit 9cbef05).

Sign-off
--------

The command's verdict was SIGNOFF FAIL: 24 checks passed, rtl, ir and record
failed, slack and electrical were open (commit 7842a8d).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -3.7 ps at SS (u_aes.u_unit1.b_term_a[31] to bank 3's wd_in[4], 3
       endpoints); the m_axis_tready paths met. Hold -41.1 ps at SS, -21.5 ps at
       FF (scan_in to the lockup latches, 18 endpoints)
   * - electrical
     - 43 SE pins at 427 ps against 320 ps at SS: the functional stages hold
       scan_en constant and never repair its tree after the shift stage
   * - ir
     - passes within 2.4% on the new grid; failed only because its pending
       row was stale
   * - rtl
     - 11 RTL register bits and 9 netlist bits without partner (constant bits,
       bit 15 of each job record, the AAD half counter), 602 next states
       differing through them. Listed under [[retimed]], the check passes on
       this design (``signoff run --only rtl``), with 632 of 22,695 compare
       points resting on 20,000 random cycles and 395 registers behind the
       listed ones never changing in them
   * - record
     - runs/signoff.csv still held run 8's figures

Own checks: utilisation 46.2% and outline 1.400:1 pass; shift IR 1.33% and
1.19% (alternating map 1.55% and 1.45%); hold buffers 6.01%; SLVT 5.5%;
stagger 281.8 ps at FF; scan_en settles 1,926 ps inside the 5 ns at SS. The
group sizes failed: keeping every register gave group 2 1,795 of 6,993 flops
against 1,749, and the balance parameters were retuned (commit 0a52921). The
chain description failed its comparison, as the chains had changed.

ECO stage, third attempt
------------------------

On a copy of run 8's routed design, the stage was split in two sessions: one
that extracts and writes the SPEF without writing the database, and the ECO
itself, which reads the SPEF, repairs with pin swaps off, locks every
unchanged cell around legalisation and destroys the wires of every net whose
pins changed. A DEF written before and after ``extract_parasitics`` in one
session confirmed the cause of the earlier breaks: the router's patches fell
from 87,158 to 215 rectangles. With extraction in its own session no net
broke. Both runs (33 cells added and 53 resized, 162 nets rerouted; then 227)
stopped in the second detailed-route iteration, 37 and 41 minutes in, with
``[ERROR DRT-1231] Pin u_merge.keystream\[119\]_reg/SI does not have access
point`` on a net that the ECO had not touched. The repair also showed the
lockup-latch fault above: with a setup margin of 5 ps it stripped the hold
cells ahead of the latches (hold -26.2 ps at SS), and with those cells kept
it ended at +7.8 ps. The stage is not in the flow. The next attempt destroys
the wires of the nets that DRT-1231 names and routes again.
