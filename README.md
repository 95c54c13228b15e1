# TXSEC

TXSEC is the inline GCMP-128/256 transmit encryption block of a Wi-Fi 7
access-point SoC, one instance per radio, sized for a four-stream 320 MHz radio
(11.5 Gbit/s PHY peak). MPDUs arrive from the transmit queue manager on a
64-bit AXI4-Stream with a two-beat descriptor, are encrypted with AES-GCM, and
leave for the framer with the 8-byte GCMP header and the 16-byte MIC inserted.
Keys, packet numbers and slot reads travel in band as configuration packets,
and status packets go back out between PPDUs. The block runs at 1.125 GHz in
ASAP7, flat, with about 45,500 placed cells and 11 SRAM macros (four 256x128
round-key banks, a 64x64 PN store, two 128x64 ingress FIFO macros and four
128x64 egress macros), full scan in four staggered shift groups, and three
modes (func, shift, capture).

![placed design, run 5](runs/r05_place.png)

The design is **not signed off**. The current RTL is placed and its scan
chains are stitched; an earlier RTL went once through the clock tree, routing
and GDS (run 3). The whole sign-off run is open (see below). Figures below
come from commit 38c60f4 unless the row names another.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| GCMP-256 rate (bench figure gcmp256_gbps) | at least 20.55 Gbit/s | 20.57 (3,584 cycles per 512 blocks) | bench +test=workload on RTL, 38c60f4 |
| tag latency (bench figure tag_latency_cycles) | at most 20 cycles | 17 | bench +test=latency on RTL, 38c60f4 |
| bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | pass | signoff --only bench,coverage,mutants in CI, 95e9e40 |
| placed setup at SS, func | within 5% of the period (-44 ps) at placement; 0 at sign-off | -38.5 ps, TNS -4.2 ns | run 5, 38c60f4 |
| placed instances | about 50,000 (limit 100,000 synthesised) | 45,461 cells plus 5,072 taps and 11 macros | run 5, 38c60f4 |
| SLVT share | at most 35% of cells | 2.8% | run 5, 38c60f4 |
| utilisation, outline | 46%, 1.4:1 | 42.2% on a first core of 219.5 x 155.5 um (1.41:1); outline not yet fixed | run 5, 38c60f4 |
| scan chains | 24, balanced within 5% | 24, 288 to 289 flops | run 5 stitch, 38c60f4 |
| shift groups | at most a quarter of the flops each | 1,732 / 1,732 / 1,731 / 1,730 scan flops | run 5 stitch, 38c60f4 |
| routed setup and hold | no violation at SS and FF | -42.5 ps setup SS, -77.7 ps hold SS, -49.4 ps hold FF (open) | run 3, older RTL |
| routing | no overflow, no router violation, signals on M1 to M7 | 0 overflow, 0 violations, no signal on M8 or M9 | run 3, older RTL |
| shift stagger | 250 ps between adjacent groups at every corner with OCV | not measured (open) | |
| setup and hold in shift and capture | no violation | not run (open) | |
| hold buffers | under 8% of cell area | not measured (open) | |
| static IR drop, both workloads | 3% at 1.25 times the power (2.4% at 1 times) | not run (open) | |

Figures rest on the macros' typical-only timing views and are estimates there.

## What is closed and what is open

Closed: the specification, interface and integration notes (doc/), the review
table, the reference model with its known-answer tests, two Murphi models of
the PN assignment, the full RTL, the self-checking bench (eleven runs, all
passing, with coverage and mutants at their bars), constraints for the three
modes, and the flow through synthesis, scan swap, floorplan, power grid,
placement and scan stitching, with the floorplan and scan checks.

Open (signoff/pending lists the misses of checks that have run; it is empty
now, because the whole sign-off run has not been made yet):
- placed setup slack of -38.5 ps at SS, and the routed misses of run 3 with
  their causes: m_axis_tready into a clock-gate enable in the egress output
  stage, hold at the lockup latches, an unbuffered scan_en and clock slew
  behind the group muxes;
- the clock tree, routing and GDS of the current RTL, `make signoff`, the
  whole sign-off run in every mode and corner, the stagger, hold-buffer area
  and IR figures, and the hand-off views;
- the outline, which is fixed from the routed area at RTL freeze.

## Tools

The project needs the machine's `signoff` command (its sign-off: only
SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD and OpenSTA,
Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7
platform at `$FLOW_HOME/platforms/asap7`. `make model` also needs rumur, which
it installs from the distribution's packages.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model tests, bench, coverage and mutants, the flow through placement and stitching, early sign-off, floorplan and scan checks |
| `make place` / `make stitch` | synthesis through placement / scan stitching, into build/txsec |
| `make check-floorplan check-scan` | the project's floorplan and scan checks, held to signoff/pending |
| `make scan-sim xcheck` | scan shift through every chain; four-state reset check |
| `make model` | the Murphi models (outside CI) |
| `signoff run signoff/txsec.toml` | the sign-off run |

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| macros/ | behavioural models of the SRAM macros |
| tb/ | the top-level bench |
| model/ | Python reference model and tests; Murphi models in model/murphi |
| constraints/ | SDC by mode, and the flow's own shift constraints |
| flow/ | Tcl flow library (lib/) and the block's setup, floorplan, power and clock files (txsec/) |
| scripts/ | floorplan and scan checks, chain description generator |
| tests/ | test inputs (cases/), scan shift and reset simulations |
| signoff/ | sign-off configuration, locked limits, open items |
| handoff/ | chain and shift-group description for the SoC test controller |
| doc/ | specification, interface, integration notes, review table |
| runs/ | run table and records |
