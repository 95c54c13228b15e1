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

![routed design, run 12](runs/r12_final.png)

The design is **not signed off**. Run 12 took the RTL of commit 16c70f4
(run 11's RTL with one more delay cell in the third step of the scan_clk
delay line) through the whole flow to GDS on the 46% outline, with the flow
of commit 93246e2 through routing and of fc123e5 (the same flow, with the
ECO stage's make rule mended) for extraction, a timing ECO by threshold
swaps on the routed design's own extraction, fill and GDS. `make signoff SIGNOFF_FLAGS=--record` on commit
826e3ac ran the sign-off command whole and every own check on it and gave
**SIGNOFF OPEN** (26 checks pass; slack open on its two pending rows), and
every own check passes. The first such run, with run 11's pending rows,
gave SIGNOFF FAIL because the clocks check's two rows (port window, clock
slew) and the stagger own check's row no longer matched a miss; run 12 met
all three, and the rows were removed. The lock check had nothing to compare
in the run's folder, which has no locked copy beside it; run from the
project's folder it passes, and CI runs it. Figures come from run 12 unless a row names another run.

## Targets and results

| target | limit | measured | run, source |
|---|---|---|---|
| GCMP-256 rate (bench figure gcmp256_gbps) | at least 20.55 Gbit/s | 20.57 (3,584 cycles per 512 blocks) | sign-off bench, run 12 |
| tag latency (bench figure tag_latency_cycles) | at most 20 cycles | 17 | sign-off bench, run 12 |
| bench on RTL and netlists, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | pass: 99.3% lines, 98.6% branches, mutants 90%; gatesim 22 of 22 | sign-off, run 12 |
| setup, func and capture | no violation at SS and FF | -53.4 ps at SS, 82 endpoints (-2.77 ns), all from m_axis_tready into the egress output registers (open); met at TT and FF | sign-off, run 12 |
| setup, shift | no violation | +163.8 ps at SS | sign-off, run 12 |
| hold, func and capture | no violation at SS and FF | +13.9 ps SS, +8.9 ps TT, +2.8 ps FF | sign-off, run 12 |
| hold, shift | no violation | -46.5 ps at SS, u_lockup3_0 into u_pn.bypass_word[17]/SI, 2 endpoints (open); +8.9 ps TT, +5.0 ps FF | sign-off, run 12 |
| clocks | clock-pin slew at most 60 ps at TT; port registers within 44.4 ps of the mean | slew 37.8 ps; port registers at most 35.3 ps from the mean (30.0 ps at SS) | sign-off, run 12 |
| electrical | Liberty's slew, capacitance and fanout | pass | sign-off, run 12 |
| routing, DRC, LVS | clean, signals on M1 to M7 | 0 router violations, the deck's 258 rules clean on the windows it samples, LVS pass | sign-off, run 12 |
| RTL against final netlist | proved or simulated equal | pass, with nine register bits listed as moved by synthesis | sign-off, run 12 |
| static IR drop, functional workload | 2.4% at 1 times the power | VDD 2.21%, VSS 2.02% at 97.1 mW | sign-off, run 12 |
| static IR drop, shift workload | 3% at 1.25 times the power | VDD 0.95%, VSS 0.84% (alternating bump map, a note: 1.10% and 1.02%), with the solver's own instance power left out | own check, run 12's database, script of commit 648946a |
| shift stagger | 250 ps between adjacent groups at every corner with OCV | smallest 264.9 ps (FF, groups 2 and 3); 333.7 ps TT, 464.7 ps SS for that pair | own check, run 12 |
| scan_en settle time | one scan_clk period (5 ns) less setup | 2,894 ps at SS, 2,044 ps to spare | own check, run 12 |
| hold buffers | under 8% of cell area | 6.13% (471.0 of 7,688.9 um2) | own check, run 12 |
| SLVT share | at most 35% of cells | 5.3% (2,813 of 52,982) | own check, run 12 |
| utilisation, outline | 46%, 1.4:1, pin sides | 46.3% on a core of 216.4 x 153.4 um, die 1.400:1, pin sides pass | own check and sign-off placement, run 12 |
| placed instances | about 50,000 (the limits allow 100,000) | 52,982 cells (46,001 synthesised), 11 macros | sign-off, run 12 |
| scan | 24 chains within 5%, four groups of a quarter, lockup latches | 24 chains of 291 and 292 flops; groups of 1,747 to 1,749 of 6,993 against 1,749; shift simulation on the final netlist passes | own checks, run 12 |

