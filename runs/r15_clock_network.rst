Run 15: a shorter clock network, gated macro clocks and margin back
===================================================================

Run 15 is the first run of release 1.1. It took the RTL of commit a9c7573,
whose macro wrappers gate every macro clock pin with its access enable, from
an empty build folder through to GDS. Its tree stage was started four times,
each time on the same stitched database, as the way the macros hang on the
tree changed (below). Every stage from the tree on is that of commit 2dbf954.

Before
------

``make clock-report`` broke run 14's clock down stage by stage, from the clk
port to the median register of each group, and split the power of
sign-off's power run (the functional workload at TT).

- Group 0 was balanced ahead of its mux by four BUFx12 on the clk net, which
  the shift clock bypasses, and the tree builder put two levels of port
  buffers in front of every mux (about 57 ps at SS).
- Group 3's mux, an AO22x1, drove about 100 um of wire to its root buffer:
  134 ps in the mux and 303.6 ps of slew at the root's input at SS. Groups 1
  and 2 took 106 and 122 ps of balance buffers after their muxes to match it.
- The tree below the root took 253 to 265 ps in every group.
- Of 97.1 mW, the clock network took 63.6 mW, and 54.5 mW of that were the
  macros' own clock pins, which the macro views charge on every edge,
  enabled or not. The tree's cells took 5.4 mW, the register clock pins
  3.8 mW, the rest of the registers 2.1 mW and the logic 11.5 mW.
- Data-net slew at SS was 299.6 ps at worst (an INVx1 driving _74303_/A),
  with the clock nets left out. The worst setup at a flip-flop or macro at SS
  was +12.9 ps (u_aes.u_unit1.b_term_b[33]_reg/D).

Changes
-------

- Macro clocks. Every macro clock pin sits behind an ICGx1 with the pin's
  access enable and SE on scan_en. The wrappers' macros already skip a write
  and hold their read data with the enable low, so the function is unchanged.
- Port net. The tree builder's buffers on the clk net are removed, and the
  port drives the four muxes beside it.
- Trunks. Each mux drives a BUFx12 beside it, with a repeater every 60 um to
  the group's root. Group balance sits at the end of the trunk, where both
  modes see it.
- Macro branches. The first start hung each macro gate on the tree net whose
  arrival suited it, through a tap buffer. The nets early enough lay near the
  trunk, up to 160 um from the macros, and eight macro clock pins stayed 20 to
  44 ps after their target at FF. Each cluster of a group's macros now gets a
  branch of its own from the end of the trunk, ahead of the balance, with
  repeaters, a BUFx8 after each gate and delay buffers at the branch root. The
  third start had the gates drive their macro pins directly, with 103 ps of
  slew at FF, so the BUFx8 went after the gate.
- Leaves. A split leaf's buffers take the leaf buffer's place on its input
  net, so a split adds no level. In run 14 the registers behind split
  buffers were the latest of groups 0 and 1.
- Active edge. The flow measures each register by its active edge, as
  sign-off does. Run 14's sign-off put the lockup latches, which open on the
  falling edge, about 42 ps after the mean at SS where the flow had read them
  on the rising edge.
- Synthesis may use XNOR2xp5 and XOR2xp5. The platform's pattern for small
  drives barred them, leaving XNOR2x2 (0.594 um wide against 0.486) as the
  smallest: 7,500 of them were 1,203 um2 of run 14's 7,778 um2.
