Run 16: release 1.1
===================

Run 16 is the closing run of release 1.1. It took the RTL of commit a9c7573 and the
flow of commit e95fa2f from an empty build folder through to GDS at 8 threads, and
``make signoff SIGNOFF_FLAGS=--record`` signed it with signoff/pending empty:

    SIGNOFF PASS txsec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed. ``signoff run signoff/txsec.toml --release`` on the same
databases gave the release verdict below. ``make clock-report``, ``make handoff`` and
``make ir-report`` ran on the final database.

What changed from run 15
------------------------

Run 15 left the clk port driving the four group muxes with no buffer, which sign-off's
electrical check refused. A tree-stage trial with one BUFx12 back at the port put the
balanced mean 18 ps higher at SS, which would have taken the routed mean near 404 ps.
Run 15's clock path by stage pointed at what could come back:

- The group mux, the RTL's AO22x1 (RVT), took 38.3 ps at SS in every group, and its slow
  edge cost the first trunk buffer more. The tree stage now takes the four muxes to
  AO22x2 (SLVT). Into a BUFx12 at SS the kit's tables give 47.2 ps for the old cell and
  24.8 ps for the new one. The muxes are fixed cells, so each is freed, legalised in its
  wider footprint and fixed again.
- The trunk buffers went from LVT to SLVT BUFx12, about 17% faster at their load.
- The group balance went after the macro branches, with a choice of cell at each step
  (see the trials below).
- The route stage repairs data nets against a 30% slew margin in place of 20%, since
  run 15's worst data net came out of extraction at 291.3 ps.
- The ECO's spread round got a second, one-sided pass for a group still wider than 88 ps.
  Run 16 did not need it.

Trials of the tree stage
------------------------

The tree stage ran three times on run 16's stitched database.

.. list-table::
   :header-rows: 1

   * - Start
     - Balance
     - Mean at SS after the balance
     - Outcome
   * - 1 (d1aa4da)
     - BUFx4 steps at TT, before the macro branches
     - 390.9 ps
     - The branches then put groups 0, 2 and 3 12 to 17 ps after group 1 at TT. 55 of
       group 0's port registers stood beyond 85% of the window from the mean of all, and
       their hanging moved buffers in every one of four rounds. Several buffers shared one
       tree net 60 to 110 um away, whose extra wire slowed its other loads, and 162 port
       registers ended outside the window. Stopped during repair.
   * - 2 (f5816c5)
     - BUFx4 steps at TT, after the branches
     - 400.9 ps
     - One BUFx4 at a trunk's end costs about 30 ps at TT, more than any group lacked, so
       groups 0, 2 and 3 ended 17 to 19 ps after group 1. Stopped after the balance.
   * - 3 (e95fa2f)
     - each step tries BUFx4 (LVT), BUFx4, BUFx8 and BUFx12 (SLVT) and none
     - 381.4 ps
     - Each early group took one SLVT BUFx12 and ended within 0.6, 5.7 and 0.5 ps of
       group 1 at TT. 18 port registers needed a buffer of their own, two buffers served
       them, and none was outside the window after. Kept.

