TXSEC integration notes
=======================

TXSEC sits between the transmit queue manager (west) and the framer (east) of one radio, and
the SoC carries three instances. It has one functional clock, one reset and a scan interface
to the SoC test controller. These notes give what the SoC must provide around the block.
The ports and packet rules are in *TXSEC interface*, and the design in
*TXSEC specification*.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 24 16 36 24

   * - Ports
     - Modes
     - Budget outside the block
     - Timed against
   * - s_axis_*
     - func, capture
     - 400 ps in and out
     - clk
   * - m_axis_*
     - func, capture
     - 578 ps (65% of the period) in and out
     - clk
   * - scan_in, scan_out
     - shift
     - 2.0 ns (40% of 5 ns) in and out
     - shift_clk0
   * - scan_in, scan_out
     - func, capture
     - 356 ps (40% of the clk period) in and out
     - clk
   * - Other inputs
     - shift
     - held static
     -
   * - Other outputs
     - shift
     - 2.0 ns (40% of 5 ns)
     - own group's shift clock
   * - rst_n
     - all
     - asynchronous, synchronised inside
     -

Every input is modelled with a BUFx2 driver and every output with a 5 fF load. The ingress
pins are on the west edge, the egress pins on the east edge, and clock, reset and test pins
on the south edge. The framer computes the FCS in the same cycle, which is why the egress
budget is 65%. m_axis_tready reaches only five flops and one clock-gate enable in the output
stage at the east edge.

Queue manager
-------------

- After a reset the block discards every beat up to and including the first beat with
  tlast. The queue manager sends a one-beat no-op configuration packet before anything
  else. If it was in the middle of a packet when the reset came, it may finish that packet,
  which is discarded, and then sends the no-op.
- A reset invalidates every key slot and leaves the PN counters unspecified. The queue
  manager installs every key again. A key install sets the counter to 0, so when a key is
  installed again the queue manager follows it with a PN set to the last PN used with that
  key, before any MPDU of the slot. A (key, PN) pair must never be used twice, and a PN set
  below the last PN used with the key breaks that, because the block does not check it.
- A key is installed in one slot only, because each slot counts its own PNs.
- For the rate-buffer guarantee the queue manager offers the packets of a PPDU without
  gaps, with MPDUs of at most 11,454 bytes, at most one key install and at most 64 beats of
  other configuration packets, and no configuration packet with a wrong length, an unknown
  opcode or the reserved kind. A key install holds s_axis_tready low for up to about 105
  cycles (estimate).
- Status packets wait while a PPDU is open and the block holds eight. A queue manager that
  keeps at most eight slot reads outstanding never loses one. Events beyond that are
  counted in the next status packet sent.

Framer
------

- The framer pulls each PPDU at no more than the PHY's rate, 11.5 Gbit/s or 1.28 bytes a
  cycle, counted from the PPDU's first beat as *TXSEC interface* states under Rates. The
  rate buffer then keeps m_axis_tvalid high inside the PPDU. A framer that pulls faster can
  see tvalid drop inside a PPDU.
- tuser[3] on an MPDU's last beat marks a dropped or aborted MPDU. The framer corrupts that
  MPDU's FCS, so that the receiver discards it, and keeps the PPDU going.
- tuser[0] marks a status packet. Status packets are not PHY data and go to the queue
  manager's status path.
- A reset can close m_axis in the middle of a PPDU. The framer then discards that PPDU. It
  knows of the cut from the reset if it shares rst_n with the block. Otherwise the next beat
  tells it, as long as the queue manager begins again with a new PPDU. That beat either
  starts a PPDU (tuser[1]) or belongs to a status packet (tuser[0]), and neither can occur
  inside an open PPDU. A drop of
  tvalid alone does not mark a cut, because a framer that pulls faster than the PHY can see
  one too.

SoC test controller
-------------------

