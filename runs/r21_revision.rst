Run 21: release 1.2.1 on run 20, the macro clock gates closed through shift
==========================================================================

Run 21 is the metal-only revision of release 1.2.1 made again, on release 1.2's new
closing run (run 20). The change, its scripts, its patches and its sign-off configuration
are those of run 19 (*Run 19: release 1.2.1, the macro clock gates closed through shift*
gives the method and the trials that shaped it), unchanged since commit 8d7fe0b. Run 21 ran
in the main checkout on run 20's final database, by ``make REVISION=1 eco-gate-report``,
``make REVISION=1 eco``, ``make REVISION=1 eco-signoff ECO_SIGNOFF_FLAGS=--record`` and
``signoff run signoff/txsec_eco.toml --release --out build/signoff/txsec_eco_release``, and
the patched RTL was synthesised for the equivalence check by ``make REVISION=1 eco-source
eco-synth``.

The gates before the change
---------------------------

``make eco-gate-report`` read run 20's final database with sign-off's parasitics at SS,
each macro gate's enable slack and the nearest free spares of the kinds the change takes::

    gate_report: u_aes.u_bank0.u_gate.u_icg                       ENA slack   83.3 ps at SS, inv1 spare_g00_inv1 2.1 um, and2 spare_g00_and2 1.8 um
    gate_report: u_aes.u_bank1.u_gate.u_icg                       ENA slack  287.7 ps at SS, inv1 spare_g01_inv1 1.5 um, and2 spare_g01_and2 1.8 um
    gate_report: u_aes.u_bank2.u_gate.u_icg                       ENA slack  137.4 ps at SS, inv1 spare_g02_inv1 0.5 um, and2 spare_g02_and2 0.6 um
    gate_report: u_aes.u_bank3.u_gate.u_icg                       ENA slack  115.1 ps at SS, inv1 spare_g03_inv1 1.1 um, and2 spare_g03_and2 0.9 um
    gate_report: u_egress.g_bank[0].u_ram.u_gate_read.u_icg       ENA slack  102.6 ps at SS, inv1 spare_g04_inv1 1.0 um, and2 spare_g05_and2 1.4 um
    gate_report: u_egress.g_bank[0].u_ram.u_gate_write.u_icg      ENA slack  207.7 ps at SS, inv1 spare_g04_inv1 0.8 um, and2 spare_g05_and2 1.2 um
    gate_report: u_egress.g_bank[1].u_ram.u_gate_read.u_icg       ENA slack   82.3 ps at SS, inv1 spare_c44_inv1 0.4 um, and2 spare_g06_and2 1.0 um
    gate_report: u_egress.g_bank[1].u_ram.u_gate_write.u_icg      ENA slack  191.3 ps at SS, inv1 spare_g07_inv1 0.3 um, and2 spare_g07_and2 1.1 um
    gate_report: u_egress.g_bank[2].u_ram.u_gate_read.u_icg       ENA slack  115.7 ps at SS, inv1 spare_g09_inv1 0.9 um, and2 spare_g09_and2 1.3 um
    gate_report: u_egress.g_bank[2].u_ram.u_gate_write.u_icg      ENA slack  232.8 ps at SS, inv1 spare_g09_inv1 0.6 um, and2 spare_g09_and2 0.9 um
    gate_report: u_egress.g_bank[3].u_ram.u_gate_read.u_icg       ENA slack   57.4 ps at SS, inv1 spare_g11_inv1 1.4 um, and2 spare_g11_and2 1.3 um
    gate_report: u_egress.g_bank[3].u_ram.u_gate_write.u_icg      ENA slack  155.0 ps at SS, inv1 spare_g11_inv1 1.7 um, and2 spare_g11_and2 1.6 um
    gate_report: u_in_fifo.u_ram_even.u_gate_read.u_icg           ENA slack   68.2 ps at SS, inv1 spare_g12_inv1 1.4 um, and2 spare_g12_and2 1.6 um
    gate_report: u_in_fifo.u_ram_even.u_gate_write.u_icg          ENA slack   78.7 ps at SS, inv1 spare_g13_inv1 1.5 um, and2 spare_g13_and2 1.8 um
    gate_report: u_in_fifo.u_ram_odd.u_gate_read.u_icg            ENA slack   61.3 ps at SS, inv1 spare_g15_inv1 1.8 um, and2 spare_g14_and2 1.8 um
    gate_report: u_in_fifo.u_ram_odd.u_gate_write.u_icg           ENA slack  126.4 ps at SS, inv1 spare_g15_inv1 1.5 um, and2 spare_g15_and2 1.7 um
    gate_report: u_pn.u_store.u_gate_read.u_icg                   ENA slack   42.8 ps at SS, inv1 spare_g17_inv1 1.5 um, and2 spare_g16_and2 0.6 um
    gate_report: u_pn.u_store.u_gate_write.u_icg                  ENA slack  450.5 ps at SS, inv1 spare_g17_inv1 1.2 um, and2 spare_g17_and2 0.6 um
    gate_report: 18 macro clock gates, 0 without 30.0 ps of enable slack at SS or without free spares