The balance step's log on the third start:

    clock: u_clk_mux2.u_mux balance step 0 with BUFx4_ASAP7_75t_L leaves -18.6 ps at TT
    clock: u_clk_mux2.u_mux balance step 0 with BUFx4_ASAP7_75t_SL leaves -13.3 ps at TT
    clock: u_clk_mux2.u_mux balance step 0 with BUFx8_ASAP7_75t_SL leaves -7.2 ps at TT
    clock: u_clk_mux2.u_mux balance step 0 with BUFx12_ASAP7_75t_SL leaves -5.7 ps at TT

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS
     - SS hold
     - FF hold
     - Notes
   * - Clock tree, after repair
     - 0.0 ps
     - -23.9 ps
     - -18.1 ps
     - placement parasitics; register insertion 380.7 / 284.5 / 230.9 ps mean at SS / TT / FF
       (run 15: 407.4 / 296.9 / 234.7 without the port buffer); 7 buffers taken off the clk
       net, one BUFx12 kept at the port, 6 trunk buffers, 3 balance buffers, 7 macro
       branches with 11 delay buffers; every macro clock pin within 8 ps of its target at FF
   * - Tree-stage stagger (4_cts_stagger.txt)
     - 
     - 
     - 
     - smallest pair 306.3 ps at FF (groups 0 and 1), 312.6 ps for groups 1 and 2, against
       259.0 ps; 383.1 ps at TT and 523.0 ps at SS at the least
   * - Shift stage (func mode after it)
     - 0.0 ps (latches)
     - +21.5 ps
     - +10.0 ps
     - shift mode: hold +37.4 ps SS, +15.0 ps FF
   * - Global route, repaired
     - 0.0 ps (latches)
     - +29.2 ps
     - +14.5 ps
     - 2 hold leftovers under 9 ps took delay cells
   * - Detailed route, extracted
     - 0.0 ps
     - +5.9 ps
     - +1.8 ps
     - 0 router violations; shift hold +31.5 ps SS, +12.1 ps FF; 35 slew violations on the
       scan_en tree (hold11330 driving SE pins at 338.4 ps)
   * - ECO
     - 0.0 ps (latches)
     - +21.2 ps
     - +7.8 ps
     - 7 threshold swaps: 1 hold, 1 clock buffer for hold, 4 for the spread, 1 slew driver
       (hold11330 from 338.4 to 275.7 ps); the shift check undid nothing

The spread round took group 1 from 88.6 to 84.5 ps and group 2 from 88.4 to 78.7 ps at
SS. The second pass had no group to work on.

The macros were hung 40 ps ahead of their group's mean at FF on placement parasitics. On
the routed design (own clock insertion report) group 2's banks lead by 35.9 to 37.3 ps and
group 3's macro pins by 35.9 to 39.2 ps, while group 0's lead by 42.4 to 56.0 ps, since
routing put group 0's registers later than the tree stage had them. Four of group 0's pins
stand beyond the tree stage's 15 ps bound. A longer lead gives the macro inputs more hold
and takes setup from the paths into the macros, whose worst at SS is +9.9 ps (at a group 2
bank).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran the sign-off command whole and every own check
on the final database. All passed, and runs/signoff.csv was renewed. The release run:

    SIGNOFF PASS txsec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lines from sign-off's report:

    slack      hold/func/FF        0.007844 ns (at least 0), u_aes.current_left[4]_reg/QN to u_aes.u_unit0.b_term_a[83]_reg/SI
    slack      hold/shift/SS       0.021225 ns (at least 0), u_aes.u_unit0.a_state[91]_reg/QN to u_aes.u_unit0.b_term_a[104]_reg/SI
    clocks     port_skew/func/SS   0.034364 ns (at most 0.044445), u_aes.u_key_expand.key_b[90]_reg/CLK at 0.3276, mean 0.362
    clocks     slew/func/TT        50.189 ps (at most 60), hash_valid_reg/CLK; 0 of 7107 pins over
    electrical port_buffers        0 ports meet logic with no buffer or pad between
    power      total               50.94 mW on the run test=workload, mode func, corner TT
    ir         drop/VDD            1.112 % (at most 2.4)

Targets of release 1.1
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run 14 (1.0)
     - Run 16 (1.1)
     - Source
   * - Clock insertion at the registers, mean at SS
     - at most 400 ps
     - 502.1 ps
     - 361.9 ps (TT 272.9, FF 222.6)
     - own clock insertion report
   * - Spread within a group at SS
     - at most 90 ps
     - 98.9 to 113.1 ps
     - 53.7 to 84.5 ps
     - own clock insertion report
   * - Clock-network slew at SS, func and shift
     - at most 150 ps
     - 303.6 ps
     - 111.6 ps at clkbuf_leaf_19_clk2_regs/A, in both modes
     - ``make clock-report``
   * - Clock-pin slew at TT
     - at most 60 ps
     - 48.5 ps
     - 50.2 ps
     - sign-off
   * - Functional power at TT
     - at most 92.5 mW
     - 97.36 mW
     - 50.94 mW
     - sign-off
   * - Standard-cell area, utilization
     - at most 7,600 um2, within 1 point of 46%
     - 7,777.8 um2, 46.6%
     - 7,413.4 um2, 45.5%
     - own layout and floorplan checks
   * - Func and capture hold at FF
     - at least +5 ps
     - +2.9 ps
     - +7.8 ps
     - sign-off
   * - Shift hold at SS and FF
     - at least +5 ps
     - +21.5, +6.7 ps
     - +21.2, +7.8 ps
     - sign-off
   * - Stagger between adjacent groups
     - at least 250 ps, none below 259.0 ps
     - 259.0 ps
     - 312.2 ps at FF, groups 1 and 2 (routed; the tree stage read 306.3 ps for groups 0 and 1)
     - own stagger check
   * - Port registers' offset from the mean
     - at most 40.0 ps
     - 42.7 ps
     - 34.4 ps at SS
     - sign-off
   * - Data-net slew at SS
     - at most 290 ps
     - 299.6 ps
     - 262.9 ps at _69531_/A
     - ``make clock-report``
   * - Worst setup at a flip-flop or macro at SS
     - at least +5 ps
     - +12.9 ps
     - +9.9 ps at u_aes.u_bank3.u_ram/wd_in[98]
     - ``make clock-report``