The block has three modes, selected by scan_mode and scan_en.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - scan_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - clk at 1.125 GHz
   * - shift
     - 1
     - 1
     - scan_clk at 200 MHz, staggered inside by group
   * - capture
     - 1
     - 0
     - clk at 1.125 GHz

The controller must keep to these rules.

- Both clocks are stopped while scan_en changes, and stay stopped for one scan_clk period
  (5 ns) after it. The clock muxes switch on scan_en, and a change with a clock running
  could clip a clock pulse. scan_en reaches the last scan flop through a buffered tree
  with hold delay cells, about 3.1 ns after the port at the slow corner (run 8), so a clock
  edge sooner than that after the change would find some flops still in the other mode.
- scan_clk is high for at least 2.4 ns of each period. The lockup latches at the heads of
  the chains of groups 1 to 3 are open while group 0's clock is low, and a shorter high
  phase opens them before group 3 has taken its bit. The shift constraints give scan_clk
  that waveform.
- Functional inputs (s_axis_*, m_axis_tready, rst_n) are held static during shift. The
  shift constraints assume so.
- All 24 scan_in ports are driven, and all 24 scan_out ports sampled, on one scan_clk
  edge. They are timed against group 0's shift clock at 40% of the shift period. scan_in may
  change up to 2.0 ns after the edge, and scan_out is valid 3.0 ns after it.
- Both clocks stay stopped for at least one scan_clk period (5 ns) after scan_mode rises,
  as after a change of scan_en, because scan_mode reaches the macro ports and the scan
  enable of every flop through logic alone. The controller then applies at least 2,048
  clk cycles with scan_en low and then 8 more, before the first shift or capture. The
  block clears its key state in that time (see `Test access and keys`_), and scan_out
  holds 0 until it is done. scan_en may rise during the clear, which then pauses.
- In scan_mode the internal reset is held inactive, so rst_n has no effect in test. Before
  functional traffic after a test, scan_mode and scan_en return to 0 and rst_n is held low
  for at least 16 clk cycles, because every flop holds scan data. Every key must then be
  installed again.

From release 1.2.1 on, the SRAM macros see no clock edge while scan_en is high, so a shift
leaves their contents alone. A word written in one capture can be read back in a later
capture after a full shift, which RAM-sequential patterns need. In releases 1.2 and before,
every shift edge clocks every macro and writes whatever the chains hold. Release 1.2 and
later also carry spare cells, named spare_*, which are outside the chains. Their flops count
in the shift groups, and the chain description lists only the chained flops.

Inside the block the four shift groups take scan_clk from one shared delay line, each
adjacent pair at least 250 ps apart at the flops. Group 0 takes it without delay and group 3
latest. On run 8's routed design the flops of group 0 took the edge 306 to 459 ps after
scan_clk and those of group 3 2,352 to 2,832 ps after it at the slow corner (163 to 247 ps
and 1,381 to 1,652 ps at the fast corner), figures that the stagger check measures on each
routed design. The chains of groups 1 to 3 start with
a lockup latch clocked by group 0's clock, so the controller sees 24 chains that all shift
on one edge.

Scan chains
~~~~~~~~~~~

There are 24 chains, six in each of the four groups, balanced within 5%. Chain c of group g
is on scan_in[6g + c] and scan_out[6g + c]. The two reset synchroniser flops and the 14
flops of the secure entry unit (u_secure) are the only flops outside the chains.

The flow writes the chain description with the hand-off views, after the chains are
stitched and reordered in placement. It gives, for each chain:

- its index, scan_in and scan_out ports, and shift group
- its length in flops
- whether it starts with a lockup latch, and the latch instance
- its flops in shift order, by instance name

It also gives the mode settings above, the test-entry sequence (scan_mode up with both
clocks stopped, 5 ns settle, then at least 2,048 + 8 clk cycles with scan_en low and scan_in
at 0 before the first shift or capture) and the exit (scan_mode and scan_en at 0, then rst_n
low for at least 16 clk cycles). Each group's stagger comes from the stagger check on
the same routed design, not from the description. The controller's patterns are built from
that description, not from the RTL.

