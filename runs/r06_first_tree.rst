Run 6: first clock tree of the stitched design
==============================================

Run 6 took commit 3e8f923 (egress ready as a data enable, the shift-mode
stage, port buffers) through placement, stitching and clock tree synthesis.
The tree stage failed three times before it finished, and each failure
changed the flow or the RTL. Routing was not started on this run.

Clock tree stage
----------------

The first two attempts stopped in the step that moved late port registers one
buffer up their branch::

   [ERROR ODB-0370] Attempt to disconnect term CLK of dont_touch instance u_reset.u_sync1.u_flop
   [ERROR EST-0104] inconsistent parasitics state

The second came from an insert_buffer after clock pins had been reconnected.
With both mended, the third attempt finished, but the move itself was the
fault: 104 of 282 port registers went onto upper tree nets, which then drove
several times their load. The worst clock slew at TT rose to 414 ps and 86 port
registers stayed outside the 44 ps window. The step now hangs the late port
registers of each leaf on a clock buffer of their own, placed among them and
connected to the tree net whose arrival brings them to the mean at FF. All
buffers go in before any is connected, which avoids EST-0104.

.. list-table::
   :header-rows: 1

   * - Figure (after the tree, before repair)
     - Moving up a branch
     - Hanging
   * - port registers outside 44 ps of the mean
     - 86 of 282
     - 2 of 282 (behind a clock gate, early)
   * - worst clock slew at TT
     - 479.6 ps (mux select pin), 414 ps at a register
     - 219.2 ps (macro clock buffer input)
   * - pins over 60 ps at TT
     - 722 of 9,826
     - 590 of 9,593

After repair the worst setup path at SS was unit 0's stage A clock gate, whose
enable is the injection decision::

   u_aes.u_unit0.u_gate_a.u_icg/ENA   WNS -99.1 ps, left by repair_timing (RSZ-0062)

Stage B reads stage A's state only when a_valid is set, so unit 0's state
register now runs free (commit 03eedf6). The next worst paths were
m_axis_tready into the egress stage pointers (-52.3 ps) and the merge's slot
flags (-48.2 ps). The clock pins of the 399 keystream buffer registers over
60 ps sat behind leaf buffers that the tree builder had left 40 to 50 um from
their registers, driven by ICGx1 gates; leaf buffers are now moved to their
registers and the gates are taken to ICGx2 before the tree is built.

Hold after repair was -100.8 ps at SS, all at the lockup latches behind the
scan inputs, which repair left alone because their setup slack was under the
leftover loop's 100 ps room. Lockup latch D pins now take delay cells down to
20 ps of setup slack.

Shift mode
----------

The placed tree (before repair) was timed in shift, with one corner loaded a
session, since several corners mix the latency of a generated clock.

.. list-table:: Registers outside clock gates, arrival range in ps (midway between early and late)
   :header-rows: 1

   * - Group
     - FF, RVT line
     - SS, RVT line
     - FF, SLVT line
     - SS, SLVT line
   * - 0
     - 203 to 289
     - 346 to 475
     - 203 to 289
     - 347 to 475
   * - 1
     - 611 to 627
     - 1,161 to 1,178
     - 535 to 552
     - 927 to 943
   * - 2
     - 896 to 953
     - 1,737 to 1,833
     - 742 to 800
     - 1,260 to 1,356
   * - 3
     - 1,132 to 1,211
     - 2,255 to 2,366
     - 905 to 984
     - 1,551 to 1,662

The line's cells add about twice their table delay in the chain. With seven
RVT cells a step, groups 2 and 3 were only 179 ps apart at FF before OCV,
while at SS group 3 already sat 2 ns behind group 0, close to the lockup
latches' half period. The line is now 14 SLVT cells a step (commit 2822390).
Its figures above for SLVT come from swapping the seven RVT cells a step, so
the new line is an estimate until the stagger check runs on the routed
design.

In the same session every functional crossing between groups showed as a hold
miss on a D pin, -783 ps from group 0 to 1 and -1,457 ps from group 2 to 3 at
FF. The kit's scan flop checks hold on D with no condition, although D
captures nothing with scan_en at 1. Both shift constraint files now cut hold
to the scan flops' D pins. With that, the worst shift hold at FF was -18.7 ps
on an SI pin in group 3, which ordinary repair mends.

Not run on this database: routing, the shift stage's repair, sign-off.