Figures rest on the macros' typical-only timing views and are estimates there.

## What is closed and what is open

Closed: the specification, interface and integration notes (doc/), the review
table with the review of the shift-plan fixes, the reference model with its
known-answer tests, two Murphi models of the PN assignment, the full RTL, the
self-checking bench (eleven runs, all passing, with coverage and mutants at
their bars), constraints for the three modes, and the flow from synthesis to
GDS: scan swap, floorplan at 46% and 1.4:1, grid to M9, placement, scan
stitching, port buffers, the clock tree with the group balance, wide-leaf
splitting, macro clock hanging and port register hanging, the shift stage
(scan enable tree, shift hold), routing on M2 to M7, extraction and a timing
ECO by threshold swaps, fill and GDS. `make signoff` runs the sign-off
command whole and every own check on the routed design. Every item of each
own check script has been seen to fail on a bad input of its own (`make
check-selftest check-layout-selftest check-ir-selftest`), and CI runs the
first of these. Passing in run 12's sign-off run: size, structure, design,
equiv, bench, coverage, placement, crossings, parasitics, electrical,
corners, grid, lvs, gatesim, power, macros, drc (on the windows that it
samples), mutants, rtl, ir, clocks, constrained, exceptions, sdc, routing
and goals. Every own check passes.

Changed after run 12 (commit 16c70f4), each from a report of run 12 or of a
trial placement of run 13, none of them yet through a routed run:
- the egress output stage has two output slots behind its two-entry
  buffer; m_axis_tready reaches only the 19 flops of the slot count, the
  read selects (eight copies of each polarity) and the valid copy, each
  through one kit AO22 that the RTL instantiates (txsec_ready_select), and
  every output bit is one AND-OR from its slots;
- the group balance parameters follow the 94 added flops (groups of 1,772,
  1,772, 1,772 and 1,771 of 7,087 at stitching);
- func and capture cut setup to the scan flops' SI pins, which capture
  nothing with scan_en held at 0 (the delay cells that shift hold needs after
  the lockup latches made those half-cycle paths miss func setup by 226 ps);
- the outline is fixed at RTL freeze (15,374 um2 over 46%, the die of run 12)
  and the locked limits' die area goal is copied in;
- the tree stage fails on a port register outside the window, every
  repairing stage is followed by a report of every mode's timing, and the
  routed design gets a clock insertion report, placement pictures by group
  and by unit, IR for both workloads at 1.25 times their power, and the
  hand-off views (`make handoff`);
- the own IR script no longer lets the solver add its own instance power to
  the power it is given, so run 12's shift workload drop is 0.95% (VDD) and
  0.84% (VSS), not the 1.33% and 1.19% that the script first reported.

Open, each with a row in signoff/pending (run 12's figures):
- setup at SS from m_axis_tready into the egress output registers
  (-53.4 ps, 82 endpoints), which the two-slot stage above addresses;
- shift hold at SS from u_lockup3_0 into its group 3 chain (-46.5 ps): the
  setup repair on global routes removed the shift stage's delay cell after
  the latch. The flow now keeps the cells after the lockup latches through
  setup repair (commit 6f48955).

Not acted on: the review's F3-a is only partly fixed (hang points are still
chosen by the FF arrival, and the tree stage does not stop on a port
register outside the window); the DRC deck runs on the windows that the
command samples, not on all of them. An ECO that inserts cells and routes
their nets again was tried on run 11's routed design and stopped after
50 minutes of detailed routing; the resizer's own repair on a routed design
replaces the extracted parasitics with its estimate (hold at FF read
-11.6 ps before a repair that changed nothing and -15.6 ps after it), so the
ECO uses threshold swaps alone. Two detailed routes at once exceed this
machine's memory (run 11's record).

## RTL freeze

The RTL of commit 16c70f4 is proposed as RTL freeze: its one change over
the previous proposal (0a52921) is the 15th delay cell in the third step
of the scan_clk delay line, from run 11's stagger check. Run 12 is its
routed design: 7,688.9 um2 of standard cells (52,982 cells), about 148 um2
of taps and 7,537.4 um2 of macros, at 46.3% of a 216.4 x 153.4 um core
(die 220.8 x 157.7 um, 1.400:1). A later RTL change needs a reason from a
report, a review or a failing test; the planned change to the m_axis_tready
path has one (run 12's setup report).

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
