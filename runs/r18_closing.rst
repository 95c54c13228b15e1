Run 18: release 1.2, spare cells in the base layers
===================================================

Release 1.2 puts spare cells into the base layers (*TXSEC specification*, Spare cells) and
carries the scan_clk port buffer of run 17. Run 18 is its closing run. The design files are
those of commit 7ae4ec4, built from an empty build folder at 8 threads in a checkout of
that commit. The ECO and finish stages were built again at that commit after a first
sign-off (see below), and every stage before them is unchanged since the folder was
emptied.

``make signoff SIGNOFF_FLAGS=--record`` gave

    SIGNOFF PASS txsec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``signoff run signoff/txsec.toml --release`` on the same databases gave

    SIGNOFF PASS txsec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Of the own checks, floorplan, scan, scan-sim, xcheck, layout, stagger, insertion, pictures,
ir-shift and sources passed. Two did not.

- chains failed because handoff/ still held run 16's chain description. The chains follow
  the placement, which the spares moved. ``make handoff-scan`` renewed it from this run, and
  ``make check-handoff-scan`` on the final database then passed.
- The spare report failed on one cell. wire11086, a BUFx4f that the route stage's repair put
  on a long net in the empty lower right of the core at (157.4, 26.1) um, is 30.4 to 33.6 um
  from the nearest free spare of each kind, against the bound of 25 um. The plan was made on
  the global placement, before that buffer existed. This is listed as open.

Spare plan
----------

The place stage planned the general clusters on the global placement and the port pins::

    spare_plan: 58 clusters cover 46444 cells within 19.0 um, 59 placed, farthest cell 20.7 um from a centre
    spare_plan: farthest spare flop from a flop of its group 25.6 um (cluster 55)
    spare_plan: flops by group before 0 1772, 1 1772, 2 1772, 3 1773, after 0 1787, 1 1787, 2 1787, 3 1787
    spares: 59 general clusters, 1062 cells
    spares: 18 gate clusters, 126 cells

The shift stage put one SLVT BUFx4 beside the worst pin of each of the 12 scan_en nets of
highest slew, the first on the net behind a hold buffer that run 16 mended by a threshold
swap::

    spares: s00 beside u_job_queue.g_entry[0].entry_record[131]_reg on net11268, slew 282.3 ps
    spares: s01 beside wire11199 on net11274, slew 189.4 ps

The tree stage moved 36 of the 59 spare flops to the nearest ungated leaf of their group.
The spare report on the final database:

.. list-table::
   :header-rows: 1

   * - Kind
     - Free
     - Farthest cell from a free spare
   * - inv1
     - 77
     - 33.24 um (wire11086 to spare_c18_inv1)
   * - inv4
     - 59
     - 33.26 um (wire11086 to spare_c18_inv4)
   * - buf2
     - 77
     - 32.53 um (wire11086 to spare_c18_buf2)
   * - buf4
     - 71
     - 32.48 um (wire11086 to spare_c18_buf4)
   * - delay
     - 77
     - 32.45 um (wire11086 to spare_c18_delay)
   * - nand2
     - 118
     - 32.08 um (wire11086 to spare_c18_nand2_0)
   * - nor2
     - 136
     - 30.40 um (wire11086 to spare_c18_nor2_0)
   * - ao21
     - 59
     - 32.13 um (wire11086 to spare_c18_ao21)
   * - oa21
     - 59
     - 30.43 um (wire11086 to spare_c18_oa21)
   * - and2
     - 77
     - 33.59 um (wire11086 to spare_c18_and2)
   * - xor2
     - 59
     - 33.56 um (wire11086 to spare_c18_xor2)
   * - select
     - 59
     - 32.80 um (wire11086 to spare_c18_select)
   * - tiehi
     - 59
     - 33.13 um (wire11086 to spare_c18_tiehi)
   * - tielo
     - 77
     - 33.08 um (wire11086 to spare_c18_tielo)
   * - flop
     - 59
     - 31.29 um (wire11086 to spare_c18_flop)

The spares and their ties take 105.4 um2, 1.40% of the standard-cell area. The report names
wire11086 as the farthest cell for all fifteen kinds. A count over every standard cell for
inv1 found it the only one beyond 25 um. The other kinds were not counted so. The routed design has 53,864 cells and
7,515.3 um2 of standard cells, 45.8% of the core.

Trials that failed
------------------

The build folder was emptied four times before the run recorded here.

- The first start was stopped at synthesis to take the final views into a script of their
  own, for the revision.
- The first place stage planned the clusters on the logic alone, at 21 um for the 25 um
  bound. The spare report on its stitched database found port buffers, which the stitch
  stage puts at the pins, 25.2 to 26.0 um from the nearest cluster. The plan now covers the
  port pins and plans at 19 um, which took the clusters from 51 to 59.