Hand-off views
--------------

The SoC takes the block from the views that ``make handoff`` writes into the build folder's
``handoff`` directory, all from the finish stage's final routed database. Each view is read
back once by the kind of tool that will use it, and a view that cannot be read is deleted and
stops the target. ``MANIFEST.txt`` lists each view with its size and the tool that read it.
The sessions run one after another and each needs up to 3 GB, so ``make -j`` is best left
out here.

.. list-table::
   :header-rows: 1
   :widths: 20 24 16 40

   * - View
     - Files
     - Mode, corner
     - Read back by
   * - Layout
     - txsec.gds
     -
     - KLayout: top cell txsec, outline equal to the die, fillers as placed in the DEF
   * - Abstract
     - txsec.lef
     -
     - OpenROAD read_lef into an empty database: pins by edge and layer, supply pins,
       obstructions
   * - Timing model
     - txsec_ss.lib, txsec_tt.lib, txsec_ff.lib
     - func at SS, TT, FF
     - OpenSTA read_liberty: the LEF's signal pins, clk a clock, setup and hold arcs on every
       s_axis and m_axis input and a clock-to-output arc on each of their outputs
   * - Netlist
     - txsec.v
     -
     - OpenSTA read_verilog and link_design with no black box
   * - Power netlist
     - txsec_pg.v
     -
     - Yosys read_verilog and hierarchy, with VDD and VSS ports
   * - Parasitics
     - txsec_ss.spef, txsec_tt.spef, txsec_ff.spef
     - SS, TT, FF
     - OpenSTA read_spef on txsec.v, every driver with a load annotated
   * - Constraints
     - txsec_func.sdc, txsec_shift.sdc, txsec_capture.sdc
     - func, shift, capture
     - OpenSTA read_sdc on txsec.v with no warning, and no file named in the text
   * - Chain description
     - txsec_scan_chains.txt
     -
     - not read back (written by ``make handoff-scan`` from the final database)

We note the following about the views.

- The GDS is the finish stage's own. ASAP7 needs no metal fill, and the filler cells are
  already in it. The SRAM macros (fakeram_256x128, fakeregfile_128x64, fakeregfile_64x64)
  are empty cells, because the kit gives them LEF views only, so the SoC merges their
  layouts.
- In the LEF, the s_axis pins are on the west edge and the m_axis pins on the east edge,
  both on M4, and the clock, reset and test pins are on the south edge on M5. VDD and VSS
  are pins on M8 and M9, and the obstructions cover M1 to M7 over the extent of the block's
  shapes, which ends 0.57 um short of the north edge. OpenROAD's write_abstract_lef gives
  the supplies on M9 only and obstructs M8, M9 and the implant layers as well, so the flow
  cuts the obstructions back to M1 to M7 and adds the M8 straps to the supply pins.
- Each timing model is written in an OpenROAD session with only its own corner loaded. With
  several corners loaded, the fast model gets the slow clock-to-output, which hides hold
  misses at the top. The models are written from the functional SDC without its driving
  cells, because the model writer counts the clock port's driver into every arc. They carry
  no derate and no port budget, so the SoC applies its own.
- The models hold the block's clock tree as min_clock_tree_path and max_clock_tree_path on
  clk, so setup and hold are given at the clk pin and the SoC's tree must allow for that
  latency (see `Clock insertion`_). VDD and VSS are supply pins at each corner's nominal voltage (0.63, 0.70 and 0.77 V at
  SS, TT and FF).
- txsec.v holds the logic cells only. Fillers and taps have no signal pins and no Liberty
  view, so they are left out there and kept, with every supply connection, in txsec_pg.v.
- The kit has one set of extraction rules, so the three SPEF files hold the same parasitics.
- The project's SDC files place the port budgets against the mean clock arrival with a
  procedure of the sign-off setup, which the SoC does not have. The hand-off SDC files are
  the constraints as read on the final design: each budget names its reference register's
  clock pin, the clocks are propagated, and nothing is sourced. They are in ps and fF. The
  reference register is chosen on the layout, so these files belong to one layout only.
