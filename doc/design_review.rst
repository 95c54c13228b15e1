TXSEC design review
===================

The plan was reviewed before any design work. Its cases were worked step by step through the
plan, and each fault was shown with a failing case. The plan was fixed, and the fixed plan
was reviewed again. Rows O, E and B come from the first review (ordinary operation, limits
and errors and mode changes, budgets) and rows R2 from the second. *TXSEC specification* and
*TXSEC interface* carry every fix.

The last column names what covers each case: a bench run by its plusargs, the Murphi models
(make model), a check of the flow, a sign-off analysis or one of the project's
scripts. It says what would fail on the fault, not that it has passed. Every serious case
names a test or run that fails on it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A GCMP-256 MPDU with a 26-byte header and 64 bytes of payload right behind it waits
       for keystream, because the ring starts after the header and takes 28 cycles a block.
       Its last MIC beat leaves about 46 cycles after its last payload beat, and the MIC
       takes three beats, not two.
     - serious
     - Even injection, one block per R/U cycles. Payload at the engine's rate is defined by
       the keystream schedule. Three MIC beats are budgeted. The H-squared form (R2-2)
       completes the budget.
     - +test=latency, which offers payload on that schedule and fails above 20 cycles. It
       also reports the back-to-back latency without a bound.
   * - O2
     - A GCMP-128 J0 injected one cycle behind the last GCMP-256 block of the previous MPDU
       leaves the ring seven cycles before it. A buffer filled in exit order gives the old
       MPDU's last block the new MPDU's tag mask.
     - serious
     - Each ring position has a countdown, and a job starts only when its first four blocks
       will find free positions, so blocks leave in index order. Each block also carries the
       keystream-buffer index taken at injection and writes that entry, as a second guard.
       The merge reads in index order.
     - +test=mixed +seed=1 and +seed=2, alternating ciphers back to back, every keystream
       block checked against its counter.
   * - O3
     - With the framer ready every cycle, a maximal MPDU of about 1,430 beats would need
       1,021 beats buffered before it could finish without a gap, twice the buffer. The
       buffer fills and the block hangs.
     - serious
     - The framer pulls at no more than 11.5 Gbit/s from the PPDU's first beat. A PPDU
       starts at 512 bytes, when its last MPDU is complete, or when the payload of its last
       MPDU is being encrypted with 32 bytes waiting.
     - +test=framer, a framer model draining at 1.28 bytes a cycle with an underrun
       assertion, over long aggregates and key installs. A hang fails the run.
   * - O4
     - Running ahead by 23 queued TCP ACK jobs of 373 bits each would cost about 8,600
       flops.
     - moderate
     - Two-entry job queue holding no AAD. The AAD is built as the merge reads the header.
       The keystream buffer has eight entries credited at injection, since four would cap
       the ring at 18 Gbit/s.
     - +test=workload, whose rate figure fails below 20.55 Gbit/s. Cell count at synthesis.
   * - O5
     - Egress FIFO words of 64 bits leave no room for tkeep, tlast and tuser.
     - minor
     - One control word ahead of each packet. The output stage rebuilds tkeep and tlast.
     - Every bench run checks tkeep, tlast and tuser on every beat.
   * - O6
     - A one-block GCMP-256 payload needs 16 multiplier cycles against 14 ring cycles, so
       GHASH and not the ring sets the rate of short MPDUs.
     - minor
     - The rate is stated as the larger of the two. With the H-squared form that is
       4(n + 4) against 7(n + 1) cycles.
     - +test=short
   * - E1
     - The O1 case with a 64-byte payload, 46 cycles.
     - serious
     - As O1.
     - As O1.
   * - E2
     - A pop from group 1 into the ingress FIFO in group 3 crosses two boundaries backward.
       It needs about 510 ps of hold delay at FF in shift, which is 885 to 1,100 ps at SS
       and breaks functional setup.
     - serious
     - A backward signal crosses one boundary per cycle and is registered again in each
       group on the way.
     - The flow's scan checks (group script, crossing rules), shift-mode hold at FF and
       functional setup at SS in sign-off.
   * - E3
     - A key delete between the first and last MPDUs of one PPDU drops the last, and no
       beat carries the PPDU's end.
     - serious
     - First fix, passing a dropped first flag on and closing with a tkeep 0 beat, was
       replaced by R2-3.
     - +test=config, a key delete inside a PPDU and a PN exhaustion on a first MPDU, with
       the PPDU flags checked.
   * - E4
     - An 8,000-byte descriptor with tlast 8 bytes early is found only after about 1,800
       bytes have reached the framer, and the FIFO's MPDU boundaries slip.
     - serious
     - Every MPDU is written at its descriptor length, padded or cut. A length error
       aborts the MPDU with tuser[3] on its last beat. Only header-time errors drop.
     - +test=errors, tlast early and late and tkeep wrong, each followed by good MPDUs
       checked in full.
   * - E5
     - With one stage after the synchroniser, each port accepts a beat after rst_n falls.
     - moderate
     - The ports are gated by the reset controller, refined by R2-4.
     - +test=reset
   * - E6
     - OpenSTA passes no edge through an ICG whose SE is held at 1, so the flow leaves the
       gated flops untimed in shift, and sign-off then finds about -200 ps of hold at each
       backward crossing into one.
     - moderate
     - The flow's shift constraints hold the clock mux selects by case analysis and leave
       scan_en free. The sign-off shift mode holds scan_en at 1.
     - Shift-mode timing at the fast corner in sign-off.
   * - B1
     - With OCV on separate delay lines, a pop from group 1 into group 3 needs about
       1,100 ps at SS against at most 703 ps of functional room, and a one-step crossing
       needs about 326 ps at FF, not 250.
     - serious
     - Backward crossings go flop to flop over one boundary, relayed beyond. The stagger is
       measured at the flops with OCV, earlier group late and later group early. The shared
       chain (R2-6) follows.
     - The flow's scan checks on the placed design, shift-mode hold at the fast corner.
   * - B2
     - One controller drives all 24 scan_in on one edge. A group 3 chain head captures up
       to about 1.7 ns later at SS in the same cycle, a hold race that per-group port budgets
       never show.
     - serious
     - Scan ports are timed against shift_clk0. Chains of groups 1 to 3 start with a
       lockup latch on shift_clk0, open while it is low. Functional inputs are held static
       in shift.
     - Shift-mode timing at both corners, the fast one for hold. The scan shift simulation
       through every chain with staggered clocks.
   * - B3
     - VDD and VSS alternating on one 50 um array leave each rail six bumps on a
       196 x 140 um die, and a sheet model puts the drop at 4.3 to 7% against 2.4%
       (estimate).
     - serious
     - The 50 um pitch is each rail's, VSS offset by 25 um. The bump map is an input of the
       IR script, which also reports the alternating map.
     - The IR script on the first floorplan, sign-off's IR check for the full-rate
       workload, the IR script for the shift workload.
   * - B4
     - 1,558 macro inputs with 50 ps of hold at FF need two BUFx2 each, 5% of cell area, or
       12.6% at five a pin, against the 8% cap.
     - moderate
     - Register-file write masks tied off (1,110 inputs left), HB cells allowed for hold,
       macro clock pins on the register tree and clocked early. Budget about 6%.
     - The hold-buffer area script from the first routed database.
   * - B5
     - One column of four egress macros is 134.4 um in a 136 um core, and a 2 x 2 block
       turns the east column's 420 pins against the west column.
     - moderate
     - Two columns back to back, the east one mirrored to face east, 14 um or more from the
       east edge, with the output stage in that strip.
     - The flow's floorplan checks (macro placement, orientation, pin sides, keep-outs).
   * - B6
     - Taps add about 150 um2 and the netlist grows 8 to 24% to routing, so a core sized
       from synthesis ends at 48 to 51%.
     - moderate
     - 46% is measured on the routed design with taps, and the outline is sized from the
       first routed design.
     - The flow's floorplan check of utilization.
   * - B7
     - A rate minimum of 20.5 Gbit/s lets the core lose 12 cycles in every 512 blocks.
     - minor
     - The minimum is 20.55 Gbit/s, which allows only the measurement window's few cycles.
       The cell ceiling stays at 100,000 because synthesis settings alone move the count by
       half. U stays 2, because a third round unit would add several thousand cells for no
       rate the requirements need.
     - +test=workload against the limit.
   * - B8
     - H was loaded once per job while jobs run ahead of GHASH, so an MPDU followed by one
       on another key was hashed partly with the next key's H.
     - serious
     - rk0 and H are registers per job entry, two of each.
     - +test=mixed +seed=1, back-to-back MPDUs on different slots with every MIC checked
       against the reference model, and +test=vectors.
   * - R2-1
     - An MPDU with an early tlast is padded with zero bytes. Encrypted, those bytes are
       the keystream itself, and the MIC over them is a valid tag for bytes the queue
       manager never sent.
     - serious
     - Output bytes that come from padding are zero, and the MIC of an aborted MPDU is
       zero. An end record beside the FIFO carries the real byte count and the error.
     - +test=errors, which checks that every padding-derived byte and the MIC of each
       aborted MPDU are zero.
   * - R2-2
     - A 26-byte header with a 963-byte GCMP-256 payload puts the end of two blocks in the
       last input beat. The multiplier then needs two blocks and the length block, 12
       cycles, and the tag latency is 23.
     - serious
     - The H-squared form, S = (Y_{n-1} xor C_n) H^2 xor L H, with H^2 and L H computed
       per job, leaves 8 multiplier cycles and a latency of 19.
     - +test=latency with header and payload lengths that put two block ends in the last
       beat.
   * - R2-3
     - With the first fix of E3, a PPDU whose MPDUs are all dropped passes its first flag
       into the next PPDU, and a dropped MPDU shortens a PPDU that has already started.
     - serious
     - A dropped MPDU is replaced by zero bytes of its full output length, with tuser[3]
       on its last beat and its PPDU flags kept.
     - +test=config, a key delete inside a PPDU with the output length and flags of every
       MPDU checked, and +test=framer.
   * - R2-4
     - An asynchronous clear of the synchroniser drops s_axis_tready at any point in a
       cycle, so the queue manager can see a transfer that the block did not take, and
       units that enter reset on different edges can take a beat while the port is open.
     - serious
     - rst_n is synchronised on both edges. Two port-open flops, ingress_open in group 3
       and egress_open in group 0, gate the ports. They close at the third edge with rst_n
       low, one edge before the units take the reset, and open one edge after the units
       leave it.
     - +test=reset, a reset in each cycle of a transfer, asserting no handshake from the
       fourth edge, the release window and an access in the first cycle after reset. The
       four-state reset simulation.
   * - R2-5
     - After a reset in the middle of a key install, the ingress parses the next key beat
       as a descriptor and can act on packet data as a configuration packet.
     - serious
     - After reset the ingress discards every beat through the first tlast, and the queue
       manager sends a no-op first.
     - +test=reset, a reset in the middle of each packet kind, checking that the rest is
       discarded and the next packet acts.
   * - R2-6
     - With a separate delay line per group, OCV acts on the whole line, so the stagger
       from group 2 to group 3 is 0.95 x 3s - 1.05 x 2s = 0.75s. That needs a 333 ps step
       at FF, and a backward crossing then needs about 800 ps at SS, which the functional
       cycle cannot hold.
     - moderate
     - One shared chain tapped after each step, with the common path credited in the
       stagger and hold checks. Seven HB4xp67 cells a step, about 262 to 281 ps at FF
       before wire, with wire and balanced trees meet 250 ps, to be confirmed on the routed
       design.
     - The flow's scan checks (stagger at the flops after clock tree synthesis, with OCV
       and common-path credit), shift-mode hold at the fast corner.

