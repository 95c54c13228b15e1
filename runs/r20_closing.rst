Run 20: release 1.2 again, spares topped up at the route stage
==============================================================

Run 20 is release 1.2's closing run once more, after run 18 missed two own targets: one
standard cell 33.6 um from the nearest free spares (against 25 um), and group 0's clock
spread at SS (97.5 ps against 90). The design files are those of release 1.2 (the RTL,
constraints and testbench of commit 7ae4ec4, unchanged). Two flow changes went in:

- The route stage tops up the spare clusters once its repair on the global routes is done
  (*TXSEC specification*, Spare cells). No later stage adds a cell.
- The ECO stage runs its clock pin slew round ahead of the spread round, and the spread
  round keeps no swap that takes a register clock pin below it over that round's 58 ps at
  TT.

The run was built from an empty build folder at 8 threads in the main checkout, with
signoff/pending empty, by ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. The flow files
it ran are those of commit a43591d. Later commits change documents and records only. It
gave::

    SIGNOFF PASS txsec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: every step passed or is listed as pending

Every own step of make signoff passed: floorplan, scan, chains, scan-sim, xcheck, layout,
stagger, insertion, pictures, ir-shift, sources and spares. ``signoff run
signoff/txsec.toml --release`` on the same databases gave

    SIGNOFF PASS txsec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make check-handoff-scan``, ``make spare-report``, ``make clock-report``, ``make handoff``
