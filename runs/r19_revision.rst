Run 19: release 1.2.1, the macro clock gates closed through shift
=================================================================

Release 1.2.1 is a metal-only revision of release 1.2 (run 18). In release 1.2 every macro
clock gate has its SE on scan_en, so in shift every macro is clocked on every edge with ce
and we driven by the chains' contents (review cases C10 and D9). The revision ties each
gate's SE low and drives its ENA with the old enable ANDed with inverted scan_en, from
spare cells placed beside the gates in release 1.2. No macro then sees a clock edge while
scan_en is high, and functional mode and capture are unchanged.

Run 19 ran in the same checkout as run 18, on run 18's final database. The RTL change is
eco/rtl.patch and the constraint change eco/constraints.patch, applied by make to a copy in
build/txsec_eco/source. The patched RTL was synthesised for the equivalence check.

The gates before the change
---------------------------

``make eco-gate-report`` read run 18's final database with sign-off's parasitics at SS,
each macro gate's enable slack and the nearest free spares of the kinds the change takes::

    gate_report: u_aes.u_bank0.u_gate.u_icg                       ENA slack   85.6 ps at SS, inv1 spare_g00_inv1 2.1 um, and2 spare_g00_and2 1.8 um
    gate_report: u_aes.u_bank1.u_gate.u_icg                       ENA slack  282.9 ps at SS, inv1 spare_g01_inv1 1.5 um, and2 spare_g01_and2 1.8 um
    gate_report: u_aes.u_bank2.u_gate.u_icg                       ENA slack  135.1 ps at SS, inv1 spare_g02_inv1 0.5 um, and2 spare_g02_and2 0.6 um
    gate_report: u_aes.u_bank3.u_gate.u_icg                       ENA slack  117.9 ps at SS, inv1 spare_g03_inv1 1.0 um, and2 spare_g03_and2 0.6 um
    gate_report: u_egress.g_bank[0].u_ram.u_gate_read.u_icg       ENA slack  103.9 ps at SS, inv1 spare_g04_inv1 1.0 um, and2 spare_g05_and2 1.4 um
    gate_report: u_egress.g_bank[0].u_ram.u_gate_write.u_icg      ENA slack  207.0 ps at SS, inv1 spare_g04_inv1 0.8 um, and2 spare_g05_and2 1.2 um
    gate_report: u_egress.g_bank[1].u_ram.u_gate_read.u_icg       ENA slack   84.3 ps at SS, inv1 spare_c44_inv1 0.4 um, and2 spare_g06_and2 1.0 um
    gate_report: u_egress.g_bank[1].u_ram.u_gate_write.u_icg      ENA slack  190.4 ps at SS, inv1 spare_g07_inv1 0.3 um, and2 spare_g07_and2 1.1 um
    gate_report: u_egress.g_bank[2].u_ram.u_gate_read.u_icg       ENA slack  117.3 ps at SS, inv1 spare_g09_inv1 0.9 um, and2 spare_g09_and2 1.3 um
    gate_report: u_egress.g_bank[2].u_ram.u_gate_write.u_icg      ENA slack  232.7 ps at SS, inv1 spare_g09_inv1 0.6 um, and2 spare_g09_and2 0.9 um
    gate_report: u_egress.g_bank[3].u_ram.u_gate_read.u_icg       ENA slack   58.3 ps at SS, inv1 spare_g11_inv1 1.4 um, and2 spare_g11_and2 1.3 um
    gate_report: u_egress.g_bank[3].u_ram.u_gate_write.u_icg      ENA slack  154.3 ps at SS, inv1 spare_g11_inv1 1.7 um, and2 spare_g11_and2 1.6 um
    gate_report: u_in_fifo.u_ram_even.u_gate_read.u_icg           ENA slack   66.2 ps at SS, inv1 spare_g12_inv1 1.4 um, and2 spare_g12_and2 1.6 um
    gate_report: u_in_fifo.u_ram_even.u_gate_write.u_icg          ENA slack   83.5 ps at SS, inv1 spare_g13_inv1 1.5 um, and2 spare_g13_and2 1.8 um
    gate_report: u_in_fifo.u_ram_odd.u_gate_read.u_icg            ENA slack   58.8 ps at SS, inv1 spare_g15_inv1 1.8 um, and2 spare_g14_and2 1.8 um
    gate_report: u_in_fifo.u_ram_odd.u_gate_write.u_icg           ENA slack  129.4 ps at SS, inv1 spare_g15_inv1 1.5 um, and2 spare_g15_and2 1.7 um
    gate_report: u_pn.u_store.u_gate_read.u_icg                   ENA slack   44.0 ps at SS, inv1 spare_g17_inv1 1.5 um, and2 spare_g16_and2 0.6 um
    gate_report: u_pn.u_store.u_gate_write.u_icg                  ENA slack  450.8 ps at SS, inv1 spare_g17_inv1 1.2 um, and2 spare_g17_and2 0.6 um
    gate_report: 18 macro clock gates, 0 without 30.0 ps of enable slack at SS or without free spares

