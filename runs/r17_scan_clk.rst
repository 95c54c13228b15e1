Run 17: a buffer at the scan_clk port
=====================================

The review of run 16's clock changes (case D3 in the review table) found the scan_clk port
driving group 0's clock mux (B1) and the delay line's first cell with no buffer between.
Sign-off's electrical check passes that port, since one of its two loads is a delay cell,
but the port meets a mux input directly, which is what the check refused for clk in run 15.
The tree stage of commit 4dd1893 puts one SLVT BUFx12 ahead of both loads. Every group's
shift clock passes it, so the stagger between groups holds.

Run 17 took run 16's stages through scan stitching by copy (the same committed files and
the same content hashes) and ran the tree stage of commit 4dd1893 and every stage after it
at 8 threads. ``make signoff SIGNOFF_FLAGS=--record`` gave

    SIGNOFF PASS txsec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with every own check passing, and renewed runs/signoff.csv. On the final database the
scan_clk port drives scan_clk_port_buffer alone. The tree stage's log:

    clock: 2 scan_clk loads behind one BUFx12_ASAP7_75t_SL at the scan_clk port

.. list-table:: Run 16 (release 1.1) against run 17
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 17
     - Source
   * - Stagger, smallest pair
     - 312.2 ps (FF, groups 1 and 2)
     - 305.9 ps (FF, groups 1 and 2)
     - own stagger check
   * - Stagger of groups 0 and 1 at FF, tree stage and routed
     - 306.3, 325.4 ps
     - 307.2, 325.3 ps
     - 4_cts_stagger.txt, own stagger check
   * - Shift setup at SS
     - +170.4 ps
     - +180.5 ps
     - sign-off
   * - Shift hold at SS and FF
     - +21.2, +7.8 ps
     - +18.5, +7.8 ps
     - sign-off
   * - Func hold at FF
     - +7.8 ps
     - +7.8 ps
     - sign-off
   * - Clock insertion at the registers, mean at SS
     - 361.9 ps
     - 361.3 ps
     - own clock insertion report
   * - Spread within a group at SS
     - 53.7 to 84.5 ps
     - 55.1 to 84.6 ps
     - own clock insertion report
   * - Port registers' offset from the mean
     - 34.4 ps
     - 34.7 ps
     - sign-off
   * - Clock-network slew at SS, shift
     - 111.6 ps
     - 115.6 ps
     - ``make clock-report``
   * - Data-net slew at SS, clock nets left out
     - 262.9 ps
     - 256.4 ps
     - ``make clock-report``
   * - Worst setup at a flip-flop or macro at SS
     - +9.9 ps
     - +12.0 ps
     - ``make clock-report``
   * - Functional power at TT
     - 50.94 mW
     - 50.97 mW
     - sign-off
   * - Standard-cell area
     - 7,413.4 um2 (52,727 cells)
     - 7,415.0 um2 (52,751 cells)
     - own layout check
   * - scan_en settle margin at SS
     - 2,123 ps
     - 2,103 ps
     - own stagger check

The smallest stagger moved by 6.3 ps between two routings of the same tree, while the tree
stage read pair 1 and 2 at 312.6 ps in both runs. The pair stays 46 ps above run 14's
259.0 ps.

.. image:: r17_final.png

Not run or not done
-------------------

- Run 17 is not a run from an empty build folder: its stages through stitching are run
  16's, copied with their hash files. ``signoff run --release``, ``make handoff`` and
  ``make ir-report`` were not run on it. Release 1.1 is run 16.
- Its route was first started beside run 16's sign-off. The kernel's out-of-memory killer
  stopped it at 25 GB in detailed routing, and the stage was run again alone.