and ``make ir-report`` ran on it. ``make macro-shift`` on its final netlist failed, as it
must on release 1.2 (see the revision's record, run 21).

Every stage up to the route stage's repair repeated run 18 exactly. The place, tree and
shift logs are the same line for line, and the route stage's global-route slacks are the
same.

Spare top-up
------------

After its repair on the global routes the route stage found six cells more than 21 um from
the centre of every general cluster, all of them repeaters of the shift and route stages,
and added two clusters::

    spares: top-up: 52652 cells, farthest wire11086 at 32.3 um from a general cluster's centre, 6 beyond 21.0 um
    spares: top-up: uncovered wire11086 at (157.4, 26.1), 32.3 um
    spares: top-up: uncovered wire11088 at (141.2, 37.9), 23.6 um
    spares: top-up: uncovered wire11073 at (137.2, 42.5), 23.0 um
    spares: top-up: uncovered wire11090 at (146.3, 35.0), 21.5 um
    spares: top-up: uncovered wire11311 at (82.7, 155.4), 21.3 um
    spares: top-up: uncovered wire11092 at (147.0, 34.4), 21.2 um
    spare_plan: 2 clusters cover 6 cells within 19.0 um, 2 placed, farthest cell 19.4 um from a centre
    spares: top-up: cluster c59 at (147.7, 33.7), 18 cells, flop on group 0 leaf net clknet_leaf_43_clk0_regs, driver 18.2 um away
    spares: top-up: cluster c60 at (81.7, 156.7), 18 cells, flop on group 2 leaf net clknet_leaf_8_clk2_regs, driver 8.8 um away
    spares: top-up: flops by group after it 0 1788, 1 1787, 2 1788, 3 1787, at most 1788
    spares: route: farthest cell _64718_ at 20.7 um from a general cluster's centre (top-up threshold 21.0 um)

The plan script's own group column (and its line on the flops by group) is not used by the
top-up: in the trial on run 18's database it gave c60 a group whose nearest ungated leaf was
114.6 um away, so the stage chooses each new flop's group itself, among the groups with room.

The spare report on the final database (build/txsec/reports/spare_report.txt):

.. list-table::
   :header-rows: 1

   * - Kind
     - Free
     - Farthest cell from a free spare
   * - inv1
     - 79
     - 21.22 um (_65819_ to spare_c26_inv1)
   * - inv4
     - 61
     - 20.95 um (_68659_ to spare_c12_inv4)
   * - buf2
     - 79
     - 20.66 um (_64719_ to spare_c06_buf2)
   * - buf4
     - 73
     - 20.98 um (_64719_ to spare_c06_buf4)
   * - delay
     - 79
     - 20.95 um (_64719_ to spare_c02_delay)
   * - nand2
     - 122
     - 20.22 um (job_length[9]_reg to spare_c26_nand2_0)
   * - nor2
     - 140
     - 20.87 um (_42975_ to spare_c11_nor2_1)
   * - ao21
     - 61
     - 21.01 um (_74459_ to spare_c06_ao21)
   * - oa21
     - 61
     - 21.09 um (_77659_ to spare_c47_oa21)
   * - and2
     - 79
     - 21.90 um (place4600 to spare_c26_and2)
   * - xor2
     - 61
     - 21.17 um (u_scan_delay.g_cell[32].u_delay to spare_c28_xor2)
   * - select
     - 61
     - 20.90 um (hold10353 to spare_c11_select)
   * - tiehi
     - 61
     - 21.28 um (place3292 to spare_c05_tiehi)
   * - tielo
     - 79
     - 21.17 um (hold10439 to spare_c37_tielo)
   * - flop
     - 61
     - 20.63 um (u_merge.mask[100]_reg to spare_c06_flop)

The spares are 1,157 cells and 91 cluster ties, 108.7 um2, 1.45% of 7,518.6 um2 of standard
cells, in 61 general clusters, 18 beside the macro clock gates and 12 on the scan_en tree.
The scan check counts 7,150 flops with the 61 spare flops, and groups of 1,788, 1,787,
1,788 and 1,787 against a quarter of 1,788.

Group 0's spread
----------------

The ECO stage's clock pin slew round now comes first, and took the same swap as in run 18::

    eco: clock pin slew at hash_valid_reg/CLK from 60.0 to 53.0 ps at TT, clkbuf_2_1_0_clk0_regs BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL
    eco: before the spread round, u_clk_mux0.u_mux at SS mean 359.3, from 305.7 to 404.3 ps, spread 98.7 ps
    eco: after the spread round, u_clk_mux0.u_mux at SS mean 359.3, from 305.7 to 403.3 ps, spread 97.6 ps
    eco: u_clk_mux0.u_mux spreads 97.6 ps, over 88.0: second round from -44.0 to +34.4 ps
    eco: after the spread round, u_clk_mux0.u_mux at SS mean 358.7, from 305.7 to 398.2 ps, spread 92.6 ps

The order did not mend the spread. hash_valid_reg, the group's earliest register, sits
straight on an upper net of group 0 (clkbuf_2_1_0_clk0_regs) with a long wire. Its slew
needs the faster driver, and the faster driver clocks it 53.6 ps before the group's mean.
The spread round can take it later only through that driver, which would bring its slew
back to 60 ps, or through the driver's parent, which moves the registers below it out of
the band. The second round took the late edge in from 403.3 to 398.2 ps, and the group
ended at 92.5 ps in the clock insertion report, against 97.5 ps in run 18 and the target of
90 ps. Groups 1 to 3 spread 84.1, 68.2 and 77.8 ps. The cause is in the tree stage, which
leaves the register on a net that also drives buffers. Hanging such registers on the
nearest ungated leaf of their group, as the tree stage already does for spare flops, is
the next attempt. No run has tried it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run 18
     - Run 20
     - Source
   * - Clock insertion at the registers, mean at SS
     - at most 400 ps
     - 361.7 ps
     - 361.6 ps (TT 272.2, FF 221.8)
     - own clock insertion report
   * - Spread within one group at SS
     - at most 90 ps
     - 67.7 to 97.5 ps
     - 68.2 to 92.5 ps (group 0 92.5 ps, missed)
     - own clock insertion report
   * - Clock-network slew at SS, func and shift
     - at most 150 ps
     - 127.7 ps
     - 129.2 ps in both modes (leaf_split6664/A)
     - make clock-report
   * - Clock-pin slew at TT
     - at most 60 ps
     - 53.0 ps
     - 53.0 ps (hash_valid_reg/CLK)
     - sign-off
   * - Functional power at TT
     - at most 92.5 mW
     - 51.24 mW
     - 51.25 mW
     - sign-off
   * - Standard-cell area, routed utilisation
     - at most 7,600 um2, within 1 point of 46%
     - 7,515.3 um2, 45.8%
     - 7,518.6 um2, 45.8%
     - sign-off, own floorplan check
   * - Func and capture hold at SS, TT, FF
     - at least +5 ps at FF
     - +17.0, +12.4, +7.7 ps
     - +16.4, +11.7, +7.8 ps
     - sign-off
   * - Shift hold at SS and FF
     - at least +5 ps
     - +23.0, +7.7 ps
     - +22.6, +7.8 ps
     - sign-off
   * - Shift setup at SS
     - no violation
     - +175.6 ps
     - +175.3 ps
     - sign-off
   * - Stagger, every corner with OCV
     - at least 250 ps, none below 259.0
     - 306.1 ps
     - 306.8 ps (FF, groups 1 and 2)
     - own stagger check
   * - Port registers' offset from the mean
     - at most 40.0 ps
     - 28.8 ps
     - 29.1 ps (u_aes.u_key_expand.key_b[90]_reg at SS)
     - sign-off
   * - Data-net slew at SS, clock nets left out
     - at most 290 ps
     - 267.7 ps
     - 269.7 ps (_79272_/A1)
     - make clock-report
   * - Worst flip-flop or macro setup at SS
     - at least +5 ps
     - +11.0 ps
     - +11.7 ps (u_egress.read_second[7]_reg/D)
     - make clock-report
   * - scan_en settle, spare at SS
     - at least 0 ps
     - 2,136.6 ps
     - 2,167.4 ps
     - own stagger check
   * - Hold buffers
     - under 8% of cell area
     - 5.86%
     - 5.86% (440.5 of 7,518.6 um2)
     - own layout check
   * - SLVT share
     - at most 35% of cells
     - 16.8%
     - 16.9% (9,097 of 53,900)
     - own layout check
   * - IR drop, functional workload at 1 times
     - 2.4%
     - 1.11%
     - 1.13% VDD, 0.89% VSS
     - sign-off
   * - Spares within 25 um of every standard cell, 1% to 2% of area
     - every kind
     - one cell at 33.6 um; 1.40%
     - every kind within 21.9 um; 1.45%
     - own spare report
   * - Cells
     - about 50,000
     - 53,864
     - 53,900 (1,248 spares and ties)
     - own layout check

Pictures: r20_final.png (the routed design) and r20_spares.png (the spares over the outline,
the top-up's c59 alone in the south-east).
