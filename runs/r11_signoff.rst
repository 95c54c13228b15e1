Run 11: the freeze candidate, with the flow timed against the right reference
============================================================================

Run 11 built the RTL of commit 0a52921 (run 9's RTL with the group balance
retuned) from an empty build folder through to GDS with the flow of commit
1159e8b: constraints read after the parasitics in the route, shift and final
stages, the cells ahead of the lockup latches kept through setup repair, and
the scan_en tree built with a 30% slew margin. ``make signoff
SIGNOFF_FLAGS=--record`` then ran on the routed design with the sign-off
configuration and pending rows of commit 27aa942. Run 10, the same flow on
run 9's balance, was killed by the kernel's out-of-memory handler in
detailed routing while run 11 routed beside it (about 25 GB each on a 47 GB
machine); two detailed routes must not run at once here.

.. image:: r11_final.png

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
     - -6.9 ps / -0.04 ns
     - -50.4 ps
     - -37.3 ps
     - 280 port registers, none outside the window; 18 cells kept ahead of the lockup latches
   * - Shift stage
     - +121.4 ps
     - +30.1 ps
     - +15.0 ps
     -
   * - Global route, after repair
     - 0.0 ps
     - -15.1 ps
     - -19.7 ps
     - 0 overflow, 17.5% of the routing resource; hold left behind m_axis_tready (RSZ-0064)
   * - Detailed route and finish (own extraction)
     - -25.6 ps / -0.13 ns
     - +1.2 ps
     - -11.6 ps
     - 0 router violations, 105 MB of GDS; 0 slew and 0 capacitance violations

The flow's final figures now equal sign-off's (setup -25.6 ps at SS, hold
-10.9 ps at FF in sign-off, -11.6 ps in the flow).

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func and capture, SS
     - -25.6 ps, u_ks_buffer.head_next[1] to hash_data[42]
     - +2.4 ps, m_axis_tready to egress_valid
   * - func and capture, TT
     - +84.9 ps, m_axis_tready to m_axis_tdata[60]
     - -5.3 ps, m_axis_tready to egress_valid
   * - func and capture, FF
     - +128.4 ps, m_axis_tready to m_axis_tdata[16]
     - -10.9 ps, m_axis_tready to egress_valid
   * - shift, SS
     - +1,763.8 ps, u_in_fifo.er_write_pointer[0] to st_merge_slot[0]
     - +19.9 ps, u_aes.current_counter[9] to rk0_value[9]/SI
   * - shift, TT
     - +2,669.6 ps, job_merge_entry to eg_data[59]
     - +13.0 ps, u_aes.u_unit0.a_state[33] to entry_data[912]/SI
   * - shift, FF
     - +2,794.1 ps, scan_in[2] to u_merge.word[41]/SI
     - +4.6 ps, u_aes.u_unit0.a_state[40] to u_aes.u_unit1.a_state[83]/SI

The setup miss (12 endpoints, -0.13 ns in all) came in detailed routing: the
repair on global routes had met setup. The hold miss (27 endpoints at FF) is
the window of m_axis_tready. Its input budget is 65% of the period, so the
path from the port through refill to the 77 output register enables has
about 200 ps at SS, and its fastest branch takes about 58 ps at FF, where the
capture clock runs some 60 ps after the reference with OCV. Hold cells there
cost setup at SS at about twice their FF delay, and setup on these paths sat
at 0 after repair, so hold repair stopped (RSZ-0064). The fix planned is to
take the refill gate out of that path, so that tready selects the output
stage's next value directly, and to shorten its fanout tree.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - open on its rows: setup -25.6 ps at SS in func and capture; hold -10.9 ps at FF and -5.3 ps at TT in func and capture; shift passes at every corner
   * - electrical
     - pass (19 of 19 items); the scan_en tree's slew is met
   * - rtl
     - pass, with nine register bits listed under [[retimed]]
   * - ir
     - pass
   * - clocks
     - fail: 19 of 280 port registers beyond 44.4 ps of the mean at SS (u_lockup3_0's clock 62.7 ps after it), and 4 clock pins of the late nonce bits at up to 111 ps of slew at TT against 60 ps; both showed first in this run, and their rows were added to signoff/pending after it
   * - record
     - not applicable: ``--record`` renewed runs/signoff.csv

The command's verdict was ``SIGNOFF FAIL txsec (not signed off): 26 passed;
failed: clocks; open: slack``. Passing: lock, size, structure, design, equiv,
bench, coverage, placement, crossings, parasitics, electrical, corners, grid,
lvs, gatesim, power, macros, drc (on the windows that it samples), mutants,
rtl, ir, constrained, exceptions, sdc, routing and goals. With the rows for
clocks and the stagger added, ``make signoff SIGNOFF_FLAGS=--record`` ran
again on commit c0d89c8 (stages unchanged, none rebuilt) and gave
``SIGNOFF OPEN txsec (not signed off): 26 passed; open: slack, clocks``; the
IR drop read VDD 2.21% and VSS 2.01% at 96.8 mW.

Own checks: utilisation 46.2% and outline 1.400:1; groups of 1,747, 1,748,
1,749 and 1,749 of 6,993 flops against 1,749; chains of 291 and 292 flops;
hold buffers 5.86% of cell area; SLVT 4.8% of cells; scan_en settles 2,198 ps
inside the 5 ns at SS. The stagger between groups 2 and 3 at FF is 247.7 ps
against 250 ps (group 3's earliest flop at 569.6 ps, group 2's latest at
321.9 ps after scan_clk), a miss that this run showed first; its row was
added to signoff/pending after the run. At SS and TT the same pair has 441.4
and 313.1 ps.
