# TXSEC

TXSEC is the inline GCMP-128/256 transmit encryption block of a Wi-Fi 7
access-point SoC, one instance per radio, sized for a four-stream 320 MHz radio
(11.5 Gbit/s PHY peak). MPDUs arrive from the transmit queue manager on a
64-bit AXI4-Stream with a two-beat descriptor, are encrypted with AES-GCM, and
leave for the framer with the 8-byte GCMP header and the 16-byte MIC inserted.
Keys, packet numbers and slot reads travel in band as configuration packets,
and status packets go back out between PPDUs. The block runs at 1.125 GHz in
ASAP7, flat, with about 50,000 placed cells and 11 SRAM macros (four 256x128
round-key banks, a 64x64 PN store, two 128x64 ingress FIFO macros and four
128x64 egress macros), full scan in four staggered shift groups, and three
modes (func, shift, capture).

![routed design, run 16](runs/r16_final.png)

**Release 1.1 is the signed-off release.** Run 16 (RTL of commit a9c7573,
flow and design files of commit e95fa2f) was built from an empty build folder
at 8 threads and gave **SIGNOFF PASS txsec: 28 passed** under `make signoff
SIGNOFF_FLAGS=--record`, with every own check passing and signoff/pending
empty, and **SIGNOFF PASS txsec: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults** under `signoff run signoff/txsec.toml --release` on
the same databases. `make handoff`, `make ir-report` and `make clock-report`
ran on it. runs/r16_closing.rst is its record. Figures below come from run 16
unless a row names another run. Release 1.0 (run 14) stays buildable, as the
section *Release notes* says.

Main adds one change after the release: the tree stage of commit 4dd1893
puts one buffer between the scan_clk port and its two loads (review case
D3). Run 17 built it from run 16's stitched stages and gave **SIGNOFF PASS
txsec: 28 passed** under `make signoff SIGNOFF_FLAGS=--record`, with every
own check passing; runs/r17_scan_clk.rst compares it with run 16, and
runs/signoff.csv holds its figures. It is not a release.

## Targets and results

| target | limit | measured | run, source |
|---|---|---|---|
| GCMP-256 rate (bench figure gcmp256_gbps) | at least 20.55 Gbit/s | 20.57 (3,584 cycles per 512 blocks) | sign-off bench, run 16 |
| tag latency (bench figure tag_latency_cycles) | at most 20 cycles | 17 | sign-off bench, run 16 |
| bench on RTL and netlists, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | pass; lines 99.3%, branches 98.6%; mutants 100% of all (30 of 30, 1 set aside by rule), 90% of control; gatesim 22 of 22 | sign-off, run 16 |
| setup, func and capture | no violation at SS, TT and FF | met: worst 0 ps at the lockup latches' D pins, which borrow; outputs +30.8 ps at SS | sign-off, run 16 |
| setup, shift | no violation | +170.4 ps at SS | sign-off, run 16 |
| hold, func and capture | no violation at SS, TT and FF | +21.2 ps SS, +14.8 ps TT, +7.8 ps FF | sign-off, run 16 |
| hold, shift | no violation | +21.2 ps SS, +14.8 ps TT, +7.8 ps FF | sign-off, run 16 |
| clocks | clock-pin slew at most 60 ps at TT; port registers within 44.4 ps of the mean | slew 50.2 ps at worst; port registers 0 of 365 over, worst 34.4 ps at SS | sign-off, run 16 |
| electrical | Liberty's slew, capacitance and fanout; a buffer or pad behind every port | met; worst data pin 281.4 ps against 320 ps at SS (a scan_en pin), switching data nets 262.9 ps | sign-off and `make clock-report`, run 16 |
| routing, DRC, LVS | clean, signals on M1 to M7 | 0 router violations, the deck's 258 rules clean, LVS pass | sign-off, run 16 |
| RTL against final netlist | proved or simulated equal | pass | sign-off, run 16 |
| static IR drop, functional workload | 2.4% at 1 times the power | VDD 1.11%, VSS 1.00% at 50.9 mW | sign-off, run 16 |
| static IR drop, shift workload | 3% at 1.25 times the power | VDD 0.95%, VSS 0.83% | own check, run 16 |
| shift stagger | 250 ps between adjacent groups at every corner with OCV | smallest 312.2 ps (FF, groups 1 and 2) | own check, run 16 |
| scan_en settle time | one scan_clk period (5 ns) less setup | 2,123 ps to spare at SS | own check, run 16 |
| hold buffers | under 8% of cell area | 6.02% (446.5 of 7,413.4 um2) | own check, run 16 |
| SLVT share | at most 35% of cells | 17.3% (9,115 of 52,727) | own check, run 16 |
| utilisation, outline, die area | 46%, 1.4:1, pin sides; die 34,700 to 35,400 um2 | 45.5% on a core of 216.4 x 153.4 um, die 220.75 x 157.68 um (34,808 um2), 1.400:1, pin sides pass | own check and sign-off, run 16 |
| placed instances | about 50,000 (the limits allow 100,000) | 52,727 cells, 11 macros; 46,502 after synthesis | own check and sign-off, run 16 |
| scan | 24 chains within 5%, four groups of a quarter, lockup latches | 24 chains of 295 and 296 flops, groups of 1,772, 1,772, 1,772 and 1,773 of 7,089 flops; shift simulation of 14,993 bits on the final netlist passes | own checks, run 16 |