Power
-----

``make clock-report`` split sign-off's power run (the functional workload at TT). Its
totals are 0.3 mW under sign-off's, since the kit's macro views carry no activity through
their read arcs here.

.. list-table::
   :header-rows: 1

   * - Class (TT, functional workload)
     - Run 14
     - Run 15
     - Run 16
   * - Clock network (tree cells, gates, register and macro clock pins)
     - 63.62 mW
     - 18.64 mW
     - 18.71 mW
   * - Registers apart from their clock pins
     - 2.14 mW
     - 2.20 mW
     - 2.20 mW
   * - Combinational logic
     - 11.46 mW
     - 9.94 mW
     - 9.88 mW
   * - Macros apart from their clock pins, with the fixed 18.4 mW
     - 19.87 mW
     - 19.87 mW
     - 19.87 mW
   * - Total (sign-off)
     - 97.09 mW (97.36)
     - 50.65 mW (50.94)
     - 50.65 mW (50.94)

``make ir-report`` gave the static drop at TT of both workloads at 1.25 times their
power, fed at the bumps of the SoC map:

.. list-table::
   :header-rows: 1

   * - Workload
     - Power at 1.25 times
     - VDD
     - VSS
   * - GCMP-256 at full rate
     - 63.26 mW (run 14: 121.3)
     - 1.39% (2.76%)
     - 1.24% (2.53%)
   * - Shift, alternating pattern
     - 53.08 mW (53.5)
     - 0.95% (0.95%)
     - 0.83% (0.84%)

On the alternating map the functional drop is 1.63% (VDD) and 1.57% (VSS). The maps are
r16_ir_func_vdd.png, r16_ir_func_vss.png, r16_ir_shift_vdd.png and r16_ir_shift_vss.png.

Clock path by stage
-------------------

Stage delays to the median register of each group, ps at SS, with the power split
(``make clock-report``). The port buffer costs 22.6 ps and the SLVT mux 19.8 ps, against
run 15's 38.3 ps for the mux alone.

Run 16:

.. include:: r16_clock_network_excerpt.rst

Run 14 (the "before" of this release):

.. include:: r14_clock_network_excerpt.rst

Pictures
--------

.. image:: r16_final.png

.. image:: r16_place_clock.png

.. image:: r14_place_clock.png

.. image:: r16_place_groups.png

.. image:: r16_place_units.png

The clock pictures are run 16's and run 14's (``make place-pictures``). Run 16's trunks
leave the muxes at the middle of the south edge for each group's middle, and the macro
branches run from the trunk ends to the macros.

Not run or not done
-------------------

- The tree stage was started three times, as the trials above say. The first two were
  stopped by hand.
- A trace of the first start's port hanging was run by hand on its hung database
  (4_1_hung.odb), outside the flow, to find which tree nets the buffers took.
- The review of this structure found the scan_clk port driving group 0's mux and the
  delay line's first cell with no buffer between (D3 in the review table). Sign-off's
  electrical check passes it, since one of the two loads is a delay cell. Run 16 keeps it.
- A scan shift after a key install unloads key material on scan_out (D5). Not acted on.
- ``make ir-report`` was first started beside ``make handoff`` in the same build folder.
  The two makes raced on a stage's hash file and the IR report stopped before it began. It
  was run again alone. No stage was rebuilt, since the hash's content was unchanged.