- The chain description is the committed one in ``handoff/``, renewed by
  ``make handoff-scan`` from the final database.

Clock insertion
---------------

The SoC balances its clock tree against the block's insertion delay from the clk pin to the
register clock pins. The table gives it by shift group, as the own clock insertion report
reads it on release 1.2.1's routed design (run 21) with its extraction (rising edge of clk,
midway between early and late). The clk pin drives one BUFx12 at the middle of the south
edge, which drives the four group muxes. The macros are clocked ahead of the registers on
purpose, to leave their inputs hold margin. The groups count their spare flops. Release 1.0
(run 14) had 433.5 / 502.1 / 570.6 ps at SS, 310.8 / 359.7 / 421.1 ps at TT and 240.2 /
280.2 / 334.8 ps at FF at the registers, and release 1.1 (run 16) 322.2 / 361.9 / 412.8 ps,
241.5 / 272.9 / 319.8 ps and 195.5 / 222.6 / 267.0 ps.

.. list-table:: Clock insertion at the registers, run 21 (ps, min / mean / max)
   :header-rows: 1

   * - Clock pins
     - SS
     - TT
     - FF
   * - Group 0 (1,806)
     - 305.7 / 358.4 / 398.2
     - 226.9 / 270.0 / 298.6
     - 183.8 / 220.2 / 244.9
   * - Group 1 (1,787)
     - 321.8 / 364.0 / 405.9
     - 241.1 / 273.6 / 312.0
     - 195.2 / 222.3 / 259.1
   * - Group 2 (1,788)
     - 339.2 / 369.1 / 407.4
     - 253.9 / 277.0 / 310.4
     - 206.1 / 225.2 / 255.8
   * - Group 3 (1,787)
     - 320.4 / 355.1 / 398.2
     - 240.3 / 268.3 / 303.4
     - 195.6 / 219.4 / 250.4
   * - All registers (7,168)
     - 305.7 / 361.6 / 407.4
     - 226.9 / 272.2 / 312.0
     - 183.8 / 221.8 / 259.1
   * - Macro clock pins (18)
     - 259.4 / 280.9 / 308.5
     - 198.3 / 213.4 / 233.5
     - 164.4 / 175.2 / 190.9

The port budgets count from the mean arrival at the registers, so the SoC should balance its
tree to the mean of each corner. ``make check-clock-insertion`` writes the table again for
another routed design.

In release 1.1 (run 16) the scan_clk pin drives group 0's mux and the first cell of the delay
line directly, both beside the pin, and the SoC's test clock sees those two input pins as
its load. From run 17 it drives one BUFx12 ahead of both.

Test access and keys
--------------------

From release 1.3 the block keeps its keys from the scan ports on its own. When scan_mode
rises it runs a clear of 2,048 clk cycles, counted only while scan_en is low. Every scan
flop then shifts on each clk edge, so the chains empty towards scan_out, and the round-key
banks, the rate buffer and the ingress FIFO are written with zeros. scan_out holds 0 in
functional mode and in test until the clear is done. The PN store is kept, neither written
nor read, because its clock gates stay closed through the clear.

On leaving test, the SoC must:

- hold rst_n low for at least 16 clk cycles with scan_mode and scan_en at 0, and
- install every key again before sending frames.

Until that reset every slot reads as not installed, so each frame gets the status packet
or drop of an empty slot. s_axis_tready and every m_axis output are held at 0 while the
clear runs, and if test is left before it has finished, until the reset.

The clear runs every scan flop at the clk rate. With scan_in toggling on every clk edge, as
the block's scan shift simulation drives it, release 1.3.1's block (run 27) draws 123 mW at
TT over the whole clear and 136.8 mW over its first 512 cycles, in which the macros are
written, against about 51 mW in functional mode (Power and bumps gives the IR drop). The SoC's supply must allow for that for 1.8 us at
each test entry; holding scan_in still during the clear should lower it (not simulated).