Figures rest on the macros' typical-only timing views and are estimates there.

### Release 1.1 targets

| figure | target | run 14 (1.0) | run 16 (1.1) | status |
|---|---|---|---|---|
| clock insertion at the registers, mean at SS | at most 400 ps | 502.1 ps | 361.9 ps (TT 272.9, FF 222.6) | met |
| spread within one group at SS | at most 90 ps | 98.9 to 113.1 ps | 53.7 to 84.5 ps | met |
| clock-network slew at SS, clk and scan_clk to the clock pins, func and shift | at most 150 ps (clock pins at most 60 ps at TT) | 303.6 ps | 111.6 ps in both modes (50.2 ps at TT) | met |
| functional power at TT (sign-off) | at most 92.5 mW | 97.36 mW | 50.94 mW | met |
| standard-cell area, routed utilisation | at most 7,600 um2, within 1 point of 46% | 7,777.8 um2 | 7,413.4 um2, 45.5% | met |
| func and capture hold at FF | at least +5 ps | +2.9 ps | +7.8 ps | met |
| shift hold at SS and FF | at least +5 ps | +21.5, +6.7 ps | +21.2, +7.8 ps | met |
| stagger between adjacent groups, every corner with OCV | at least 250 ps, no pair below 259.0 ps | 259.0 ps | 312.2 ps (FF, groups 1 and 2) | met |
| port registers' offset from the mean, every corner | at most 40.0 ps | 42.7 ps | 34.4 ps (SS) | met |
| data-net slew at SS, clock nets left out | at most 290 ps | 299.6 ps | 262.9 ps | met |
| worst setup at a flip-flop or macro at SS (lockup latches' D pins apart) | at least +5 ps | +12.9 ps | +9.9 ps | met |

Run 14's column is from `make clock-report` and the own clock insertion report
on run 14's databases, and sign-off on run 14; run 16's from the same reports
and sign-off on run 16. Everything that release 1.0 met stays met (the table
above).

## What is closed and what is open

Closed: the specification, interface, integration and verification notes
(doc/), the review table, the reference model with its known-answer tests,
two Murphi models of the PN assignment, the full RTL, the self-checking bench
(eleven runs, all passing, with coverage and mutants at their bars and three
surviving mutants listed with their reasons), constraints for the three
modes, and the flow from synthesis to GDS: scan swap, the outline fixed at
RTL freeze, grid to M9, placement, scan stitching, port buffers, the clock
tree with its port buffer, trunks and group balance, wide-leaf splitting,
macro clock branches and port register hanging, the shift stage, routing on
M2 to M7, extraction and a timing ECO by threshold swaps (setup, hold, hold
by the clock, the port window, the spread within a group and slew, each swap
timed again in shift), fill and GDS. After the tree, shift, extraction and
ECO stages the flow reports every mode's setup and hold (`make
modes-report`), and the tree stage fails on a port register outside the
window. `make signoff` runs the sign-off command whole and every own check
on the routed design, including the clock insertion report and placement
pictures by shift group and by unit. `make handoff` writes the hand-off views
and reads each one back; `make ir-report` gives the IR drop of both workloads
at 1.25 times their power with maps. Every item of each own check script has
been seen to fail on a bad input of its own.

Open:
- A scan shift after a key install unloads key material (the key capture
  register, rk0 and H) on scan_out, and scan entry clears nothing (review
  case D5). The RTL is frozen for this release, so the integration notes ask
  the SoC to keep test access locked once a key has been loaded.
- In release 1.1 (run 16) the scan_clk port drives group 0's mux and the delay
  line's first cell with no buffer between (review case D3). Sign-off's
  electrical check passes it, since one of the two loads is a delay cell.
  Main buffers it (run 17, smallest stagger 305.9 ps); no release has that
  change yet.
- Not acted on: hang points of port registers are still chosen by the FF
  arrival (review F3-a); the macro gates stay open through shift (C10, D9);
  the macros' 40 ps lead at FF is set on placement parasitics and is not
  bounded again after routing, where sign-off's hold at the macro inputs
  judges it (D1).

CI passed 5 of 5 steps in 14 minutes in its last dry run (a clean clone of
commit 0fd66bb with an empty HOME), within the aim of 20; the commits after
it change run 17's record and the README only. An ECO that
inserts cells and routes their nets again was tried on run 11's routed design
and stopped after 50 minutes of detailed routing, so the ECO uses threshold
swaps alone. Two makes in one build folder race on the stage hash files:
`make ir-report` started beside `make handoff` on run 16 stopped on one and
was run again alone.

## Release notes

### Release 1.1

Run 16's databases, signed off by `make signoff` and by `signoff run
signoff/txsec.toml --release` (SIGNOFF PASS txsec: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults). Nothing is open in
signoff/pending. Its design files are those of commit e95fa2f, unchanged up
to commit 73c5136, which also holds its record and its runs/signoff.csv. In a
clean checkout of commit 73c5136, with build/ empty, `make signoff THREADS=8`
builds it and signs it off, and `signoff run signoff/txsec.toml --release`
repeats the release verdict.

| figure | release 1.0 (run 14) | release 1.1 (run 16) |
|---|---|---|
| clock insertion at the registers, mean at SS / TT / FF | 502.1 / 359.7 / 280.2 ps | 361.9 / 272.9 / 222.6 ps |
| spread within a group at SS | 98.9 to 113.1 ps | 53.7 to 84.5 ps |
| worst clock-network slew at SS | 303.6 ps | 111.6 ps |
| functional power at TT | 97.36 mW | 50.94 mW |
| of which the clock network | 63.62 mW | 18.71 mW |
| standard-cell area | 7,777.8 um2 (53,630 cells) | 7,413.4 um2 (52,727 cells) |
| func hold at FF | +2.9 ps | +7.8 ps |
| shift hold at SS / FF | +21.5 / +6.7 ps | +21.2 / +7.8 ps |
| smallest stagger (FF) | 259.0 ps | 312.2 ps |
| port registers' worst offset | 42.7 ps | 34.4 ps |
| worst data-net slew at SS | 299.6 ps | 262.9 ps |
| worst flip-flop or macro setup at SS | +12.9 ps | +9.9 ps |
| IR drop, functional workload at 1 times, VDD / VSS | 2.21 / 2.02% | 1.11 / 1.00% |

Changed for release 1.1, each from a report of run 14 or 15
(runs/r15_clock_network.rst gives run 14's breakdown and the diagnosis,
runs/r16_closing.rst the closing run):
- every macro clock pin is gated by its access enable (ICG, SE on scan_en):
  the macro views charge every clock edge, and the macros' clock pins drew
  54.5 of run 14's 97.1 mW;
- the clock network: the tree builder's buffers on the clk net are removed
  and one SLVT BUFx12 stays at the port, the group muxes are taken to AO22x2
  (SLVT) by the tree stage, each mux drives an SLVT BUFx12 trunk with a
  repeater every 60 um to its root, macros hang on branches of their own from
  the trunk's end with a buffer after each gate, the group balance sits at
  the trunk's end after the branches and picks its cell at each step, and
  split leaves add no level. Run 14's group 3 mux drove its root across the
  die (303.6 ps of slew), and group 0 was balanced ahead of its mux, which
  shift bypasses;
- registers are measured on their active edge in the flow, as sign-off does
  (the lockup latches on the falling one);
- synthesis may use XNOR2xp5 and XOR2xp5 (the platform's small-drive pattern
  barred them, leaving 1,203 um2 of XNOR2x2 in run 14);
- the tree stage reports the stagger at SS, TT and FF against 259.0 ps ahead
  of the shift stage, and stops on a macro more than 15 ps from its FF
  target;
- the route stage repairs data nets against a 30% slew margin;
- the ECO keeps 7 ps of setup and hold and 6 ps from the port window's edge,
  has a spread round with a second, one-sided pass and a data-slew target of
  285 ps, and times its swaps again in the shift constraints at SS and FF,
  undoing any on a shift hold path under 7 ps and stopping under 5 ps;
- `make clock-report` gives the clock path by stage, clock and data slew, the
  worst flip-flop or macro setup and the power split; `make place-pictures`
  draws the clock network too.

Delivered, all built from the committed files into build/txsec:

| view | how it is built | read back by |
|---|---|---|
| GDS with fill | `make gds` (6_final.gds); `make handoff` copies it | KLayout |
| LEF abstract (pins by edge and layer, obstructions on M1 to M7, power pins on M8 and M9) | `make handoff` | OpenROAD read_lef |
| Liberty timing model, func, at SS, TT and FF (one session a corner, SDC without driving cells) | `make handoff` | OpenSTA read_liberty |
| Verilog netlist with and without power pins | `make handoff` | OpenSTA link, Yosys |
| SPEF at SS, TT and FF | `make handoff` | OpenSTA read_spef |
| SDC of func, shift and capture, as the SoC reads them | `make handoff` | OpenSTA read_sdc |
| chain and shift-group description | committed in handoff/, renewed by `make handoff-scan` | the own chain check and the scan shift simulation |
| IR drop of both workloads at 1.25 times their power, with maps | `make ir-report` | none (a report) |

`make handoff` built every view above from run 16's final database and read
each back with the tool named. `make ir-report` gave the IR drop of both
workloads on run 16 at 1.25 times their power: GCMP-256 VDD 1.39% and VSS
1.24% at 63.3 mW, shift 0.95% and 0.83% at 53.1 mW, with maps
(runs/r16_ir_*.png).

### Release 1.0

Run 14's databases, signed off by `make signoff` and by `signoff run
signoff/txsec.toml --release` (SIGNOFF PASS txsec: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults); runs/r14_closing.rst
is its record. Release 1.0 stays buildable: its design files are those of
commit a1a8b59. In a clean checkout of that commit, with build/ empty, `make
signoff` builds it and signs it off, and `signoff run signoff/txsec.toml
--release` repeats the release verdict; `make handoff` and `make ir-report`
give its views and IR maps (GCMP-256 VDD 2.76% and VSS 2.53% at 121.3 mW,
shift 0.95% and 0.84% at 53.5 mW, at 1.25 times their power).

## RTL freeze

RTL freeze was declared at commit 16c70f4 (run 12). Every RTL change since
names its reason from a report: the egress output stage and its ready select
(run 12's setup report and run 13's trial placements), the group balance
(run 13's stitch report), the valid copy (run 13's trial placement), and the
PN increment's kept prefix cells (run 13's setup report), and the macro clock
gates (run 14's power split from `make clock-report`). The group muxes are
taken to a stronger cell by the tree stage, not in the RTL (run 15's clock
path by stage). The outline stays that of run 12: 216.4 x 153.4 um of core in
a die of 220.75 x 157.68 um. Run 16's routed design has 7,413.4 um2 of
standard cells (52,727 cells) and 7,537.4 um2 of macros.

## Tools

The project needs the machine's `signoff` command (its sign-off: only
SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD and OpenSTA,
Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, patch, and the
ASAP7 platform at `$FLOW_HOME/platforms/asap7`. `make model` also needs
rumur, which it installs from the distribution's packages.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model tests, bench, coverage and mutants, the flow through placement and stitching, early sign-off, floorplan and scan checks and their self-test |
| `make signoff` | the whole flow to GDS, the sign-off command whole, then every own check on the routed design; fails if any step fails (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make gds` | synthesis through routing, extraction, the timing ECO, fill and GDS, into build/txsec |
| `make place` / `make stitch` | synthesis through placement / scan stitching |
| `make check-floorplan check-scan` | floorplan and scan checks (on the stitched database unless FLOORPLAN_DB, SCAN_DB name others) |
| `make check-layout check-stagger check-ir-shift` | hold-buffer area and SLVT share, stagger and scan_en settle time at each corner, shift workload IR, on the final database |
| `make scan-sim xcheck` | scan shift through every chain; four-state reset check |
| `make check-selftest check-layout-selftest check-ir-selftest` | each own check shown failing on a bad input |
| `make modes-report` | every mode's setup and hold at SS and FF (SS, TT and FF after the ECO) after each repairing stage that has run |
| `make check-clock-insertion place-pictures` | clock insertion by shift group at SS, TT and FF; placement pictures by shift group and by unit, and the clock network, on the final database |
| `make clock-report` | after `make signoff`: each group's clock path by stage at SS, TT and FF, clock and data slew, the worst flip-flop or macro setup, and the power split of sign-off's power run |
| `make ir-report` | IR drop of both workloads at 1.25 times their power, per rail, with the worst spot and a map |
| `make handoff` | the hand-off views into build/txsec/handoff, each read back by its reader |
| `make model` | the Murphi models (outside CI) |
| `signoff run signoff/txsec.toml` | the sign-off run alone |

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| macros/ | behavioural models of the SRAM macros |
| tb/ | the top-level bench |
| model/ | Python reference model and tests; Murphi models in model/murphi |
| constraints/ | SDC by mode, and the flow's own shift constraints |
| flow/ | Tcl flow library (lib/), the block's setup, floorplan, power and clock files (txsec/), and the make fragments |
| scripts/ | own checks and reports, chain description, bump map and feed-point generators, IR, placement pictures |
| tests/ | test inputs (cases/), scan shift and reset simulations, bad-input self-tests |
| power/ | the SoC bump map (generated) |
| signoff/ | sign-off configuration, locked limits, feed points (generated), open items |
| handoff/ | chain and shift-group description for the SoC test controller |
| doc/ | specification, interface, integration and verification notes, review table |
| runs/ | run table and records |