Cases from the first routed runs
--------------------------------

The first clock trees and routed designs showed three faults in the shift plan. They changed
the architecture, and the fixes below were reviewed in turn (next section).

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The HB4xp67 cells of the delay line add about twice their table delay in the chain.
       With seven RVT cells a step, groups 2 and 3 were 179 ps apart at FF before OCV, while
       group 3 already sat 2 ns behind group 0 at SS, close to the lockup latches' half
       period. RVT slows 2.1 times from FF to SS, so no RVT step meets both ends.
     - serious
     - 14 SLVT HB4xp67 cells a step (SLVT slows about 1.65 times).
     - The stagger check at SS, FF and TT on the routed design; shift hold at the lockup
       latches in sign-off.
   * - F2
     - The kit's scan flop checks hold on D with no condition, so in shift every functional
       crossing from an earlier to a later group asks for a whole step of hold (up to
       -1.46 ns at FF), which no functional path can carry.
     - serious
     - Both shift constraint files cut hold to scan flop D pins, clock gate enables (the
       sign-off file) and macro inputs. With scan_en at 1 every scan flop loads SI and every
       gate is open, by the cells' functions, and no macro holds test state.
     - The scan shift simulation through every chain on the final netlist, with the
       functional logic toggling around it; sign-off's shift-mode hold on SI pins and
       lockup latches.
   * - F3
     - Port registers moved one buffer up their branch overloaded the upper tree: 414 ps of
       clock slew at a register and 86 of 282 port registers still outside the window.
     - moderate
     - Late port registers of a leaf get a clock buffer of their own, hung at the tree net
       that brings them to the mean.
     - Sign-off's clocks check (port skew and clock-pin slew).

