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

![routed design, run 14](runs/r14_final.png)

The design is **signed off** at run 14. Run 14 took the RTL of commit
4c2df25 from an empty build folder in the project's own checkout through the
flow of commit c8fb7fc to GDS, and `make signoff SIGNOFF_FLAGS=--record`
(commit f30bca5, signoff/pending empty) ran the sign-off command whole and
every own check on it. The command gave **SIGNOFF PASS txsec: 28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record**, the lock
check passing in the project's own checkout, and every own check passed.
Then `signoff run signoff/txsec.toml --release` on the same databases
(commit a1a8b59) gave **SIGNOFF PASS txsec: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults**, with the record check comparing
the figures to runs/signoff.csv. This is **release 1.0**; the commits after
a1a8b59 change only documents and run records. Figures come from run 14 unless a row names another run;
runs/r14_closing.rst is its record.

## Targets and results

| target | limit | measured | run, source |
|---|---|---|---|
| GCMP-256 rate (bench figure gcmp256_gbps) | at least 20.55 Gbit/s | 20.57 (3,584 cycles per 512 blocks) | sign-off bench, run 14 |
| tag latency (bench figure tag_latency_cycles) | at most 20 cycles | 17 | sign-off bench, run 14 |
| bench on RTL and netlists, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | pass; lines 99.3%, branches 98.6%; mutants 96.7% of all, 90% of control; gatesim 22 of 22 | sign-off, run 14 |
| setup, func and capture | no violation at SS, TT and FF | met: worst 0 ps at the lockup latches' D pins, which borrow; outputs +47.2 ps at SS | sign-off, run 14 |
| setup, shift | no violation | +89.2 ps at SS | sign-off, run 14 |
| hold, func and capture | no violation at SS, TT and FF | +21.5 ps SS, +10.5 ps TT, +2.9 ps FF (scan_in[17] into u_lockup2_5) | sign-off and ECO stage report, run 14 |
| hold, shift | no violation | +21.5 ps SS, +14.9 ps TT, +6.7 ps FF | sign-off, run 14 |
| clocks | clock-pin slew at most 60 ps at TT; port registers within 44.4 ps of the mean | slew 48.5 ps at worst; port registers 0 of 366 over, worst 42.7 ps (u_lockup2_5 at SS) | sign-off, run 14 |
| electrical | Liberty's slew, capacitance and fanout | met; worst slew 303.6 ps against 320 ps at SS (clkbuf_0_clk3/A) | sign-off, run 14 |
| routing, DRC, LVS | clean, signals on M1 to M7 | 0 router violations, the deck's 258 rules clean, LVS pass | sign-off, run 14 |
| RTL against final netlist | proved or simulated equal | pass | sign-off, run 14 |
| static IR drop, functional workload | 2.4% at 1 times the power | VDD 2.21%, VSS 2.02% at 97.4 mW; at 1.25 times, 2.76% and 2.53% (worst at the corner register files) | sign-off and `make ir-report`, run 14 |
| static IR drop, shift workload | 3% at 1.25 times the power | VDD 0.95%, VSS 0.84% | own check, run 14 |
| shift stagger | 250 ps between adjacent groups at every corner with OCV | smallest 259.0 ps (FF, groups 1 and 2); 446.6 ps at SS for that pair | own check, run 14 |
| scan_en settle time | one scan_clk period (5 ns) less setup | 2,983 ps at SS, 1,953 ps to spare | own check, run 14 |
| hold buffers | under 8% of cell area | 5.94% (462.0 of 7,777.8 um2) | own check, run 14 |
| SLVT share | at most 35% of cells | 4.3% (2,294 of 53,630) | own check, run 14 |
| utilisation, outline, die area | 46%, 1.4:1, pin sides; die 34,700 to 35,400 um2 | 46.6% on a core of 216.4 x 153.4 um, die 220.75 x 157.68 um (34,808 um2), 1.400:1, pin sides pass | own check and sign-off, run 14 |
| placed instances | about 50,000 (the limits allow 100,000) | 53,630 cells, 11 macros; 46,622 after synthesis | own check and sign-off, run 14 |
| scan | 24 chains within 5%, four groups of a quarter, lockup latches | 24 chains, groups of 1,772, 1,772, 1,772 and 1,771 of 7,087; shift simulation of 14,993 bits on the final netlist passes | own checks, run 14 |

Figures rest on the macros' typical-only timing views and are estimates there.
Clock insertion at the registers of run 14 is 433.5 / 502.1 / 570.6 ps (min,
mean, max) at SS, 310.8 / 359.7 / 421.1 ps at TT and 240.2 / 280.2 /
334.8 ps at FF; the integration notes give it by group. The thinnest margins
are hold at FF (+2.9 ps), the port window at SS (42.7 of 44.4 ps) and slew
at SS (303.6 of 320 ps).