Every gate can take an AND2 on its enable: the lowest slack is 42.8 ps (the PN store's read
gate), against about 20 ps for an SLVT AND2 and its short wire, and every spare is within
3.4 um.

The change
----------

eco/macro_gates.tcl found the 18 gates by query, took the nearest free spares and rewired
them. The choices are those of run 19, at distances that differ by up to 0.3 um beside bank
3, where the route stage's top-up cluster c60 moved cells in legalisation::

    eco: gate u_aes.u_bank0.u_gate.u_icg: SE on spare_g00_tie (1.4 um), ENA from spare_g00_and2 (1.8 um) with spare_g00_inv1 on net11200 (2.1 um)
    eco: gate u_aes.u_bank1.u_gate.u_icg: SE on spare_g01_tie (1.2 um), ENA from spare_g01_and2 (1.8 um) with spare_g01_inv1 on net11176 (1.5 um)
    eco: gate u_aes.u_bank2.u_gate.u_icg: SE on spare_g02_tie (0.6 um), ENA from spare_g02_and2 (0.6 um) with spare_g02_inv1 on net11205 (0.5 um)
    eco: gate u_aes.u_bank3.u_gate.u_icg: SE on spare_g03_tie (1.3 um), ENA from spare_g03_and2 (0.9 um) with spare_g03_inv1 on net11185 (1.1 um)
    eco: gate u_egress.g_bank[0].u_ram.u_gate_read.u_icg: SE on spare_g05_tie (0.9 um), ENA from spare_g05_and2 (1.4 um) with spare_g04_inv1 on net11237 (1.0 um)
    eco: gate u_egress.g_bank[0].u_ram.u_gate_write.u_icg: SE on spare_g04_tie (1.1 um), ENA from spare_g04_and2 (1.4 um) with spare_g05_inv1 on net11237 (1.8 um)
    eco: gate u_egress.g_bank[1].u_ram.u_gate_read.u_icg: SE on spare_g06_tie (0.6 um), ENA from spare_g06_and2 (1.0 um) with spare_c44_inv1 on net11247 (0.4 um)
    eco: gate u_egress.g_bank[1].u_ram.u_gate_write.u_icg: SE on spare_g07_tie (0.4 um), ENA from spare_g07_and2 (1.1 um) with spare_g07_inv1 on net11247 (0.3 um)
    eco: gate u_egress.g_bank[2].u_ram.u_gate_read.u_icg: SE on spare_g09_tie (0.6 um), ENA from spare_g09_and2 (1.3 um) with spare_g09_inv1 on net11240 (0.9 um)
    eco: gate u_egress.g_bank[2].u_ram.u_gate_write.u_icg: SE on spare_g08_tie (1.5 um), ENA from spare_g08_and2 (2.1 um) with spare_g08_inv1 on net11240 (1.8 um)
    eco: gate u_egress.g_bank[3].u_ram.u_gate_read.u_icg: SE on spare_g11_tie (0.9 um), ENA from spare_g11_and2 (1.3 um) with spare_g11_inv1 on net11246 (1.4 um)
    eco: gate u_egress.g_bank[3].u_ram.u_gate_write.u_icg: SE on spare_g10_tie (2.3 um), ENA from spare_g10_and2 (3.4 um) with spare_g10_inv1 on net11246 (3.1 um)
    eco: gate u_in_fifo.u_ram_even.u_gate_read.u_icg: SE on spare_g12_tie (1.1 um), ENA from spare_g12_and2 (1.6 um) with spare_g12_inv1 on net11119 (1.4 um)
    eco: gate u_in_fifo.u_ram_even.u_gate_write.u_icg: SE on spare_g13_tie (1.2 um), ENA from spare_g13_and2 (1.8 um) with spare_g13_inv1 on net11119 (1.5 um)
    eco: gate u_in_fifo.u_ram_odd.u_gate_read.u_icg: SE on spare_g14_tie (0.9 um), ENA from spare_g14_and2 (1.8 um) with spare_g15_inv1 on net11119 (1.8 um)
    eco: gate u_in_fifo.u_ram_odd.u_gate_write.u_icg: SE on spare_g15_tie (1.1 um), ENA from spare_g15_and2 (1.7 um) with spare_g14_inv1 on net11119 (2.2 um)
    eco: gate u_pn.u_store.u_gate_read.u_icg: SE on spare_g16_tie (1.1 um), ENA from spare_g16_and2 (0.6 um) with spare_g17_inv1 on net11142 (1.5 um)
    eco: gate u_pn.u_store.u_gate_write.u_icg: SE on spare_g17_tie (0.6 um), ENA from spare_g17_and2 (0.6 um) with spare_g16_inv1 on net11142 (1.8 um)
    eco: 18 macro clock gates changed, 83 nets to route