Every gate can take an AND2 on its enable: the lowest slack is 44.0 ps (the PN store's read
gate), against about 20 ps for an SLVT AND2 and its short wire, and every spare is within
3.4 um.

The change
----------

eco/macro_gates.tcl found the 18 gates by query (the clock gates whose output reaches a
macro clock pin), took the nearest free spares and rewired them::

    eco: gate u_aes.u_bank0.u_gate.u_icg: SE on spare_g00_tie (1.4 um), ENA from spare_g00_and2 (1.8 um) with spare_g00_inv1 on net11200 (2.1 um)
    eco: gate u_aes.u_bank1.u_gate.u_icg: SE on spare_g01_tie (1.2 um), ENA from spare_g01_and2 (1.8 um) with spare_g01_inv1 on net11176 (1.5 um)
    eco: gate u_aes.u_bank2.u_gate.u_icg: SE on spare_g02_tie (0.6 um), ENA from spare_g02_and2 (0.6 um) with spare_g02_inv1 on net11205 (0.5 um)
    eco: gate u_aes.u_bank3.u_gate.u_icg: SE on spare_g03_tie (1.4 um), ENA from spare_g03_and2 (0.6 um) with spare_g03_inv1 on net11185 (1.0 um)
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

SE goes to the tie cell that holds the AND2's cluster low, rather than to a free TIELO spare.
A first trial took the free TIELO, and sign-off's frozen check counted each of the 18 as an
added cell, since a free tie cell has no connected pin in the start netlist. That trial's
sign-off also showed that the frozen table's layers are the layers it compares (M1 to M7
listed, every one reported changed), so the table now lists V7, M8, V8 and M9, and that the
shift constraints' cut on the macro inputs matched no path once the macros were no longer
clocked in shift. The patched sign-off shift constraints drop that cut.

The 83 changed nets were routed in a scratch session read from the DEF, with the other
53,383 nets held as special wiring, and spliced back::

    route_nets: 83 nets, global route 2 s, detailed route 478 s, 0 router violations
    splice_wires: 83 spliced nets connected, every pin and shape in one part
    compare: 53432 nets in both databases, 83 differ, 0 of them outside the allowed list of 83 (0 allowed nets unchanged), in 27 s
    compare: 0 of 1212 clock nets differ

The macro shift test
--------------------

The test (tests/eco/) shifts data that hold each macro's enables high at 5 to 263 of the
296 edges of the middle shift and write a different word at the test address, between a
capture that writes a round-key bank and an egress macro and a capture that reads them
back. On release 1.2's netlist both parts fail, each by itself::

    macro_shift: toggle FAIL 21312 toggles on 18 of 18 macro clock pins in two shifts of 296 cycles
    macro_shift: retention FAIL after the middle shift u_aes.u_bank1.u_ram reads c3a569e81d2bf470859e3c61ab720fd4, written 3c5a9617e2d40b8f7a61c39e548df02b; u_egress.g_bank[0].u_ram.u_rf reads 691e58fac427b3d0, written 96e1a7053bd84c2f

On run 19's netlist both pass::

    macro_shift: toggle PASS no macro clock pin toggles in two shifts of 296 cycles, each port enable high at 5 to 263 middle shift edges
    macro_shift: retention PASS u_aes.u_bank1.u_ram and u_egress.g_bank[0].u_ram.u_rf read back their words across a shift of 296 cycles

