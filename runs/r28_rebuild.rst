Run 28: release 1.3.1 rebuilt on a new machine
==============================================

Run 28 builds release 1.3.1 again, from a checkout of commit 0289257 (design files of
commit 0c23a5e, flow files of commit 061130f, as run 27; only the README was being
edited) on a new machine of the same kind, from an empty build folder at 8 threads with
signoff/pending empty. It asks whether the committed files give back run 27's layout.

Verdict
-------

::

    make signoff THREADS=8
    signoff: command: SIGNOFF PASS txsec: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: every step passed or is listed as pending

Every own step of ``make signoff`` passed: floorplan, scan, chains, scan-sim, xcheck,
macro-shift, secure, layout, stagger, clear, insertion, pictures, ir-shift, sources and
spares. The sign-off run was made without --record, so runs/signoff.csv stays run 27's.
``signoff run --release``, ``make handoff``, ``make clock-report``, ``make
scan-en-slew``, ``make ir-report`` and ``make check-layout-selftest`` were not run on it.
The clear's two IR workloads were run on its final database by scripts/ir_drop.tcl alone,
with their SAIF files and reports in a folder outside the build (figures below).

Run 28 is not bit-identical to run 27
-------------------------------------

Synthesis gave the same 46,925 cells, and the final design has the same standard-cell
area (7,574.35 um2), but the routed wiring differs: 395,814
um of wire against 395,789, and slack and slew figures moved by a few picoseconds (table).
The flow pins its thread count, so on one machine a run repeats; across machines it does
not. Where it first departs was not traced. Release 1.3.1 stays run 27's layout; run 28 is
a second layout of the same netlist that also passes sign-off.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (sign-off, or the named script)
     - Run 27
     - Run 28
   * - standard-cell area; synthesised cells
     - 7,574.35 um2; 46,925
     - 7,574.35 um2; 46,925
   * - wire length
     - 395,789 um
     - 395,814 um
   * - func and capture hold at SS, TT, FF
     - +15.4, +20.5, +8.9 ps
     - +17.1, +20.4, +8.7 ps
   * - shift hold at SS and FF; shift setup at SS
     - +31.1, +13.3 ps; +203.5 ps
     - +25.9, +10.2 ps; +209.3 ps
   * - port registers' offset at SS; clock-pin slew at TT
     - 34.0 ps; 38.2 ps
     - 33.8 ps; 37.9 ps
   * - functional power at TT; sign-off IR at 1 times, VDD / VSS
     - 50.95 mW; 1.19%, 1.06%
     - 50.96 mW; 1.19%, 1.06%
   * - the clear at TT: power over all 2,048 cycles (cells, 11 macros); over its 512 write
       cycles (scripts/ir_drop.tcl)
     - 123 mW and 136.8 mW (1.25 times: 153.8, 171.0 mW)
     - 123.01 mW (68.38, 54.63); 136.76 mW (68.50, 68.25)
   * - IR of the clear at 1.25 times, VDD / VSS: all 2,048 cycles; its write cycles
     - 2.13%, 2.22%; 2.93%, 2.31%
     - 2.13%, 2.23%; 2.93%, 2.31%; VDD's worst at u_in_fifo.u_ram_even, VSS's at the
       clock buffer clkbuf_0_u_config.g_key[0].gclk

The picture is runs/r28_final.png.
