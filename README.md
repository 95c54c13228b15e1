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

![routed design, run 13](runs/r13_final.png)

The design is **not signed off**. Run 13 took the RTL of commit 71f6f50
from an empty build folder in the project's own checkout through the whole
flow of the same commit to GDS, and `make signoff SIGNOFF_FLAGS=--record`
then ran the sign-off command whole and every own check on it. The lock
check passed there. Four rows stand in signoff/pending: setup at SS behind
the PN counter's increment carry, hold at FF behind m_axis_tready, slew over
the limit on one net at SS, and one port register 1.7 ps outside the port
window at SS. That first run gave SIGNOFF FAIL (failed: clocks, electrical;
open: slack), since the slew and port-window misses had no rows yet. With
those two rows added, the sign-off command alone on the same databases
(`signoff run signoff/txsec.toml --record`) gave **SIGNOFF OPEN txsec (not signed off): 25 passed; open: slack, clocks, electrical**. Every own check
passed; the chain description check passed once the committed description
was renewed from the final database (it still held run 12's chains). Figures come from run 13 (built on commit 71f6f50) unless a
row names another run.

## Targets and results

| target | limit | measured | run, source |
|---|---|---|---|
| GCMP-256 rate (bench figure gcmp256_gbps) | at least 20.55 Gbit/s | 20.57 (3,584 cycles per 512 blocks) | sign-off bench, run 13 |
| tag latency (bench figure tag_latency_cycles) | at most 20 cycles | 17 | sign-off bench, run 13 |
| bench on RTL and netlists, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | pass; mutants 96.7% of all, 90% of control; gatesim 22 of 22 | sign-off, run 13 |
| setup, func and capture | no violation at SS and FF | -32.5 ps at SS, 117 endpoints (-1.33 ns), all from the PN write counter (open); met at TT and FF | sign-off, run 13 |
| setup, shift | no violation | +183.9 ps at SS | ECO stage report, run 13 |
| hold, func and capture | no violation at SS and FF | +15.3 ps SS, +1.0 ps TT, -10.5 ps FF on 16 of the 19 flops behind m_axis_tready (open) | sign-off and ECO stage report, run 13 |
| hold, shift | no violation | +35.8 ps SS, +23.0 ps TT, +11.8 ps FF | ECO stage report, run 13 |
| clocks | clock-pin slew at most 60 ps at TT; port registers within 44.4 ps of the mean | clock-pin slew 50.0 ps at worst (hash_valid_reg at TT); port registers: 1 of 366 over, u_ks_buffer.entry_data[715] at 46.2 ps from the mean at SS (open) | sign-off, run 13 |
| electrical | Liberty's slew, capacitance and fanout | 2 pins over 320 ps at SS, hold13144 into u_aes.current_nonce[88]/D at 328.1 ps (open); capacitance met | sign-off, run 13 |
| routing, DRC, LVS | clean, signals on M1 to M7 | 0 router violations, the deck clean on the windows it samples, LVS pass | sign-off, run 13 |
| RTL against final netlist | proved or simulated equal | pass | sign-off, run 13 |
| static IR drop, functional workload | 2.4% at 1 times the power | VDD 2.21%, VSS 2.02% at 97.5 mW; at 1.25 times, 2.76% and 2.53% (own report, worst at the corner register files) | sign-off and `make ir-report`, run 13 |
| static IR drop, shift workload | 3% at 1.25 times the power | VDD 0.94%, VSS 0.84% (alternating bump map, a note: 1.10% and 1.02%) | own check, run 13 |
| shift stagger | 250 ps between adjacent groups at every corner with OCV | smallest 257.1 ps (FF, groups 1 and 2); 322.8 ps TT, 450.8 ps SS for that pair | own check, run 13 |
| scan_en settle time | one scan_clk period (5 ns) less setup | 3,044 ps at SS, 1,894 ps to spare | own check, run 13 |
| hold buffers | under 8% of cell area | 5.62% (435.8 of 7,759.9 um2) | own check, run 13 |
| SLVT share | at most 35% of cells | 6.2% (3,344 of 53,516) | own check, run 13 |
| utilisation, outline, die area | 46%, 1.4:1, pin sides; die 34,700 to 35,400 um2 | 46.5% on a core of 216.4 x 153.4 um, die 220.8 x 157.7 um (34,808 um2), 1.400:1, pin sides pass | own check and sign-off, run 13 |
| placed instances | about 50,000 (the limits allow 100,000) | 53,516 cells, 11 macros | own check, run 13 |
| scan | 24 chains within 5%, four groups of a quarter, lockup latches | 24 chains, groups of 1,772, 1,772, 1,772 and 1,771 of 7,087 against 1,772; shift simulation of 14,993 bits on the final netlist passes | own checks, run 13 |

Figures rest on the macros' typical-only timing views and are estimates there.
Clock insertion at the registers of run 13 is 468.4 / 513.0 / 606.0 ps (min,
mean, max) at SS, 332.9 / 369.5 / 450.5 ps at TT and 258.8 / 288.3 /
360.2 ps at FF; the integration notes give it by group.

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
a timing ECO by threshold swaps, fill and GDS. After the tree, shift,
extraction and ECO stages the flow reports every mode's setup and hold
(`make modes-report`), and the tree stage fails on a port register outside
the window. `make signoff` runs the sign-off command whole and every own
check on the routed design, including the clock insertion report and
placement pictures by shift group and by unit. `make handoff` writes the
hand-off views and reads each one back (built from run 13's final
database: GDS, LEF, Liberty at SS, TT and FF, both netlists, SPEF and the
three modes' SDC); `make ir-report` gives the IR drop
of both workloads at 1.25 times their power with maps. Every item of each
own check script has been seen to fail on a bad input of its own.

Changed after run 12, each from a report of run 12 or of a trial of run 13
(runs/r13_closing.rst gives the trials):
- the egress output stage has two output slots behind its two-entry buffer;
  m_axis_tready reaches only the 19 flops of the slot count, the read
  selects (eight copies of each polarity) and a valid copy, each through one
  kit AO22 that the RTL instantiates, and every output bit is one AND-OR from
  its slots. Run 12's -53.4 ps behind tready is gone; the tready setup now
  has room at SS, and hold at FF is the new miss;
- the group balance parameters follow the 94 added flops;
- func and capture cut setup to the scan flops' SI pins, which capture
  nothing with scan_en held at 0, so the delay cells that shift hold needs
  after the lockup latches stay. Shift hold is met at every corner
  (run 12: -46.5 ps at SS);
- the outline is fixed at RTL freeze (15,374 um2 over 46%), and the locked
  limits' die area goal is copied in and met;
- the own IR script no longer lets the solver add its own instance power to
  the power it is given (run 12's shift figures were 0.95% and 0.84%, not
  1.33% and 1.19%).

Open, each with a row in signoff/pending:
- setup at SS from the PN write counter into the job records and status PN
  (-32.5 ps, 117 endpoints): synthesis mapped the RTL's six-level prefix
  network of the increment as a chain of twelve OR5 cells (about 560 ps at
  SS), already SLVT. The fix is to keep the prefix levels through synthesis;
- hold at FF from m_axis_tready into 16 of its 19 flops (-10.5 ps): the
  path is an input buffer and one AO22, and after routing those flops are
  clocked about 44 ps after the mean at FF. The route stage's hold repair
  could not add delay within their setup slack;
- slew at SS on one net (328.1 ps against 320 ps): an HB4xp67 of the route
  stage's hold repair. The ECO stage does not weigh slew yet;
- the port window at SS (46.2 ps against 44.4 ps) on one of 366 port
  registers, u_ks_buffer.entry_data[715] in group 1. The tree stage had it
  inside the window on placement parasitics, and routing moved it.

Not acted on: hang points are still chosen by the FF arrival (review F3-a);
the DRC deck runs on the windows that the command samples, not on all of
them; the clock insertion (about 513 ps mean at SS) has not been shortened;
CI passed 5 of 5 steps in 28 minutes in its last dry run (a clean clone of
commit c103206 with an empty HOME, beside the hand-off and IR runs of this
build), against an aim of 20; the flow through stitching is its long step. An ECO that inserts cells and routes their nets again was tried on
run 11's routed design and stopped after 50 minutes of detailed routing;
the resizer's own repair on a routed design replaces the extracted
parasitics with its estimate, so the ECO uses threshold swaps alone. Two
detailed routes at once exceed this machine's memory (run 11's record).

## RTL freeze

RTL freeze was declared at commit 16c70f4 (run 12). Every RTL change since
names its reason from a report: the egress output stage and its ready select
(run 12's setup report and run 13's trial placements), the group balance
(run 13's stitch report), and the valid copy (run 13's trial placement). The
outline stays that of run 12: 216.4 x 153.4 um of core in a die of
220.8 x 157.7 um. Run 13's routed design has 7,759.9 um2 of standard cells
(53,516 cells) and 7,537.4 um2 of macros.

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