Review of the shift-plan fixes
------------------------------

The fixes F1 to F3 were reviewed against the requirements and the plan by a reviewer who had
no part in them, on run 8's routed and extracted design and its sign-off reports. The
stagger (289.4 ps at FF, 493.2 ps at SS), the hold cuts on scan flop D pins, clock gate
enables and macro inputs, and the capture mode held. These cases did not.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1-a
     - The lockup latches open on scan_clk's falling edge. Sign-off found 139.8 ps of hold
       at SS from u_lockup3_5 into group 3 with a 50% clock. A controller clock high for
       2.25 ns would leave -110 ps, and each group 3 chain would take its scan_in bit one
       cycle early. No document bounded the duty cycle.
     - moderate
     - The integration notes require scan_clk high for at least 2.4 ns, and both shift
       constraint files give scan_clk that waveform.
     - Sign-off's shift-mode hold at SS on the latch-to-SI paths, with the narrowed
       waveform (from run 11).
   * - F1-b
     - The notes kept the stagger figures of the RVT delay line (group 3 about 1.6 to
       1.7 ns behind at SS, 0.85 ns at FF) where run 8 measured up to 2.83 ns and 1.65 ns,
       and said that the chain description gives each group's stagger, which it does not.
     - minor
     - The integration notes and the specification give run 8's measured figures and
       refer to the stagger check for each routed design.
     - The stagger check at SS, TT and FF.
   * - F2-a
     - Nothing bounded how long after a scan_en change the clocks may restart. On run 8,
       scan_en reaches u_aes.u_key_expand.source_word[14]_reg/SE 3,082 ps after the port at
       SS, while the clock muxes switch within 640 ps. A controller restarting clk one
       cycle after lowering scan_en would capture SI into those flops.
     - serious
     - The integration notes require both clocks stopped for one scan_clk period (5 ns)
       after each scan_en change. An own check times scan_en from the port to every scan
       flop SE, clock gate SE and clock mux select at each corner against that time.
     - The scan-enable settle item of the stagger check, at SS, TT and FF.
   * - F3-a
     - The port window binds at SS (39.9 ps against 44.4 ps on run 8, 26.0 ps at FF), but
       the tree stage hangs port registers by their FF arrival and skips registers behind
       clock gates. On run 8 it hung none, and the two registers outside its window
       (u_egress.buffer_beat[79] and [92]) were gated. A shift of 4.5 ps at SS would put
       one outside with no remedy in the flow.
     - moderate
     - Partly fixed for run 12. The tree stage hangs again every port register beyond
       85% of the window at any corner, and hangs the clock gate above a late gated port
       register on a clock buffer of its own. Every repair after the tree keeps the clock
       network's cells, whose threshold repair_timing had swapped (run 12's first tree,
       four port registers out). From run 13 the tree stage reports every port register's
       offset from the mean at SS, TT and FF after its repair and fails when one lies
       outside the window at any corner, keeping its database for the diagnosis. Still
       open: hang points are chosen by the FF arrival, and the tree stage judges the
       window on placement parasitics. Run 13's tree stage had every port register inside,
       and after routing one group 1 register (u_ks_buffer.entry_data[715]) read 46.2 ps
       from the mean at SS against 44.4 ps.
     - Sign-off's clocks check (port skew at every corner), from run 12.