A half-done gate (SE tied low, ENA still on the old enable) is planted as a fault in the
revision's sign-off configuration, with this test as its command.

Sign-off
--------

``make REVISION=1 eco-signoff ECO_SIGNOFF_FLAGS=--record`` ran the revision's configuration,
signoff/txsec_eco.toml, with every own check on the revision's database and the macro shift
test::

    SIGNOFF PASS txsec: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check passed all 11 items against run 18's final database (base layers,
placement, pins, pin order, outline, ports, clock tree, and V7, M8, V8 and M9), with
cells_added, cells_removed, cells_moved and cells_resized all 0 and nets_rerouted 83, and
the goals on those figures passed. The planted half-done gate failed the macro shift test,
so the faults check passed. Equivalence against the patched RTL's netlist and the
functional bench passed; both hold scan_en low, where the enable is unchanged.

Of the own checks, every one passed but the spare report, which fails on release 1.2's
wire11086 as before (the revision moves no cell). The scan check passed with the new gate
form::

    check_scan: PASS gate_scan_enable: 81 clock gates: 63 with SE on scan_en through buffers and an even number of inverters, 18 macro gates with SE tied low and ENA held low by scan_en (18 AND-type with inverted scan_en, 0 NOR-type with scan_en), 0 in neither form

and the settle check now reaches the 18 new ENA pins::

    check scan_enable_settle_ss: PASS margin 2136.6 ps at u_ingress.skid_data[43]_reg/SE, reached 2796.7 ps after scan_en, with a setup of 66.7 ps against the settle time of 5000 ps; 7087 scan flop SE, 63 clock gate SE, 18 clock gate ENA and 8 clock mux select pins, 0 other loads

The chain check found handoff/txsec_scan_chains.txt to be the revision database's, so the
chain description is unchanged.

``signoff run signoff/txsec_eco.toml --release`` on the same databases gave

    SIGNOFF PASS txsec: 31 passed; not applicable: antenna, rebuilt, levels


Release 1.2 against release 1.2.1
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18 (1.2)
     - Run 19 (1.2.1)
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
     - +44.0 ps
     - +37.9 ps (u_pn.u_store.u_gate_read.u_icg)
     - gate report, a timing session on sign-off's parasitics
   * - Worst scan_en pin slew at SS
     - 234.6 ps
     - 234.6 ps
     - read by hand in an OpenSTA session on sign-off's SS parasitics (no committed script)
   * - scan_en settle, spare at SS
     - 2,136.6 ps
     - 2,136.6 ps, 18 ENA pins reached
     - own stagger check
   * - Func hold at SS, TT, FF
     - +17.0, +12.4, +7.7 ps
     - +17.1, +12.4, +7.8 ps
     - sign-off
   * - Shift setup and hold at SS, shift hold at FF
     - +175.6, +23.0, +7.7 ps
     - +175.6, +23.0, +7.8 ps
     - sign-off
   * - Port registers' offset, clock-pin slew at TT
     - 28.8, 53.0 ps
     - 28.8, 53.0 ps
     - sign-off
   * - Timed and excepted endpoints
     - 32,254 and 22,446
     - 30,626 and 20,818
     - sign-off
   * - Functional power at TT, IR at 1 times
     - 51.24 mW, 1.11%
     - 51.24 mW, 1.11%
     - sign-off
   * - Shift workload power and IR at 1.25 times, VDD and VSS
     - 53.3 mW at 1.25 times; VDD 0.94%, VSS 0.84%
     - 41.1 mW at 1.25 times; VDD 0.55%, VSS 0.48%
     - make ir-report

The timed endpoints fall by 1,628 because the macros' inputs have no check in shift once
their clocks are closed there. The shift workload's power at 1.25 times falls from 53.3 to
41.1 mW, all of it in the macros (29.5 to 19.8 mW at 1 times), whose views charge every
clock edge. Both shift figures come from ``make ir-report`` on each database.

Pictures: r19_final.png (the routed design) and r19_spares.png (the spares over the
outline, the used ones counted).