The 83 changed nets were routed in a scratch session read from the DEF, with every other
net held as special wiring, and spliced back. Detailed routing took 662 s at 4 threads
while run 20's release sign-off and hand-off ran beside it (478 s in run 19)::

    route_nets: 53385 nets fixed as special wiring with 992722 boxes in 28 s
    route_nets: 83 nets, global route 2 s, detailed route 662 s, 0 router violations
    splice_wires: 83 spliced nets connected, every pin and shape in one part
    compare: 53434 nets in both databases, 83 differ, 0 of them outside the allowed list of 83 (0 allowed nets unchanged), in 31 s
    compare: 0 of 1212 clock nets differ

The macro shift test
--------------------

On release 1.2's netlist (run 20) both parts fail, each by itself::

    macro_shift: toggle FAIL 21312 toggles on 18 of 18 macro clock pins in two shifts of 296 cycles
    macro_shift: retention FAIL after the middle shift u_aes.u_bank1.u_ram reads c3a569e81d2bf470859e3c61ab720fd4, written 3c5a9617e2d40b8f7a61c39e548df02b; u_egress.g_bank[0].u_ram.u_rf reads 691e58fac427b3d0, written 96e1a7053bd84c2f

On run 21's netlist both pass::

    macro_shift: toggle PASS no macro clock pin toggles in two shifts of 296 cycles, each port enable high at 5 to 263 middle shift edges
    macro_shift: retention PASS u_aes.u_bank1.u_ram and u_egress.g_bank[0].u_ram.u_rf read back their words across a shift of 296 cycles

The planted half-done gate (SE tied low, ENA still on the old enable) failed the test in
sign-off's faults check::

    faults: half_done_gate: the command exited with 2 and printed 'macro_shift: toggle FAIL'

Sign-off
--------

``make REVISION=1 eco-signoff ECO_SIGNOFF_FLAGS=--record`` ran the revision's configuration,
signoff/txsec_eco.toml, with every own check on the revision's database and the macro shift
test::

    SIGNOFF PASS txsec: 30 passed; not applicable: antenna, rebuilt, levels, record
    signoff: every step passed or is listed as pending

The frozen check passed all 11 items against run 20's final database (base layers,
placement, pins, pin order, outline, ports, clock tree, and V7, M8, V8 and M9), with
cells_added, cells_removed, cells_moved and cells_resized all 0 and nets_rerouted 83, and
the goals on those figures passed. Every own step passed: floorplan, scan, chains,
scan-sim, xcheck, layout, stagger, insertion, pictures, ir-shift, sources, spares and
macro-shift. The spare report passes on the revision with the same distances as on run 20: 18 inverters
(one of them spare_c44_inv1 of a general cluster) and 18 AND2 cells are used, and SE takes
its gate cluster's tie. The scan check passed with the new gate form::

    check_scan: PASS gate_scan_enable: 81 clock gates: 63 with SE on scan_en through buffers and an even number of inverters, 18 macro gates with SE tied low and ENA held low by scan_en (18 AND-type with inverted scan_en, 0 NOR-type with scan_en), 0 in neither form