Release 1.1 plan
----------------

The plan for release 1.1 (a shorter clock network, power and area recovery, margin back)
was reviewed against the requirements and run 14's figures before any change.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The trees are shared by shift, so a tree change moves the stagger. Groups 1 and 2
       kept 259.0 ps at FF in run 14 against 250, and run 12's swap of group 1's root moved
       that pair by 26 ps.
     - serious
     - Every tree trial reports each pair's stagger at SS, TT and FF with OCV, and no pair
       may fall below 259.0 ps. A retune of the delay line is an RTL change with its reason
       from that report.
     - The tree stage's stagger report (4_cts_stagger.txt), which stops the flow ahead of
       the shift stage below 259.0 ps at any corner; the stagger check on the routed design.
   * - R2
     - Clock swaps judged in func alone can undo shift hold. u_lockup2_5, the worst register
       of the port window and of func hold, hands its bit to its chain head in shift, and
       clocking it earlier takes the same time off shift hold. Run 12 lost 46.5 ps so.
     - serious
     - The ECO times its swapped design in the shift constraints at SS and FF, one session
       a corner, undoes every swap on a shift hold path under 7 ps, and stops when shift hold
       stays under 5 ps.
     - The ECO stage's shift check (5_eco_shift_*.data and its log lines); sign-off's
       shift-mode hold at SS, TT and FF.
   * - R3
     - Macro hang points chosen by the SS arrival would leave about 22 ps of the 40 ps
       advance at FF, where the macros' 50 ps of hold binds, and cost about 2% of cell area
       in hold cells.
     - serious
     - Macros stay hung by their FF arrival. Only port registers could move to the SS
       arrival, and they have not.
     - The tree stage stops on a macro clock pin more than 15 ps from its target at FF
       (4_cts_macro_clocks.txt), which a macro hung by its SS arrival would miss by about
       18 ps; the hold-buffer check (under 8% of cell area).
   * - R4
     - The area target asked for nothing (run 14's own 7,777.8 um2) and had no floor.
     - moderate
     - At most 7,600 um2, with the floorplan check's utilization bound kept.
     - The own layout check (cell area) and the floorplan check on the routed design.
   * - R5
     - The slew rows measured the wrong thing. The signal figure of 303.6 ps was a clock
       pin, and the clock row left out the port buffers and the delay line. Spread within a
       group of 115 ps asked for nothing.
     - moderate
     - Data-net slew is measured with the clock nets left out, and clock slew on every pin
       from both clock ports through the muxes and the delay line, in func and in shift.
       Spread within a group is held to 90 ps.
     - ``make clock-report`` (clock-network slew in both modes, data-net slew); the own
       clock insertion report (spread by group).

Review of the clock network
---------------------------

The clock network of release 1.1 (`Clock network` in *TXSEC specification*) was reviewed by
a reviewer who saw only the requirements and the specification. The cases below are the
review's findings, with the check that would fail on each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Group 3's chains shift out about 2.4 ns behind scan_clk at SS, plus group 3's tree,
       clock-to-output, the route to the south edge and OCV on the whole launch path. That
       may exceed the 40% output budget on scan_out[23:18].
     - serious
     - None in the design. The shift output budget is timed.
     - Sign-off's shift-mode setup at SS, which times scan_out against its output delay.
   * - C2
     - The stagger was derived for run 14's trees. Moving group 0's balance from ahead of
       its mux to after it takes about 40 ps at FF off the pair 0 and 1, and pair 1 and 2
       had 9 ps of margin.
     - serious
     - The delay line stays as it is unless the stagger report asks for a retune.
     - As R1, and sign-off's shift hold from each lockup latch to its chain head.
   * - C3
     - The scheme needs scan_clk high for most of its half period, since the lockup
       latches open on its falling edge, and the clocks must be stopped at known levels
       while scan_en changes. Neither is measured in shift.
     - serious
     - The integration notes state the controller's minimum high time (2.4 ns) and the
       stop of both clocks for a scan_clk period around each scan_en change.
     - Sign-off's shift mode, whose constraints use the 2.4 ns high phase; the scan_en
       settle item of the stagger check.
   * - C4
     - The groups are balanced at TT only, and clk reaches the muxes with no common
       buffer, so OCV acts on the whole insertion of every crossing between groups. The
       flop-to-flop backward crossings fail hold at FF first.
     - serious
     - Shorter trees put less delay under OCV. Hold repair covers the crossings.
     - Sign-off's func and capture hold at FF; the hold-buffer check; the own clock
       insertion report, which gives each group's mean at SS, TT and FF.
   * - C5
     - The access enables now end at clock gates clocked ahead of their macros, which
       takes setup from them, and the ingress FIFO's read-port gates sit far from group 0's
       trunk.
     - serious
     - None in the design. The gates' enables are timed endpoints.
     - Sign-off's func and capture setup at SS; ``make clock-report`` lists the worst setup
       at flip-flop and macro endpoints.
   * - C6
     - The 40 ps macro advance counts from the group mean, not from the registers that feed
       each macro, and is checked only on placement parasitics.
     - moderate
     - Hold repair mends what the advance leaves.
     - Sign-off's hold at FF on every macro input; the own clock insertion report gives
       each macro clock pin's arrival on the routed design.
   * - C7
     - ECO clock swaps can reach the shared cells (trunks, balance buffers, macro branches)
       and move a whole group in func and shift.
     - moderate
     - The port round stays within three levels of the leaf, the hold round within two,
       the spread round within two, and every swap is judged in shift too (R2).
     - The ECO's swap list (5_eco_swaps.txt); the stagger check after the ECO.
   * - C8
     - The falling-edge arrival of the lockup latches is not defined against the group
       means.
     - moderate
     - Each register's active edge is measured as latency from its own clock edge, as
       sign-off measures it, and the 18 latches count among the registers.
     - Sign-off's port window at every corner.
   * - C9
     - What the SoC sees at clk (insertion, pin load, its own input slew) is not stated
       for the new network.
     - moderate
     - The integration notes give the insertion by group from the closing run.
     - ``make handoff``'s Liberty views, read back by OpenSTA.
   * - C10
     - The macro gates are open through shift, so every macro is clocked on every shift
       edge with random inputs.
     - moderate
     - None. No macro holds test state, and the shift workload's IR is checked with the
       macros at their fixed power.
     - The shift workload IR check.
   * - C11
     - The IR analysis may count the macros' own clock-pin power on top of their fixed
       figures, and gating would change it.
     - moderate
     - The IR checks add each macro's fixed figure to its Liberty power, as sign-off's
       power run does, so gating lowers only the Liberty part, with the workload's access
       rate. Both workloads are analysed with the gates in.
     - The IR checks' power lines, which give the macros apart from the cells.
   * - C12
     - The trunks have no stated layer or width, the split buffers load their parent nets,
       and the south edge holds the muxes, the trunk heads and the delay line together.
     - minor
     - The trunks take the tree builder's non-default rule on M4 to M7.
     - Clock-network slew in ``make clock-report``; the IR maps.

Review of the run 16 clock changes
----------------------------------

Run 16 kept a buffer at the clk port, took the group muxes to AO22x2 (SLVT) and the trunks
to SLVT, and moved the group balance after the macro branches with a choice of cells at
each step. A second reviewer, who saw only the requirements and the specification,
reviewed that structure. The findings and what covers each are below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The macros' 40 ps lead at FF is set on placement parasitics, and routing and the ECO
       move the group means and the branches afterwards. The macros need 50 ps of hold at
       every corner.
     - serious
     - The macros are hung after the balance, on the balanced means. From release 1.3 the
       specification bounds the lead on the routed design at 25 to 55 ps (Clock network),
       and the placement stage puts each macro clock gate beside its pin, since a gate
       left 38 um away set one pin 18 ps late at the tree stage.
     - Sign-off's func and capture hold at FF on every macro input; the tree stage's
       macro clock report (4_cts_macro_clocks.txt), which stops the stage on a pin more
       than 15 ps from its target; the clock insertion report's check macro_lead on the
       final database (in make signoff), shown failing with the bound moved to 60 to
       70 ps on run 23's database. Run 16's leads at FF were 35.9 to 56.0 ps (against the
       tree stage's means); run 23's, against the routed means, 40.4 to 50.5 ps, and
       run 25's 32.0 to 46.6 ps, and run 26's (release 1.3) 32.3 to 46.2 ps.
   * - D2
     - The specification gives no clock slew limit, and the delay line in the shift path
       is the likeliest place to break one.
     - serious
     - The SDC sets no clock-path transition limit. Sign-off holds clock pins to 60 ps at
       TT, and the release holds every clock-network pin to 150 ps at SS in func and in
       shift, the delay line included.
     - Sign-off's clocks item (clock-pin slew at TT); ``make clock-report``, which reads
       every clock-network pin from both clock ports in both modes and counts the pins over
       150 ps.
   * - D3
     - As written, the scan_clk port could drive mux 0 and the delay line's first cell
       directly, the case that sign-off refused for clk in run 15.
     - serious
     - None in run 16 (release 1.1). Its scan_clk port drives group 0's mux (B1) and the
       delay line's first cell, both beside the port, and sign-off's electrical item passes
       it, since one of the two loads is a delay cell. From run 17 the tree stage puts one
       BUFx12 ahead of both loads, which every group's shift clock passes.
     - The loads of the scan_clk port net on the final database (run 16: the mux and the
       delay cell; run 17: the buffer alone); the stagger check, which run 17 passed at
       305.9 ps.
   * - D4
     - The balance is judged at TT on placement parasitics, while the checks that rest on
       it bind at SS and FF.
     - serious
     - None beyond the balance. The groups' means at every corner are reported on the
       routed design.
     - The own clock insertion report (each group's mean at SS, TT and FF); sign-off's port
       window at every corner; sign-off's func and capture setup at SS and hold at FF.
   * - D5
     - A scan shift after a key install unloads the key capture register, rk0 and H on
       scan_out. Scan entry clears nothing.
     - serious
     - Closed in release 1.3 by secure test entry (*TXSEC specification*, Secure test
       entry): the chains are flushed and the macros cleared at scan_mode's rise, scan_out
       is gated until the clear has finished, and a slot lock and a port lock cover the
       exit from test. T1 to T5 below list the cases of that change.
     - The secure entry test on the stitched netlist in CI and on the final netlist in
       make signoff, each of its parts seen to fail on release 1.2.1's netlist; the scan
       check's scan_out_gates, scan_shift and flush_length items; sign-off's faults check.
       On run 27, release 1.3.1's closing run, all seven parts passed on the final netlist
       and each of the six planted faults failed the test.
   * - D6
     - The ECO keeps its clock swaps on setup, hold and shift hold, and leaves the stagger,
       the balance and the macro lead to the final checks.
     - minor
     - The ECO's clock swaps stay within two or three levels of the leaves, below the
       trunks, the balance and the macro branches.
     - The stagger check after the ECO (250 ps at every corner); sign-off's port window and
       hold.
   * - D7
     - The last common point of any path between two groups is the port buffer, so OCV acts
       on the muxes, trunks and trees of both.
     - minor
     - Shorter trees put less delay under OCV.
     - Sign-off's func and capture setup at SS and hold at FF; the hold-buffer check.
   * - D8
     - The delay line's steps were set for the old trees. With the groups balanced after
       the muxes, pair 0 and 1 loses the offset that gave it its margin.
     - minor
     - The delay line stays as it is unless the stagger report asks for a retune.
     - The tree stage's stagger report (259.0 ps at every corner) and the stagger check on
       the routed design.
   * - D9
     - The macro gates are open through shift, so the macros are clocked on every shift
       edge.
     - minor
     - Not acted on, as C10.
     - The shift workload IR check.
   * - D10
     - The block's clock insertion is not published for the new network.
     - minor
     - The integration notes give the insertion by group from the closing run.
     - ``make handoff``'s Liberty views, read back by OpenSTA.

Review of the spare cells and the metal-only revision
-----------------------------------------------------

Release 1.2 puts spare cells into the base layers, and release 1.2.1 closes the macro
clock gates through shift by a metal-only revision of it. The plan for both was reviewed
before the work, looking for faults where its parts meet. The findings and what covers each
are below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The revision's gate form (SE tied low, ENA gated by inverted scan_en) would fail
       the scan check, which wanted every gate's SE on scan_en, and the shift
       constraints' reason for cutting hold at ENA pins would no longer be true.
     - serious
     - The scan check accepts SE tied low only where ENA is the enable ANDed with inverted
       scan_en, on a gate that clocks macros alone. The revision's constraints are a patch
       with the reasons rewritten, and its sign-off shift constraints drop the macro-input
       cut, which no longer matches a path.
     - check-selftest: gate_scan_enable fails on SE tied low with ENA ungated, on SE on
       scan_mode and on the tied form at a gate that clocks flops, and passes on the
       gated form; the scan check on release 1.2.1's database.
   * - S2
     - Equivalence and the functional bench hold scan_en low, where the enable is
       unchanged, so only a test of its own sees the change, and random shift data can
       miss it.
     - serious
     - The macro shift test shifts data that hold every macro's ce and we high and write
       another word at the test address. It checks that no macro clock pin toggles in a
       shift and that words written in one capture read back after the shift.
     - The macro shift test fails on release 1.2's netlist, each part by itself, and on a
       half-done gate, which is also a planted fault in the revision's sign-off.
   * - S3
     - Neither clock connection of a spare flop suits the base flow: a tied clock stops the
       ECO stage and fails the scan check's clocks item, a leaf clock breaks the groups'
       quarter, and a kept spare flop stops the tree builder.
     - serious
     - Spare flops hang on leaves, in equal numbers per group (15, 15, 15 and 14), so
       every group holds exactly a quarter. The route stage's top-up flops go to groups
       with room under a quarter rounded up (run 20: 1,788, 1,787, 1,788 and 1,787). They
       are kept only from the shift stage on. The stitch stage and the scan check leave
       them off the chains by name.
     - check-selftest: flops_on_chains fails on a spare flop without the prefix and on a
       spare flop on a chain; group_sizes on release 1.2.
   * - S4
     - Routing a few nets on a routed database moves neighbouring nets and clock trunks,
       which a metal-only revision could not repair.
     - serious
     - The changed nets are routed in a scratch session from the DEF with every other net
       held as special wiring, and their wiring is spliced back.
     - The wiring comparison of release 1.2 against 1.2.1 (only the 83 changed nets
       differ, no clock net), which was seen to fail on a copy of run 17's database with a
       stub added to the clk net (tests/eco/selftest.py); the frozen check's nets_rerouted.
   * - S5
     - The settle search followed only buffers, inverters and mux selects from scan_en,
       so a path through a gate to an ENA pin was not timed.
     - moderate
     - The search follows scan_en through any combinational cell to every clock-gate ENA
       and SE pin.
     - check-settle-selftest: the settle item fails where scan_en reaches an ENA pin
       through an AND2 behind a slow chain.
   * - S6
     - The enable slack of the macro gates would be read only after the spares were fixed.
     - moderate
     - The macro gates' enable slack was read on run 17 (53.4 ps at worst at SS), and each
       gate has a cluster of SLVT spares beside it.
     - The revision's record: each gate's slack at SS before the change and the distance
       to the spares it took.
   * - S7
     - The scan_en tree had no slew room for extra wire (281.4 of 320 ps in run 16).
     - moderate
     - Spare SLVT buffers on the 12 scan_en nets of highest slew. The worst scan_en pin
       slew is a target of the revision.
     - Sign-off's electrical check on release 1.2.1, and the scan_en slew report (``make
       scan-en-slew``, ``make REVISION=1 eco-scan-en-slew``) on both releases in the
       revision's targets table.

The PN pipeline model covers the PN read-increment-write pipeline for back-to-back MPDUs of
one slot and for PN set, install and delete between them, which the requirements list as a
known risk. The message model covers the key install against jobs in flight. Both pass, and
their variants without the write-stage forward, without the bypass and with a stale idle
report fail, as *TXSEC specification* states under Models. Each counterexample they find
becomes a bench test.

Review of secure test entry
---------------------------

Release 1.3 answers case D5 in the RTL and the stitch stage, and takes release 1.2.1's macro
clock gates into the RTL. The plan was reviewed before the work for ways in which the block
could pass its tests and still leak keys, at mode changes and at the limits of the tests.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - scan_out carries key bits in functional mode, since each port follows its chain's
       tail in every mode (z_value is linear in H with public digits).
     - serious
     - Each scan_out port passes an AND gate, placed by the stitch stage, that opens only
       with scan_mode high and the clear finished.
     - Part 1 of the secure entry test (scan_out on every clk edge during traffic); the
       scan check's scan_out_gates item and its self-test; the planted fault with one
       port ahead of its gate.
   * - T2
     - The RTL has no chains, so an RTL test of the property proves nothing, and release
       mutants run only the locked bench with scan_mode at 0.
     - serious
     - The property is tested on the stitched netlist in CI and on the final netlist in
       make signoff. The clear's modules are kept from mutants, with that reason, and the
       faults are planted in netlists.
     - Sign-off's faults check on each planted fault.
   * - T3
     - An oracle that looks for listed registers and key windows misses derived state and
       unlisted registers such as the ingress beat and skid registers.
     - serious
     - Every sequence runs with two key sets in the same slots, and the scan_out and
       output streams must match outside ciphertext and keystream words. One sequence
       enters test in the cycle after an install's last beat.
     - Parts 1 to 6 of the secure entry test, each seen to fail on release 1.2.1.
   * - T4
     - A clear that runs on through a shift, or that a frame or an install in flight can
       undo, skips addresses or leaves round keys readable.
     - serious
     - The clear's counter stops while scan_en is high, every flop shifts on clk while it
       runs, and the macro ports take the clear's writes with the units' ports cut off.
     - Parts 2 to 4 of the secure entry test (scan_en raised at the first, a middle and
       the last cycle; entry mid-install, mid-expansion, during H and mid-frame; captures
       of every bank address); the planted faults for a counter that runs in shift and a
       bank left one address short.
   * - T5
     - After test, slots can read as installed over cleared keys, since a shift can set
       the slot valid bits.
     - serious
     - A keys-cleared flag off the chains closes every slot until a reset. A session left
       before its clear finished closes the streams until a reset.
     - Part 5 of the secure entry test (ones in every slot valid bit, test left without a
       reset); the planted fault with the flag cut from the slot check.
   * - T6
     - While the clear shifts the chains, the PN store's write enable, slot and fields come
       straight from the PN unit's write-stage flops, so chain data, key bits of the
       ingress beat register among it, is written into the store and later reported by
       slot reads and drop status.
     - serious
     - The store's write and read clock gates are closed by clearing as well as scan_en, so
       the clear neither writes nor reads it. Every other macro takes its ports from the
       clear, and no flop off the chains takes data from a scan flop.
     - Part 7 of the secure entry test (entry in the cycle after a GCMP-256 install's last
       beat, then every slot read and a frame to a slot never installed, with and without
       the reset), which fails on release 1.3's stitched netlist; the planted fault that
       puts the store's gates back on scan_en alone.
