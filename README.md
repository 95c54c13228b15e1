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

![routed design, run 9](runs/r09_final.png)

The design is **not signed off**. Run 9 took the RTL of commit 078bd1e
through the whole flow to GDS on the 46% outline and the strengthened grid,
and `make signoff` ran the sign-off command whole and every own check on it
(commit 7842a8d). The command's verdict was SIGNOFF FAIL: 24 checks pass,
slack and electrical are open, and rtl, ir and record failed. The ir check
passed on its figure and failed only because its pending row had become
stale; rtl passes on the same design once the register bits that synthesis
leaves without partner are listed (commit 3ac21b8); record held run 8's
figures. Figures come from run 9 unless a row says otherwise. The flow has
been mended since run 9 (below), and run 11, on the current RTL, is the run
that those changes are for.

## Targets and results

| target | limit | measured | run, source |
|---|---|---|---|
| GCMP-256 rate (bench figure gcmp256_gbps) | at least 20.55 Gbit/s | 20.57 (3,584 cycles per 512 blocks) | sign-off bench, run 9 |
| tag latency (bench figure tag_latency_cycles) | at most 20 cycles | 17 | sign-off bench, run 9 |
| bench on RTL and netlists, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | pass: 99.3% lines, 98.6% branches, 90% and 90% of mutants; gatesim 22 of 22 | sign-off, run 9 |
| setup, func and capture | no violation at SS and FF | -3.7 ps at SS (b_term_a into bank 3's write data, 3 endpoints); the m_axis_tready paths met (open) | sign-off, run 9 |
| setup, shift | no violation | +264 ps at SS | sign-off, run 9 |
| hold, every mode | no violation at SS and FF | -41.1 ps at SS, -21.5 ps at FF, scan_in into the lockup latches (open) | sign-off, run 9 |
| clocks | clock-pin slew at most 60 ps at TT; port registers within 44 ps of the mean | 43.3 ps; 30.0 ps | sign-off, run 9 |
| electrical | Liberty's slew, capacitance and fanout | 43 SE pins at up to 427 ps against 320 ps at SS (open) | sign-off, run 9 |
| routing, DRC, LVS | clean, signals on M1 to M7 | 0 router violations, DRC clean on the sampled windows, LVS pass | sign-off, run 9 |
| RTL against final netlist | proved or simulated equal | pass with nine register bits listed as moved by synthesis (`--only rtl` on run 9's design); 632 of 22,695 points rest on random cycles | sign-off, run 9 |
| static IR drop, functional workload | 2.4% at 1 times the power | VDD 2.21%, VSS 2.02% at 96.8 mW | sign-off, run 9 |
| static IR drop, shift workload | 3% at 1.25 times the power | VDD 1.33%, VSS 1.19% (alternating bump map, a note: 1.55% and 1.45%) | own check, run 9 |
| shift stagger | 250 ps between adjacent groups at every corner with OCV | at least 281.8 ps (FF, groups 2 and 3); 354.1 ps TT, 488.5 ps SS | own check, run 9 |
| scan_en settle time | one scan_clk period (5 ns) less setup | 3,008 ps at SS, 1,926 ps to spare | own check, run 9 |
| hold buffers | under 8% of cell area | 6.01% (459.1 of 7,641.5 um2) | own check, run 9 |
| SLVT share | at most 35% of cells | 5.5% (2,896 of 52,469) | own check, run 9 |
| utilisation, outline | 46%, 1.4:1, pin sides | 46.2% on a core of 216.4 x 153.4 um, die 1.400:1, pin sides pass | own check and sign-off placement, run 9 |
| placed instances | about 50,000 (the limits allow 100,000) | 52,469 cells (45,903 synthesised), 11 macros | sign-off, run 9 |
| scan | 24 chains within 5%, four groups of a quarter, lockup latches | 24 chains of 288 to 300 flops, pass; groups of 1,731 to 1,795 against 1,749 (fail, retuned in commit 0a52921: 1,747 to 1,749 on run 11's stitched design); shift simulation on the final netlist passes | own checks, run 9 and run 11 |

Figures rest on the macros' typical-only timing views and are estimates there.

## What is closed and what is open

Closed: the specification, interface and integration notes (doc/), the review
table with the review of the shift-plan fixes, the reference model with its
known-answer tests, two Murphi models of the PN assignment, the full RTL, the
self-checking bench (eleven runs, all passing, with coverage and mutants at
their bars), constraints for the three modes, and the flow from synthesis to
GDS: scan swap, floorplan at 46% and 1.4:1, grid to M9, placement, scan
stitching, port buffers, the clock tree with the group balance, macro clock
hanging and port register hanging, the shift stage (scan enable tree, shift
hold), routing on M2 to M7, fill and GDS. `make signoff` runs the sign-off
command whole and every own check on the routed design. Every item of each
own check script has been seen to fail on a bad input of its own (`make
check-selftest check-layout-selftest check-ir-selftest`), and CI runs the
first of these. Passing in run 9's sign-off run: lock, design, bench,
coverage, mutants, gatesim, size, equiv, structure, crossings, placement,
macros, grid, routing, power, drc (on the windows that it samples), lvs,
corners, parasitics, clocks, sdc, constrained, exceptions and goals, and the
IR drop on its figure.

Changed in the flow after run 9, each from a report of that run:
- the route, shift and final stages read their constraints after the
  parasitics, since the port budgets' reference register is chosen when the
  SDC is read; read first, it sat 53 ps past the mean, and the flow's final
  report differed from sign-off's by 16 ps of setup and 13 ps of hold, where
  it now agrees within 1 ps on run 8 and run 9;
- the cells ahead of the lockup latches are kept through setup repair, which
  upsized them and broke hold there by up to 41 ps;
- the scan_en tree is built with a slew margin, as no later stage repairs it;
- the group balance parameters were retuned for the registers that
  synthesis now keeps, and the chain description was renewed.

Open, each with a row in signoff/pending:
- hold at SS and FF and setup at SS, for run 11 to confirm. On the global
  routes of run 11, hold from m_axis_tready into the egress output registers
  fails by 15 ps at SS and 20 ps at FF while setup on the same paths is at 0:
  with a 65% input budget the tready path through the output register
  enables has no room for hold cells. The fix planned is to take the refill
  gate out of that path and shorten its fanout tree;
- the electrical row, for the scan_en tree's slew.

Not acted on: the ECO stage on the routed design, which no longer breaks the
wiring once extraction has a session of its own but stops in detailed
routing on a pin without access point (run 9's record); the review's F3-a
(port registers that the tree stage cannot move at SS); the DRC deck runs on
the windows that the command samples, not on all of them.

## RTL freeze

The RTL of commit 0a52921 is proposed as RTL freeze: its changes over the
previous proposal (2822390) are the egress output stage's next state formed
before m_axis_tready selects it (run 8's setup report) and the group balance
retuned for the registers that synthesis now keeps (run 9's group check).
Run 9's routed design of the egress change has 7,641.5 um2 of standard cells
(52,469 cells), about 148 um2 of taps and 7,537.4 um2 of macros, at 46.2% of
a 216.4 x 153.4 um core (die 220.8 x 157.7 um, 1.400:1), sized by a growth
of 1.124 over the scan netlist; the group retune moves registers between
clocks without changing their number. A later RTL change needs a reason
from a report, a review or a failing test; the planned change to the
m_axis_tready path has one (run 11's hold report).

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