- The next tree stage stopped on a port register outside the window (egress_open_reg,
  48.8 ps at SS) and had 158.2 ps of clock slew at TT on an upper net of group 0. The tree
  builder had hung a remote spare flop (spare_c24_flop, 39.7 um from the nearest flop of its
  group) and a stray register straight on that net, and a port buffer hung on the net above
  had made egress_open_reg late. Spare flops now take the group whose nearest flop is
  closest, with swaps that lower the sum of squared distances, they move to the nearest
  ungated leaf of their group once the tree is built, and the tree stage hangs port
  registers in a second pass when the first moves others out of the window.
- A trial of the stagger check on a copy with spares found its SPEF reader warning on every
  spare tie net (STA-1652), since each net took its tie cell's name. The nets are now named
  apart. The start after that is the one recorded here.

The first sign-off of this run failed the clocks check on one pin: hash_valid_reg/CLK at
60.064 ps of slew at TT, against 60 ps. The builder hangs that register straight on an upper
net of group 0. The ECO stage now has a clock pin slew round, in which the clock buffer that
drives a register clock pin over 58 ps at TT takes its faster twin::

    eco: clock pin slew at hash_valid_reg/CLK from 60.1 to 53.0 ps at TT, clkbuf_2_1_0_clk0_regs BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL

That round comes after the spread round, and the faster buffer clocks its part of group 0
earlier. hash_valid_reg moved from 315.3 to 305.5 ps at SS, which widened group 0 from
87.7 ps (after the spread round) to 97.5 ps, over the 90 ps target. Run 18 keeps this miss.
The fix is to run the clock pin slew round ahead of the spread round, which no run has
tried yet.

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run 16 (1.1)
     - Run 18 (1.2)
     - Source
   * - Clock insertion at the registers, mean at SS
     - at most 400 ps
     - 361.9 ps
     - 361.7 ps (TT 272.3, FF 221.9)
     - own clock insertion report
   * - Spread within one group at SS
     - at most 90 ps
     - 53.7 to 84.5 ps
     - 67.7 to 97.5 ps (group 0 97.5 ps, missed)
     - own clock insertion report
   * - Clock-network slew at SS, func and shift
     - at most 150 ps
     - 111.6 ps
     - 127.7 ps (leaf_split6664/A)
     - make clock-report
   * - Clock-pin slew at TT
     - at most 60 ps
     - 50.2 ps
     - 53.0 ps (hash_valid_reg/CLK)
     - sign-off, make clock-report
   * - Functional power at TT
     - at most 92.5 mW
     - 50.94 mW
     - 51.24 mW
     - sign-off
   * - Standard-cell area, routed utilisation
     - at most 7,600 um2, within 1 point of 46%
     - 7,413.4 um2, 45.5%
     - 7,515.3 um2, 45.8%
     - sign-off
   * - Func and capture hold at FF
     - at least +5 ps
     - +7.8 ps
     - +7.7 ps
     - sign-off
   * - Shift hold at SS and FF
     - at least +5 ps
     - +21.2, +7.8 ps
     - +23.0, +7.7 ps
     - sign-off
   * - Shift setup at SS
     - no violation
     - +170.4 ps
     - +175.6 ps
     - sign-off
   * - Stagger, every corner with OCV
     - at least 250 ps, none below 259.0
     - 312.2 ps
     - 306.1 ps (FF, groups 1 and 2)
     - own stagger check
   * - Port registers' offset from the mean
     - at most 40.0 ps
     - 34.4 ps
     - 28.8 ps
     - sign-off
   * - Data-net slew at SS, clock nets left out
     - at most 290 ps
     - 262.9 ps
     - 267.7 ps (_79272_/A1)
     - make clock-report
   * - Worst flip-flop or macro setup at SS
     - at least +5 ps
     - +9.9 ps
     - +11.0 ps (u_egress.read_second[7]_reg/D)
     - make clock-report
   * - scan_en settle, spare at SS
     - at least 0 ps
     - 2,123 ps
     - 2,136.6 ps
     - own stagger check
   * - Hold buffers
     - under 8% of cell area
     - 6.02%
     - 5.86%
     - own layout check
   * - SLVT share
     - at most 35% of cells
     - 17.3%
     - 16.8% (9,066 of 53,864)
     - own layout check
   * - IR drop, functional workload at 1 times
     - 2.4%
     - 1.11%
     - 1.11%
     - sign-off
   * - Cells
     - about 50,000
     - 52,727
     - 53,864 (1,212 spares and ties)
     - sign-off

Pictures: r18_final.png (the routed design) and r18_spares.png (the spares over the outline).
