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

![routed design, run 8](runs/r08_final.png)

The design is **not signed off**. Run 8 took the current RTL through the
whole flow to GDS, and `make signoff` ran the sign-off command whole and
every own check on it. The command's verdict is SIGNOFF OPEN (24 checks
pass; rtl, ir, slack and electrical fail only on their rows in
signoff/pending), and every own check passes or fails only on its pending
row. Figures come from run 8: RTL of commit 2822390, flow stages as of
commit e7df480, sign-off and own checks of commit e2c1a8e.

## Targets and results

| target | limit | measured | run, source |
|---|---|---|---|
| GCMP-256 rate (bench figure gcmp256_gbps) | at least 20.55 Gbit/s | 20.57 (3,584 cycles per 512 blocks) | sign-off bench, run 8 |
| tag latency (bench figure tag_latency_cycles) | at most 20 cycles | 17 | sign-off bench, run 8 |
| bench on RTL and netlists, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | pass: 99.3% lines, 98.6% branches, 90% and 90% of mutants; gatesim 22 of 22 | sign-off, run 8 |
| setup, func and capture | no violation at SS and FF | -14.4 ps at SS (m_axis_tready, 22 endpoints, -0.12 ns); met at FF and TT (open) | sign-off, run 8 |
| setup, shift | no violation | +257 ps at SS | sign-off, run 8 |
| hold, every mode | no violation at SS and FF | -5.2 ps at SS, -2.9 ps at FF, on SI pins (open) | sign-off, run 8 |
| clocks | clock-pin slew at most 60 ps at TT; port registers within 44 ps of the mean | 57.4 ps; 39.9 ps | sign-off, run 8 |
| electrical | Liberty's slew, capacitance and fanout | 14 clock gate enables at 373 ps against 320 ps at SS (open) | sign-off, run 8 |
| routing, DRC, LVS | clean, signals on M1 to M7 | 0 router violations, DRC clean on the sampled windows, LVS pass | sign-off, run 8 |
| RTL against final netlist | proved or simulated equal | fail: merged and re-encoded registers leave 98 without partner (open); final against synthesised netlist: pass | sign-off, run 8 |
| static IR drop, functional workload | 2.4% at 1 times the power | VDD 3.58%, VSS 4.83% at 96.4 mW, 74.5 mW of it the macros' (open, see signoff/pending) | sign-off, run 8 |
| static IR drop, shift workload | 3% at 1.25 times the power | VDD 2.10%, VSS 2.74% (alternating bump map, a note: 2.87% and 3.11%) | own check, run 8 |
| shift stagger | 250 ps between adjacent groups at every corner with OCV | at least 289.4 ps (FF, groups 1 and 2); 358.9 ps TT, 493.2 ps SS | own check, run 8 |
| hold buffers | under 8% of cell area | 4.90% (365.6 of 7,460.3 um2) | own check, run 8 |
| SLVT share | at most 35% of cells | 5.1% (2,616 of 50,960) | own check, run 8 |
| utilisation, outline | 46%, 1.4:1, pin sides | 44.4% on a core of 219.5 x 155.5 um (1.41:1 die), pin sides pass; the outline for 46% is proposed below (open) | own check and sign-off placement, run 8 |
| placed instances | about 50,000 (the limits allow 100,000) | 50,960 cells (45,237 synthesised), 11 macros | sign-off, run 8 |
| scan | 24 chains within 5%, four groups of a quarter, lockup latches | 24 chains of 288 to 289 flops, groups of 1,730 to 1,732, pass; shift simulation on the final netlist passes | own checks, run 8 |

Figures rest on the macros' typical-only timing views and are estimates there.

## What is closed and what is open

Closed: the specification, interface and integration notes (doc/), the review
table, the reference model with its known-answer tests, two Murphi models of
the PN assignment, the full RTL, the self-checking bench (eleven runs, all
passing, with coverage and mutants at their bars), constraints for the three
modes, and the flow from synthesis to GDS: scan swap, floorplan, grid to M9,
placement, scan stitching, port buffers, the clock tree with the group
balance, macro clock hanging and port register hanging, the shift stage
(scan enable tree, shift hold), routing on M2 to M7, fill and GDS. `make
signoff` runs the sign-off command whole and every own check on the routed
design. Every item of each own check script has been seen to fail on a bad
input of its own (`make check-selftest check-layout-selftest
check-ir-selftest`). Passing in
the sign-off run: lock, design, bench, coverage, mutants, gatesim, size,
equiv, structure, crossings, placement, macros, grid, routing, power, drc
(on the windows that it samples), lvs, corners, parasitics, clocks, sdc,
constrained, exceptions and goals. Passing own checks: scan chains and
groups, the scan shift simulation on the final netlist, the reset check,
hold-buffer area, SLVT share, the stagger at every corner, the shift
workload's IR drop and the feed points.

Open, each with a row in signoff/pending:
- setup at SS in func and capture, -14.4 ps behind m_axis_tready, and hold of
  -5 ps and -3 ps on SI pins; the ECO stage that should close them broke the
  wiring twice, because it extracted parasitics in its own session, which
  drops the router's patches, and is out of the flow until it reads the final
  stage's SPEF instead (run 8's record);
- slew at 14 clock gate enables of the keystream buffer, for the same ECO;
- the functional workload's IR drop, 3.58% and 4.83% against 2.4%, where the
  macros' own Liberty power comes on top of the SRAM figures that the limits
  add, so the limits overstate the SRAM power the requirements give; the grid
  near the corner register files is still to be strengthened;
- the RTL comparison, which synthesis defeats by re-encoding state machines
  and merging equal registers;
- the utilisation (44.4% against 46%), which the outline below fixes.

Noted and not yet acted on: the flow's own shift constraints do not yet cut
hold to clock gate enables as the sign-off shift mode does; the DRC deck runs
on the windows that the command samples, not on all of them.

## RTL freeze

The RTL of commit 2822390 is proposed as RTL freeze: no change since has
touched rtl/, and run 8 is its routed design. Its areas on run 8's routed
database are 7,460.3 um2 of standard cells (50,960 cells), about 148 um2 of
taps and 7,537.4 um2 of macros, 15,145.6 um2 in all. At 46% and 1.4:1 that
fixes the core at 214.7 x 153.4 um (32,925 um2), the die 4.3 um larger each
way, against the 219.5 x 155.5 um core of run 8. The remaining timing misses
are in reach of the flow (port register aim, ECO) without RTL change; a later
RTL change needs a reason from a report, a review or a failing test.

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
| `make gds` | synthesis through routing, fill and GDS, into build/txsec |
| `make place` / `make stitch` | synthesis through placement / scan stitching |
| `make check-floorplan check-scan` | floorplan and scan checks (on the stitched database unless FLOORPLAN_DB, SCAN_DB name others) |
| `make check-layout check-stagger check-ir-shift` | hold-buffer area and SLVT share, stagger at each corner, shift workload IR, on the final database |
| `make scan-sim xcheck` | scan shift through every chain; four-state reset check |
| `make check-selftest check-layout-selftest check-ir-selftest` | each own check shown failing on a bad input |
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
| scripts/ | own checks, chain description, bump map and feed-point generators, shift IR |
| tests/ | test inputs (cases/), scan shift and reset simulations, bad-input self-tests |
| power/ | the SoC bump map (generated) |
| signoff/ | sign-off configuration, locked limits, feed points (generated), open items |
| handoff/ | chain and shift-group description for the SoC test controller |
| doc/ | specification, interface, integration notes, review table |
| runs/ | run table and records |