- ECO. Setup and hold margins of 7 ps, 6 ps kept from the port window's edge
  within three levels of the leaf, a spread round and a slew target of 285 ps,
  and every swap timed again in the shift constraints at SS and FF (see
  *TXSEC specification*, Sign-off).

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
     - -2.1 ps / -2.1 ps
     - -35.2 ps
     - -21.5 ps
     - estimate (placement parasitics); register insertion 407.4 / 296.9 / 234.7 ps mean at SS / TT / FF against run 14's 551.8 / 391.1 / 301.8 at the same point; 7 buffers taken off the clk net, 6 trunk buffers, 4 balance buffers, 7 macro branches with 7 delay buffers, every macro clock pin within 10 ps of its target at FF; 25 wide leaves split with the split buffers in their leaf buffer's place; 371 port registers, none outside the window
   * - Tree-stage stagger (4_cts_stagger.txt)
     - 
     - 
     - 
     - smallest pair 293.3 ps at FF (groups 0 and 1), 315.2 ps for groups 1 and 2, against 259.0 ps; 362.8 ps at TT and 491.6 ps at SS at the least
   * - Shift stage (func mode after it)
     - 0.0 ps (latches) / 0
     - +32.9 ps
     - +10.2 ps
     - shift mode: hold +37.2 ps SS, +15.0 ps FF
   * - Global route, before repair
     - -108.3 ps / -4,880.6 ps
     - +20.1 ps
     - -16.7 ps
     - 
   * - Global route, repaired
     - 0.0 ps (latches) / 0
     - +22.1 ps
     - +9.5 ps
     - 11 hold leftovers under 9 ps took delay cells, all with room; 7,432.1 um2 of cells (52,911), 465.2 um2 of hold cells, SLVT 17.1%
   * - Detailed route, extracted
     - -4.1 ps / -4.1 ps
     - -0.3 ps
     - -0.4 ps
     - 0 router violations; shift hold +34.3 ps SS, +12.7 ps FF; 35 slew violations, all on the scan_en tree (hold11393 driving SE pins at 332 ps)
   * - ECO
     - 0.0 ps (latches) / 0
     - +12.1 ps
     - +7.2 ps
     - 39 threshold swaps: 2 setup and 3 hold on data paths, 8 clock buffers for hold, 22 for the spread, 4 slew drivers (hold11393 on the scan_en tree from 332.3 to 270.5 ps); no port register within 6 ps of the window; the shift check read shift hold +34.3 ps at SS and +12.7 ps at FF on the swapped design and undid nothing

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran the sign-off command and every own
check on the final database. Every own check passed except the chain
description, whose committed copy was run 14's; it was renewed from this
run's stitched database (``make handoff-scan``) and passed on the final
database. The command failed one item:

    fail port_buffers: 1 ports meet logic with no buffer or pad between: clk