The SoC's lock on test access stays a second line of defence, and should still keep
scan_mode and scan_en locked while keys are loaded in the field. Releases 1.2.1 and before
have no clear: their scan_out ports follow the chain tails in every mode and a shift
unloads key material, so the lock is their only defence.

Power and bumps
---------------

The block's IR analysis assumes that each rail has its own bumps on a 50 um pitch over the
block, VDD on one grid and VSS on the same grid offset by 25 um in x and y. Each bump is a
16 um pad over the M9 straps. On the frozen die (220.8 x 157.7 um) that is 15 bumps of VDD
and 12 of VSS.

The limit is a static drop of 3% per rail at 1.25 times the power of each workload, which
is 2.4% at 1 times the power. It covers the block's own grid from the bumps to the cells.
The drop of the package, the bumps and the SoC's own levels adds to it and is the SoC's to
budget.

The IR script takes the SoC's bump map as an input and also reports the drop with VDD and
VSS alternating on one 50 um array. That map gives each rail about six bumps over the block
and roughly doubles the drop, which the early estimate puts at 4.3 to 7%, above the limit.
The SoC's bump map must therefore give each rail the 50 um pitch, or the block's IR result
no longer holds.

Run 16's sign-off reads the functional workload's drop at 1 times its power (50.94 mW at TT)
as VDD 1.11% and VSS 1.00%, against 2.4%. Release 1.0 (run 14) read 2.21% and 2.02% at
97.36 mW, before the macro clocks were gated.

Run 16's static drop at TT, fed only at the bumps of the SoC map, with each workload at 1.25
times its power (``make ir-report``; the functional activity is the bench's sustained GCMP-256
run on the final netlist):

.. list-table:: IR drop at 1.25 times the power, run 16
   :header-rows: 1

   * - Workload
     - Rail
     - Power
     - Worst drop
     - Worst spot (x, y in um)
     - Average drop
   * - GCMP-256 at full rate
     - VDD
     - 63.3 mW
     - 9.7 mV (1.39%)
     - 142.0, 104.5, at a clock buffer of u_aes.u_unit1
     - 2.0 mV (0.29%)
   * - GCMP-256 at full rate
     - VSS
     - 63.3 mW
     - 8.7 mV (1.24%)
     - 82.5, 92.9, at a delay buffer of the clk tree
     - 1.6 mV (0.23%)
   * - Shift, alternating pattern
     - VDD
     - 53.1 mW
     - 6.6 mV (0.95%)
     - 6.3, 138.9, at u_in_fifo.u_ram_even
     - 1.4 mV (0.20%)
   * - Shift, alternating pattern
     - VSS
     - 53.1 mW
     - 5.8 mV (0.83%)
     - 20.3, 16.1, at u_pn.u_store
     - 1.1 mV (0.16%)

With the macro clocks gated, the functional workload's worst spots moved from the corner
macros to the middle of the die, where the AES units' gated trees switch. The shift
workload's stay at the register-file macros in the corners, where the bump grid is sparsest.
The maps are kept with run 16's record. On the alternating map the functional drop is 1.63%
(VDD) and 1.57% (VSS), and run 14's was 3.24% and 2.88%, so the 50 um pitch per rail stays a
requirement on the SoC.

The secure entry's clear (Test access and keys) is a third workload. On run 27's final
netlist (release 1.3.1), at 1.25 times its power, the whole clear (153.8 mW) drops VDD 2.13%
and VSS 2.22%, and its first 512 cycles (171.0 mW) VDD 2.93% and VSS 2.31%, VDD's worst
spot at the ingress FIFO's even macro in the top-left corner. Both are within the 3% limit, the
write cycles with 0.07 points left, so the SoC's bump map must keep the 50 um pitch per rail
in the top-left corner in particular.

The macros' power figures used in every analysis are estimates (2.5 mW for each 256x128
bank and 1.2 mW for each register file, active every cycle).