and the settle check reaches the 18 new ENA pins::

    check scan_enable_settle_ss: PASS margin 2167.6 ps at u_ingress.skid_data[43]_reg/SE, reached 2765.6 ps after scan_en, with a setup of 66.8 ps against the settle time of 5000 ps; 7087 scan flop SE, 63 clock gate SE, 18 clock gate ENA and 8 clock mux select pins, 0 other loads; the setup is the pin's largest Liberty setup arc at its slews, none at the mux inputs

The chain check found handoff/txsec_scan_chains.txt to be the revision database's, so the
chain description is unchanged.

``signoff run signoff/txsec_eco.toml --release`` on the same databases gave

    SIGNOFF PASS txsec: 31 passed; not applicable: antenna, rebuilt, levels

The scan_en tree
----------------

``make scan-en-slew`` on run 20 and ``make REVISION=1 eco-scan-en-slew`` on run 21 read the
scan_en tree's slews at SS on each sign-off's parasitics (scripts/scan_en_slew.tcl)::

    scan_en_slew: 6_final.odb with SS.spef, 162 nets and 7494 pins of the scan_en tree
    scan_en_slew: 284.1 ps at SS at u_job_queue.g_entry[0].entry_record[131]_reg/SE on net11268

    scan_en_slew: 6_final.odb with SS.spef, 180 nets and 7530 pins of the scan_en tree
    scan_en_slew: 284.1 ps at SS at u_job_queue.g_entry[0].entry_record[131]_reg/SE on net11268

The revision adds 18 inverter inputs to scan_en nets and 18 inverted nets behind them, and
the worst pin is unchanged. The same script gives 234.6 ps on run 18, the figure that run
19's record read by hand: run 18's ECO stage had swapped that pin's driver, hold11268, to LVT
(the pin came out of routing at 285.2 ps, over the slew round's 285 ps target), where run
20's came out at 284.1 ps and was left.

The enable slack after the change, read by eco/gate_report.tcl on run 21's final database
with its sign-off's SS parasitics and the patched functional constraints (an OpenSTA
session run by hand, not a make target), is 36.3 ps at worst, at the PN store's read gate
(42.8 ps before).

Release 1.2 against release 1.2.1
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20 (1.2)
     - Run 21 (1.2.1)
     - Source
   * - Macro clock pin toggles in two shifts of every chain
     - 21,312 on 18 of 18 pins
     - none
     - macro shift test
   * - Words across a full shift
     - both overwritten
     - both read back
     - macro shift test
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
     - frozen check
   * - Nets rerouted, clock nets changed
     -
     - 83, 0 of 1,212
     - frozen check, wiring comparison
   * - Worst macro gate enable slack at SS
     - +42.8 ps
     - +36.3 ps (u_pn.u_store.u_gate_read.u_icg)
     - gate report
   * - Worst scan_en pin slew at SS
     - 284.1 ps
     - 284.1 ps
     - make scan-en-slew, make REVISION=1 eco-scan-en-slew
   * - scan_en settle, spare at SS
     - 2,167.4 ps
     - 2,167.6 ps, 18 ENA pins reached
     - own stagger check
   * - Func hold at SS, TT, FF
     - +16.4, +11.7, +7.8 ps
     - +16.4, +12.2, +7.8 ps
     - sign-off
   * - Shift setup and hold at SS, shift hold at FF
     - +175.3, +22.6, +7.8 ps
     - +175.4, +22.6, +7.8 ps
     - sign-off
   * - Port registers' offset, clock-pin slew at TT
     - 29.1, 53.0 ps
     - 29.1, 53.0 ps
     - sign-off
   * - Clock spread within a group at SS
     - 68.2 to 92.5 ps
     - 68.2 to 92.5 ps
     - own clock insertion report
   * - Timed and excepted endpoints
     - 32,254 and 22,446
     - 30,626 and 20,818
     - sign-off
   * - Functional power at TT, IR at 1 times
     - 51.25 mW, 1.13%
     - 51.26 mW, 1.13%
     - sign-off
   * - Shift workload power and IR at 1.25 times, VDD and VSS
     - 53.3 mW at 1.25 times; VDD 0.94%, VSS 0.84%
     - 41.1 mW at 1.25 times; VDD 0.55%, VSS 0.48%
     - make ir-report

The timed endpoints fall by 1,628, since the macros' inputs have no check in shift once
their clocks are closed there.

Pictures: r21_final.png (the routed design) and r21_spares.png (the spares over the
outline, the used ones counted).
