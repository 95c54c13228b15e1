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

![routed design, run 11](runs/r11_final.png)

The design is **not signed off**. Run 11 took the RTL proposed as freeze
(commit 0a52921) through the whole flow to GDS on the 46% outline and the
strengthened grid, with the flow of commit 1159e8b, and `make signoff
SIGNOFF_FLAGS=--record` ran the sign-off command whole and every own check
on it. The first such run (commit 27aa942) gave SIGNOFF FAIL: clocks failed
on two items that this run showed first (port window at SS, clock slew of
the late nonce bits), and the stagger own check missed at FF. With their
rows added to signoff/pending, the run on commit c0d89c8 gave **SIGNOFF
OPEN** (26 checks pass; slack and clocks open on their pending rows), and
every own check passes or fails only on its pending row. Figures come from
run 11 unless a row names run 9.

## Targets and results

| target | limit | measured | run, source |
|---|---|---|---|
| GCMP-256 rate (bench figure gcmp256_gbps) | at least 20.55 Gbit/s | 20.57 (3,584 cycles per 512 blocks) | sign-off bench, run 11 |
| tag latency (bench figure tag_latency_cycles) | at most 20 cycles | 17 | sign-off bench, run 11 |
| bench on RTL and netlists, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | pass: 99.3% lines, 98.6% branches (run 9), mutants at their bars; gatesim 22 of 22 | sign-off, run 11 |
| setup, func and capture | no violation at SS and FF | -25.6 ps at SS (u_ks_buffer.head_next into hash_data, 12 endpoints, -0.13 ns); met at TT and FF (open) | sign-off, run 11 |
| setup, shift | no violation | +1,764 ps at SS | sign-off, run 11 |
| hold, every mode | no violation at SS and FF | func and capture: +2.4 ps at SS, -5.3 ps at TT, -10.9 ps at FF, m_axis_tready into the egress registers (open); shift: +4.6 ps at FF | sign-off, run 11 |
| clocks | clock-pin slew at most 60 ps at TT; port registers within 44 ps of the mean | 111 ps at 4 pins of the late nonce bits (fail); 62.7 ps at SS, 19 of 280 port registers over (fail) | sign-off, run 11 |
| electrical | Liberty's slew, capacitance and fanout | pass | sign-off, run 11 |
| routing, DRC, LVS | clean, signals on M1 to M7 | 0 router violations, DRC clean on the sampled windows, LVS pass | sign-off, run 11 |
| RTL against final netlist | proved or simulated equal | pass, with nine register bits listed as moved by synthesis | sign-off, run 11 |
| static IR drop, functional workload | 2.4% at 1 times the power | VDD 2.21%, VSS 2.01% at 96.8 mW | sign-off, run 11 |
| static IR drop, shift workload | 3% at 1.25 times the power | VDD 1.33%, VSS 1.19% (alternating bump map, a note: 1.55% and 1.45%) | own check, run 11 |
| shift stagger | 250 ps between adjacent groups at every corner with OCV | 247.7 ps at FF between groups 2 and 3 (open); 313.1 ps TT, 441.4 ps SS | own check, run 11 |
| scan_en settle time | one scan_clk period (5 ns) less setup | 2,739 ps at SS, 2,198 ps to spare | own check, run 11 |
| hold buffers | under 8% of cell area | 5.86% (447.8 of 7,638.9 um2) | own check, run 11 |
| SLVT share | at most 35% of cells | 4.8% (2,538 of 52,572) | own check, run 11 |
| utilisation, outline | 46%, 1.4:1, pin sides | 46.2% on a core of 216.4 x 153.4 um, die 1.400:1, pin sides pass | own check and sign-off placement, run 11 |
| placed instances | about 50,000 (the limits allow 100,000) | 52,572 cells (46,000 synthesised), 11 macros | sign-off, run 11 |
| scan | 24 chains within 5%, four groups of a quarter, lockup latches | 24 chains of 291 and 292 flops; groups of 1,747 to 1,749 of 6,993 against 1,749; shift simulation on the final netlist passes | own checks, run 11 |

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
first of these. Passing in run 11's sign-off run: lock, size, structure,
design, equiv, bench, coverage, placement, crossings, parasitics,
electrical, corners, grid, lvs, gatesim, power, macros, drc (on the windows
that it samples), mutants, rtl, ir, constrained, exceptions, sdc, routing
and goals. Every own check passes except the stagger at FF.

Changed in the flow after run 9, each from a report of that run:
- the route, shift and final stages read their constraints after the
  parasitics, since the port budgets' reference register is chosen when the
  SDC is read; read first, it sat 53 ps past the mean, and the flow's final
  report differed from sign-off's by 16 ps of setup and 13 ps of hold, where
  it now agrees within 1 ps (runs 8, 9 and 11);
- the cells ahead of the lockup latches are kept through setup repair, which
  upsized them and broke hold there by up to 41 ps;
- the scan_en tree is built with a slew margin, as no later stage repairs it;
- the group balance parameters were retuned for the registers that
  synthesis now keeps, and the chain description was renewed.

Open, each with a row in signoff/pending:
- hold from m_axis_tready into the egress output registers (-10.9 ps at FF):
  with a 65% input budget the path through the output register enables has
  no room for hold cells while its setup sits at 0; the fix planned is to
  take the refill gate out of that path and shorten its fanout tree;
- setup at SS from the keystream buffer's head pointer (-25.6 ps), lost in
  detailed routing after the repair on global routes had met it;
- the port window at SS (lockup latches up to 62.7 ps after the mean) and the
  clock slew under the gate of the late nonce bits (111 ps), both after the
  group retune;
- the stagger between groups 2 and 3 at FF (247.7 ps against 250 ps).

Not acted on: the ECO stage on the routed design, which no longer breaks the
wiring once extraction has a session of its own but stops in detailed
routing on a pin without access point (run 9's record); the review's F3-a
(port registers that the tree stage cannot move at SS); the DRC deck runs on
the windows that the command samples, not on all of them. Two detailed
routes at once exceed this machine's memory (run 11's record).

## RTL freeze

The RTL of commit 0a52921 is proposed as RTL freeze: its changes over the
previous proposal (2822390) are the egress output stage's next state formed
before m_axis_tready selects it (run 8's setup report) and the group balance
retuned for the registers that synthesis now keeps (run 9's group check).
Run 11 is its routed design: 7,638.9 um2 of standard cells (52,572 cells),
about 148 um2 of taps and 7,537.4 um2 of macros, at 46.2% of a 216.4 x
153.4 um core (die 220.8 x 157.7 um, 1.400:1), sized by a growth of 1.124
over the scan netlist. A later RTL change needs a reason from a report, a
review or a failing test; the planned change to the m_axis_tready path has
one (run 11's hold report).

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