The tree stage had taken every buffer off the clk net, so the port met the
four AO22 mux inputs directly. The item went into signoff/pending, and the
command run alone again gave

    SIGNOFF OPEN txsec (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The tree stage now keeps one BUFx12 (SLVT) between the port and the muxes
(commit ffc8765). A tree-stage trial of it on run 15's stitched database
(stopped after the macro branches) put the balanced mean at 415.2 ps at SS
on placement parasitics, 18.0 ps above run 15's 397.2 ps at the same point.
Routing took run 15 about 11 ps below its tree-stage figure, so the routed
mean would come near 404 ps, over the 400 ps target. The group mux (38.3 ps
at SS) and the two-buffer trunks of groups 1 and 3 (56 and 60 ps) are where
that could come back.

Targets of release 1.1
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run 14
     - Run 15
     - Source
   * - Clock insertion at the registers, mean at SS
     - at most 400 ps
     - 502.1 ps
     - 386.4 ps (met, without a port buffer)
     - own clock insertion report
   * - Spread within a group at SS
     - at most 90 ps
     - 98.9 to 113.1 ps
     - 51.2 to 90.6 ps, group 1 over by 0.6 ps (open)
     - own clock insertion report
   * - Clock-network slew at SS, func and shift
     - at most 150 ps
     - 303.6 ps
     - 139.5 ps at leaf_split6704/A (met)
     - ``make clock-report``
   * - Clock-pin slew at TT
     - at most 60 ps
     - 48.5 ps
     - 47.9 ps (met)
     - sign-off
   * - Functional power at TT
     - at most 92.5 mW
     - 97.36 mW
     - 50.94 mW (met)
     - sign-off
   * - Standard-cell area, utilization
     - at most 7,600 um2, within 1 point of 46%
     - 7,777.8 um2, 46.6%
     - 7,432.2 um2, 45.5% (met)
     - own layout and floorplan checks
   * - Func and capture hold at FF
     - at least +5 ps
     - +2.9 ps
     - +7.3 ps (met)
     - sign-off
   * - Shift hold at SS and FF
     - at least +5 ps
     - +21.5, +6.7 ps
     - +27.3, +7.3 ps (met)
     - sign-off
   * - Stagger between adjacent groups
     - at least 250 ps, none below 259.0 ps
     - 259.0 ps
     - 296.1 ps at FF, groups 1 and 2 (met)
     - own stagger check
   * - Port registers' offset from the mean
     - at most 40.0 ps
     - 42.7 ps
     - 32.2 ps at SS (met)
     - sign-off
   * - Data-net slew at SS
     - at most 290 ps
     - 299.6 ps
     - 291.3 ps at _69070_/B2 (open)
     - ``make clock-report``
   * - Worst setup at a flip-flop or macro at SS
     - at least +5 ps
     - +12.9 ps
     - +11.1 ps at u_aes.u_bank3.u_ram/wd_in[104] (met)
     - ``make clock-report``

The spread miss is group 1's keystream entries. The ECO's spread round swaps
up to two levels above a register, and the latest group 1 register,
u_ks_buffer.entry_data[958], stayed 48.6 ps after its group's mean with its
leaf split buffer and parent already at SLVT. The data-net miss is
place4388, a BUFx5 already at SLVT after the slew round, driving _69070_/B2.
Both need a cell of another size, which the threshold-only ECO does not
place.

Power
-----

The macros' clock pins were most of run 14's power. Gated by their enables,
they fall with the access rate of the functional workload. ``make
clock-report`` on run 15 (its totals are 0.3 mW under sign-off's, since the
kit's macro views carry no activity through their read arcs here):

.. list-table::
   :header-rows: 1

   * - Class (TT, functional workload)
     - Run 14
     - Run 15
   * - Clock network (tree cells, gates, register and macro clock pins)
     - 63.62 mW
     - 18.64 mW
   * - Registers apart from their clock pins
     - 2.14 mW
     - 2.20 mW
   * - Combinational logic
     - 11.46 mW
     - 9.94 mW
   * - Macros apart from their clock pins, with the fixed 18.4 mW
     - 19.87 mW
     - 19.87 mW
   * - Total (sign-off)
     - 97.09 mW (97.36)
     - 50.65 mW (50.94)

Clock path by stage
-------------------

Stage delays to the median register of each group, ps at SS, with the power
split (``make clock-report``).

Run 14:

.. include:: r14_clock_network_excerpt.rst

Run 15:

.. include:: r15_clock_network_excerpt.rst

Pictures
--------

.. image:: r15_final.png

.. image:: r15_place_clock.png

.. image:: r14_place_clock.png

.. image:: r15_place_groups.png

.. image:: r15_place_units.png

The clock pictures are run 15's and run 14's (``make place-pictures``). Run
14's group 3 mux drove its root across the die, and group 0's balance stood
ahead of its mux; run 15's trunks leave each mux for the group's middle, and
the macro branches run from the trunk ends to the macros.

Not run or not done
-------------------

- ``signoff run --release``, ``make handoff`` and ``make ir-report`` were not
  run on run 15, since it is not signed off.
- The tree stage's port-buffer fix is committed but not yet run.
- The tree stage was started four times on the same stitched database. The
  first start hung the macro gates through tap buffers and stopped with eight
  macro clock pins 20 to 44 ps late at FF. The second, with the branches,
  stopped on the parasitics that the gates' reconnection left stale ahead of
  insert_buffer. The third stopped with five macro pins more than 15 ps late,
  the gates driving the macro pins directly. The grid stage was run twice as
  well, since the active-edge change reached a script it reads.
- A stagger report run by hand beside the flow made the flow's own copy read
  half-written logs, and the flow stopped once before the shift stage.
- The ECO stage stopped twice before it finished, on the tree builder's dummy
  loads, which drive no net, and on a read pipe to the shift sessions whose
  output was redirected. A trial on run 14's routed database had stopped on a
  macro hold endpoint, which has no CLK pin, before this run's ECO began. Each
  was fixed and the stage run again from the routed database.