## What is closed and what is open

Closed: the specification, interface, integration and verification notes
(doc/), the review table, the reference model with its known-answer tests,
two Murphi models of the PN assignment, the full RTL, the self-checking bench
(eleven runs, all passing, with coverage and mutants at their bars and three
surviving mutants listed with their reasons), constraints for the three
modes, and the flow from synthesis to GDS: scan swap, the outline fixed at
RTL freeze, grid to M9, placement, scan stitching, port buffers, the clock
tree with the group balance, wide-leaf splitting, macro clock hanging and
port register hanging, the shift stage, routing on M2 to M7, extraction and
a timing ECO by threshold swaps (setup, hold, hold by the clock, the port
window and slew), fill and GDS. After the tree, shift, extraction and ECO
stages the flow reports every mode's setup and hold (`make modes-report`),
and the tree stage fails on a port register outside the window. `make
signoff` runs the sign-off command whole and every own check on the routed
design, including the clock insertion report and placement pictures by
shift group and by unit. `make handoff` writes the hand-off views and reads
each one back; `make ir-report` gives the IR drop of both workloads at 1.25
times their power with maps. Every item of each own check script has been
seen to fail on a bad input of its own.

Changed after run 13, each from a report of run 13 (runs/r14_closing.rst
gives the diagnosis):
- the AND gates of the PN counter's increment carry are kit cells
  instantiated in the RTL, so synthesis keeps the six-level prefix network;
  logic mapping had made it a ripple of twelve OR5 cells (about 560 ps at
  SS), behind run 13's setup miss of -32.5 ps;
- the hold cells that the tree and route stages add after their repair go in
  front of the first pin back from the endpoint whose setup slack has room
  (HB4xp67, HB3xp67 or HB2xp67 by that room): the m_axis_tready flops' D
  pins had no room, their select pins 70 to 79 ps. Run 13's -10.5 ps at FF
  is gone;
- the ECO stage has three more rounds, all by threshold twins: port
  registers near the window's edge get faster or slower clock buffers above
  them, hold misses that the data-path swaps leave get faster clock buffers
  above their register, and drivers within 3% of a slew limit get their
  faster twin. Its hold round now takes the lockup latches' D pins too.

Open: nothing in signoff/pending. Not acted on: hang points are still chosen
by the FF arrival at the tree stage (review F3-a), and the tree stage judges
the port window on placement parasitics, which run 13's routed design showed
off by 16 ps (one standard deviation) at SS and up to 54 ps on the keystream
buffer's gated branches; the ECO's port round is what holds the window. The
clock insertion (about 502 ps mean at SS) has not been shortened. CI passed 5 of 5 steps in 29 minutes in its
last dry run (a clean clone of commit f61ef50 with an empty HOME, beside the
IR report of run 14), against an aim of 20; the flow through
stitching is its long step. An ECO that inserts cells and routes their nets
again was tried on run 11's routed design and stopped after 50 minutes of
detailed routing, so the ECO uses threshold swaps alone. Two detailed routes
at once exceed this machine's memory (run 11's record).

## Release notes

Release 1.0: run 14's databases, signed off by `make signoff` and by
`signoff run signoff/txsec.toml --release` (SIGNOFF PASS txsec: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults). Nothing
is open in signoff/pending.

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

Run for this release: run 14 from an empty build folder, `make signoff`
(the sign-off command whole and every own check) and `signoff run
signoff/txsec.toml --release`; `make handoff` built every view above from
run 14's final database and read each back with the tool named. `make ir-report` gave
the IR drop of both workloads on run 14 at 1.25 times their power: GCMP-256
VDD 2.76% and VSS 2.53% at 121.3 mW, shift 0.95% and 0.84% at 53.5 mW,
with maps (runs/r14_ir_*.png). The CI aim of 20 minutes is not met.

## RTL freeze

RTL freeze was declared at commit 16c70f4 (run 12). Every RTL change since
names its reason from a report: the egress output stage and its ready select
(run 12's setup report and run 13's trial placements), the group balance
(run 13's stitch report), the valid copy (run 13's trial placement), and the
PN increment's kept prefix cells (run 13's setup report). The outline stays
that of run 12: 216.4 x 153.4 um of core in a die of 220.75 x 157.68 um. Run
14's routed design has 7,777.8 um2 of standard cells (53,630 cells) and
7,537.4 um2 of macros.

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
| `make check-clock-insertion place-pictures` | clock insertion by shift group at SS, TT and FF; placement pictures by shift group and by unit, on the final database |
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
