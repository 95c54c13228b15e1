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

![routed design, run 27](runs/r27_final.png)

**Main carries release 1.3.1, signed off by run 27.** Release 1.3.1 mends
two faults of release 1.3 in a new layout. The secure entry's clear wrote
chain data, key bits among it, into the PN store, whose clock gates now also
take the clear (*TXSEC specification*, The clear). Short PPDUs waited for
their MIC before starting and missed the tag latency bound by up to 61
cycles, and a PPDU now also starts once its last MPDU's payload is under way
with 32 bytes waiting (*TXSEC specification*, Start rule and underrun). The
test controller must keep both clocks stopped for 5 ns after scan_mode
rises, which the settle check now times, and the chain description states
the test entry and exit (*TXSEC integration notes*, SoC test controller).
Run 27 was built from an empty build folder at 8 threads with
signoff/pending empty (design files of commit 0c23a5e, flow files of commit
061130f):

- **SIGNOFF PASS txsec: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, record** under `make signoff THREADS=8 SIGNOFF_FLAGS=--record`,
  with the faults check passing 6 of 6 planted faults and every own step
  passing but the scan check, whose gate_scan_enable item did not know the
  form that synthesis gave the PN store's gate enables. After the check's
  fix (061130f) `make check-scan` on the same database passed all 15 items;
- **SIGNOFF PASS txsec: 30 passed; not applicable: frozen, antenna, rebuilt,
  levels** under `signoff run signoff/txsec.toml --release`;
- `make check-scan`, `make clock-report`, `make scan-en-slew`, `make
  ir-report` (PASS, 8 rails) and `make handoff` (every view written and
  read back) ran on it and passed; `make check-layout-selftest` passed
  after its hold database was mended (34b8874), with the new scan_mode
  settle item failing on the delayed-SE database at every corner.

Every own target of 1.3.1 is met, and every one of 1.3 but the tag
latency bound (tables below). runs/r27_closing.rst is the record, with the
three starts and the check faults that the run found, and runs/signoff.csv
holds its figures.

**Release 1.3 (run 26) is the release before it**, signed off with SIGNOFF
PASS (29 passed; under --release 30 passed); runs/r26_closing.rst is its
record. Its PN store takes chain data during the clear, and its PPDUs under
512 bytes miss the tag latency bound.

**Releases 1.2 and 1.2.1 are the releases before it.** Release 1.2.1 is
release 1.2 with the macro clock gates closed through shift by a metal-only
revision: run 21 rewired spare cells of release 1.2 on M1 to M7 and changed
no cell. Release 1.2 (run 20) carries spare cells in the base layers. Run 20
signed off with SIGNOFF PASS (28 passed; under --release 29 passed) and run
21 with SIGNOFF PASS on signoff/txsec_eco.toml (30 passed; under --release
31 passed); runs/r20_closing.rst and runs/r21_revision.rst are the records.
Both still leak keys on scan_out, and for them the SoC's lock on test access
is the only defence. Group 0's clock spread at SS was missed in both (92.5
ps against 90). Figures in the first table below come from run 27.

## Targets and results

| target | limit | measured (run 27, release 1.3.1) | source |
|---|---|---|---|
| GCMP-256 rate (bench figure gcmp256_gbps) | at least 20.55 Gbit/s | 20.57 (3,584 cycles per 512 blocks) | sign-off bench |
| tag latency (bench figure tag_latency_cycles) | at most 20 cycles at every MPDU length with a payload | 19 on the locked bench; 19 at worst over every payload of 1 to 1,000 bytes, alone in its PPDU, both ciphers (`make latency-test`) | sign-off bench, own bench |
| bench on RTL and netlists, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | pass; lines 99.2%, branches 97.5%; mutants 93.3% of all, 90% of control; gatesim 22 of 22 | sign-off |
| setup, func and capture | no violation at SS, TT and FF | met: worst 0 ps at the lockup latches' D pins, which borrow | sign-off |
| setup, shift | no violation | +203.5 ps at SS | sign-off |
| hold, func and capture | no violation at SS, TT and FF | +15.4 ps SS, +20.5 ps TT, +8.9 ps FF | sign-off |
| hold, shift | no violation | +31.1 ps SS, +13.3 ps FF | sign-off |
| clocks | clock-pin slew at most 60 ps at TT; port registers within 44.4 ps of the mean | slew 38.2 ps at worst; worst port register 34.0 ps | sign-off |
| electrical | Liberty's slew, capacitance and fanout; a buffer or pad behind every port | met; worst scan_en pin 172.0 ps against 320 ps at SS; switching data nets 256.6 ps | sign-off, `make scan-en-slew` and `make clock-report` |
| routing, DRC, LVS | clean, signals on M1 to M7 | 0 router violations, DRC and LVS pass | sign-off |
| RTL against final netlist | proved or simulated equal | pass | sign-off |
| static IR drop, functional workload | 2.4% at 1 times the power | VDD 1.19%, VSS 1.06% at 51.0 mW | sign-off |
| static IR drop, shift workload | 3% at 1.25 times the power | VDD 0.56%, VSS 0.49% at 40.7 mW | `make ir-report` |
| shift stagger | 250 ps between adjacent groups at every corner with OCV | smallest 339.6 ps (FF, groups 0 and 1) | own check |
| scan_en and scan_mode settle time | one scan_clk period (5 ns) less setup | 2,188.0 ps to spare at SS from scan_en, with the ENA pins and the clear's counter and OR in the search; 2,302.4 ps from scan_mode, through clearing to 1,032 macro input pins (latest 875.4 ps) and every SE pin | own check |
| hold buffers | under 8% of cell area | 5.69% (430.9 of 7,574.4 um2, spares in the total and never hold cells) | own check |
| SLVT share | at most 35% of cells | 16.7% (9,052 of 54,187) | own check |
| utilisation, outline, die area | 46%, 1.4:1, pin sides; die 34,700 to 35,400 um2 | 46.0% on a core of 216.4 x 153.4 um, die 220.75 x 157.68 um (34,808 um2) | own check and sign-off |
| placed instances | about 50,000 (the limits allow 100,000) | 54,187 cells with 1,248 spare cells and ties, 11 macros | own check and sign-off |
| scan | 24 chains within 5%, four groups of a quarter, lockup latches | 24 chains of 293 to 297 flops (1.4% apart); four groups of 1,791 or 1,792 of 7,166 flops, the 61 spare flops counted; shift simulation on the final netlist passes | own checks |
| spare cells | a free spare of each kind within 25 um of every standard cell; 1% to 2% of cell area | every kind within 21.44 um; 1.44% of cell area (108.7 um2) | own spare report |

Figures rest on the macros' typical-only timing views and are estimates there.

### Release 1.2 targets

Release 1.2 keeps every target that release 1.1 met. Run 20's column is
from sign-off, the own clock insertion report, `make clock-report`, the
stagger check and the spare report on run 20; run 16's from the same on run
16. Run 18, the first closing run of 1.2, is in runs/r18_closing.rst.

| figure | target | run 16 (1.1) | run 20 (1.2) | status |
|---|---|---|---|---|
| clock insertion at the registers, mean at SS | at most 400 ps | 361.9 ps | 361.6 ps (TT 272.2, FF 221.8) | met |
| spread within one group at SS | at most 90 ps | 53.7 to 84.5 ps | 68.2 to 92.5 ps (group 0 92.5 ps; run 18 97.5 ps) | missed in group 0 after three attempts, see open items |
| clock-network slew at SS, func and shift (clock pins at TT) | at most 150 ps (60 ps) | 111.6 ps (50.2 ps) | 129.2 ps in both modes (53.0 ps) | met |
| functional power at TT (sign-off) | at most 92.5 mW | 50.94 mW | 51.25 mW | met |
| standard-cell area with the spares, routed utilisation | at most 7,600 um2, within 1 point of 46% | 7,413.4 um2, 45.5% | 7,518.6 um2, 45.8% | met |
| func and capture hold at FF | at least +5 ps | +7.8 ps | +7.8 ps | met |
| shift hold at SS and FF | at least +5 ps | +21.2, +7.8 ps | +22.6, +7.8 ps | met |
| stagger, every corner with OCV | at least 250 ps, no pair below 259.0 | 312.2 ps | 306.8 ps (FF, groups 1 and 2) | met |
| port registers' offset from the mean | at most 40.0 ps | 34.4 ps | 29.1 ps | met |
| data-net slew at SS, clock nets left out | at most 290 ps | 262.9 ps | 269.7 ps | met |
| worst flip-flop or macro setup at SS | at least +5 ps | +9.9 ps | +11.7 ps | met |
| scan_clk port behind one buffer (review case D3) | in | no | yes | met |
| spares within 25 um of every standard cell, 1% to 2% of area | (new) | none | every kind within 21.9 um; 1.45% | met (run 18: one cell at 33.6 um) |

The worst scan_en pin is at 284.1 ps at SS in run 20, against 234.6 ps in
run 18 (`make scan-en-slew` on both). It is the same pin, behind the same
hold buffer (hold11268). Run 18's ECO stage swapped that buffer to LVT in
its slew round, since the pin came out of routing at 285.2 ps, over the
round's 285 ps target; run 20's came out at 284.1 ps, under it. Liberty's
limit is 320 ps, and the block's own 290 ps target for data nets holds.

### Release 1.2.1 targets

Run 21 is the revision, on run 20's final database. Its column is from
sign-off on the revision's configuration (signoff/txsec_eco.toml), the own
checks on its database, the wiring comparison and the macro shift test. Run
19, the same revision on run 18, is in runs/r19_revision.rst.

| figure | target | run 20 (1.2) | run 21 (1.2.1) | status |
|---|---|---|---|---|
| sign-off on the revision's configuration | SIGNOFF PASS, and under --release | (release 1.2's own) | SIGNOFF PASS txsec: 30 passed; under --release 31 passed | met |
| cells added, removed, moved, resized (frozen check) | 0 each | | 0, 0, 0, 0 | met |
| nets rerouted (frozen check) | the nets the revision touched | | 83 of 83 touched; 0 of 1,212 clock nets changed (wiring comparison) | met |
| base layers, placement, pins, pin order, outline, ports, clock tree, M8 and M9 | unchanged | | frozen check 11 of 11 items passed | met |
| macro clock pins toggling in a shift of every chain | none | 21,312 toggles on 18 of 18 pins | none | met |
| bank and egress words across a full shift | read back unchanged | both overwritten | both read back | met |
| worst scan_en pin slew at SS | at most 320 ps, no worse than 1.2 | 284.1 ps (SE of u_job_queue.g_entry[0].entry_record[131]_reg) | 284.1 ps, the same pin, with 180 nets and 7,530 pins in the tree (162 and 7,494 before) | met (`make scan-en-slew`, `make REVISION=1 eco-scan-en-slew`) |
| scan_en settle time, the new ENA paths in it | at least 0 ps to spare, 18 ENA pins reached | 2,167.4 ps, 0 ENA pins | 2,167.6 ps, 18 ENA pins reached | met |
| scan check with the new gate form | pass | pass (81 gates on scan_en) | pass: 63 gates on scan_en, 18 macro gates with SE tied low and ENA gated by inverted scan_en | met |
| chain description | unchanged | | handoff/txsec_scan_chains.txt is run 21's (chain check) | met |
| shift workload power and shift IR at 1.25 times | reported before and after | 53.3 mW at 1.25 times; VDD 0.94%, VSS 0.84% | 41.1 mW at 1.25 times; VDD 0.55%, VSS 0.48% | reported; the macros draw no clock power in shift |
| every figure of release 1.2 above | still met | | insertion 361.6 ps, spread 68.2 to 92.5 ps, func hold at FF +7.8 ps, shift hold +22.6 / +7.8 ps, stagger 306.8 ps, port offset 29.1 ps, power 51.26 mW, area 7,518.6 um2; the worst macro gate enable slack went from 42.8 to 36.3 ps at SS | met where 1.2 met them; group 0 spread stays missed |

### Release 1.3.1 targets (run 27)

Release 1.3.1 keeps every target of release 1.3, and each is met again on
run 27's final database (runs/r27_closing.rst has the figures beside run 26's).
The rows below are the ones that 1.3.1 adds or changes.

| target | limit | run 27 | status |
|---|---|---|---|
| sign-off | SIGNOFF PASS, and under --release | SIGNOFF PASS: 29 passed; under --release 30 passed | met |
| secure entry test on the final netlist, seven parts | every part passes | all seven pass, each with two key sets; part 7 (the PN store through an entry behind an install) fails on release 1.3's stitched netlist | met |
| planted faults (sign-off's faults check) | each of the six fails the test | 6 of 6, the PN store's gates back on scan_en alone caught by part 7 | met |
| tag latency at every MPDU length with a payload | at most 20 cycles | 19 at worst over payloads of 1 to 1,000 bytes (release 1.3: 81 cycles at 465 bytes); locked bench 19 (release 1.3: 70) | met (`make latency-test`, sign-off bench) |
| rate buffer guarantee with the new start rule | m_axis_tvalid never low inside a PPDU drained at the PHY rate | 0 of 12,784 PPDUs, short MPDUs, installs, early tlast and drops among them | met (`make latency-test`) |
| scan_mode settle, through clearing to the macro ports and SE pins | margin at least 0 against 5 ns | 2,302.4 ps at SS | met (stagger check) |
| chain description | states the test entry and exit | handoff/txsec_scan_chains.txt, run 27's final database | met (chain check) |
| clock insertion mean at SS; spread at SS | at most 400 ps; at most 90 ps | 333.9 ps; 54.5, 42.1, 49.6, 48.7 ps | met |
| clock-network slew at SS; worst flip-flop or macro setup at SS | at most 150 ps; at least +5 ps | 94.3 ps; +12.5 ps | met (`make clock-report`) |
| standard-cell area; functional power at TT | at most 7,710 um2; at most 92.5 mW | 7,574.4 um2; 50.95 mW | met |
| macros' FF lead over their group's mean | 25 to 55 ps | 31.1 to 42.8 ps | met (check macro_lead) |
| IR at 1.25 times: functional, shift, the clear | 3% per rail | functional VDD 1.49%, VSS 1.32% at 63.3 mW; shift 0.56%, 0.49% at 40.7 mW; whole clear 2.13%, 2.22% at 153.8 mW; the clear's 512 write cycles 2.93%, 2.31% at 171.0 mW, at the ingress FIFO's even macro | met (`make ir-report`), the write cycles with 0.07 points left |

### Release 1.3 targets (run 26)

Each figure is from run 26's final database: sign-off's figures, the own
reports and checks in `make signoff`, and `make clock-report`, `make
spare-report`, `make scan-en-slew` and `make ir-report` on it. Run 25's
figures are in runs/r25_closing.rst, release 1.2.1's in the table above.

| target | limit | run 26 | status |
|---|---|---|---|
| sign-off | SIGNOFF PASS, and under --release | SIGNOFF PASS: 29 passed; under --release 30 passed | met |
| secure entry test on the final netlist, six parts | every part passes | all six pass, each with two key sets | met |
| planted faults (sign-off's faults check) | each of the five fails the test | 5 of 5 | met |
| clock insertion mean at SS | at most 400 ps | 343.6 ps (TT 258.7, FF 210.7) | met |
| spread within a group at SS | at most 90 ps | 76.5, 51.4, 58.9, 59.2 ps (groups 0 to 3) | met, group 0 for the first time in a release |
| clock-network slew at SS (clock pins at TT) | at most 150 ps (60 ps) | 118.5 ps at clkbuf_leaf_19_clk0_regs/A, 0 of 10,009 pins over 150 (38.6 ps) | met |
| functional power at TT | at most 92.5 mW | 50.99 mW | met |
| func and capture hold at FF; shift hold at SS and FF | at least +5 ps | +11.8; +25.8 and +12.1 ps | met |
| stagger with OCV | at least 250 ps, no pair below 259.0 | 318.5 ps (FF, groups 1 and 2) | met |
| port registers' offset from the mean | at most 40.0 ps | 37.4 ps | met |
| data-net slew at SS; worst flip-flop or macro setup at SS | at most 290 ps; at least +5 ps | 273.6 ps; +8.0 ps (u_egress.read_second[0]_reg) | met |
| spares | each kind within 25 um; 1% to 2% of cell area | within 21.49 um; 1.43% | met |
| macro clocks in shift | no toggle, words kept | no toggle; bank and egress words read back across a shift of 296 cycles | met (macro shift test) |
| chains and groups | 24 within 5%; groups of at most a quarter, exempt flops counted | 24 chains of 293 to 296 flops (1.0% apart); four groups of 1,791 of 7,164 flops, the 61 spare and 16 exempt flops counted | met (scan check) |
| bench rate, tag latency | at least 20.55 Gbit/s; at most 20 cycles | 20.57; 17 on that release's latency run, 70 with short MPDUs (81 at worst, 465 payload bytes) | rate met; tag latency missed for PPDUs under 512 bytes |
| scan_en tree's worst pin slew at SS | at most 290 ps | 230.4 ps at u_aes.g_job_entry[0].rk0_value[103]_reg/SE, with 391 nets and 7,954 pins in the tree (1.2.1: 284.1 ps) | met (`make scan-en-slew`) |
| scan_en settle, with the ENA pins and the clear's paths | margin at least 0 | 1,600.5 ps at SS | met |
| the clear's own paths (clear timing check) | at least 0 ps | macro address setup +113.8 ps at SS (two cycles), counter setup +438.6 ps, counter hold +41.1 ps at FF | met |
| standard-cell area; routed utilisation | at most 7,710 um2 (7,600 plus the estimate of 110); within a point of 46% | 7,588.8 um2; 46.0% | met |
| macros' FF lead over their group's mean (review case D1) | 25 to 55 ps (specification) | 32.3 to 46.2 ps | met (check macro_lead) |
| IR at 1.25 times: functional, shift, the clear | 3% per rail | functional VDD 1.31%, VSS 1.19% at 63.3 mW; shift 0.56%, 0.49% at 40.7 mW; whole clear 2.14%, 1.64% at 155.5 mW; the clear's 512 write cycles 2.94%, 2.28% at 171.7 mW, at the ingress FIFO's even macro | met (`make ir-report`), the clear's write cycles with 0.06 points left |

## What is closed and what is open

Closed: the specification, interface, integration and verification notes
(doc/), the review table, the reference model with its known-answer tests,
two Murphi models of the PN assignment, the full RTL, the self-checking bench
(eleven runs, all passing, with coverage and mutants at their bars and the
four mutants surviving release 1.3's draw listed with their reasons), a
directed bench for the tag latency at every payload length and the rate
buffer guarantee at the PHY rate, secure test entry with its differential
test (seven parts) on the stitched and final netlists and six planted
faults, constraints for the three
modes, and the flow from synthesis to GDS: scan swap, the outline fixed at
RTL freeze, grid to M9, placement with spare cells, scan stitching, port
buffers, the clock tree with its port buffer, trunks and group balance,
wide-leaf splitting, macro clock branches and port register hanging, the
shift stage with its scan_en spares, routing on M2 to M7, extraction and a
timing ECO by threshold swaps (setup, hold, hold by the clock, the port
window, the spread within a group, slew and clock pin slew, each swap timed
again in shift), fill and GDS. A metal-only revision flow (flow/eco.mk)
rewires spares on a released database, routes the changed nets alone and
splices them back. `make signoff` runs the sign-off command whole and every
own check on the routed design, including the clock insertion report,
placement pictures and the spare report. `make handoff` writes the hand-off
views and reads each one back; `make ir-report` gives the IR drop of both
workloads at 1.25 times their power with maps. Every item of each own check
script has been seen to fail on a bad input of its own.

Open:
- The route stage's mend of router leftovers (*TXSEC specification*,
  Sign-off) has run only on the flow's example block: run 27's route, like
  run 26's two, ended with no violation in the router's own rounds, so it
  never acted on this design.
- The clear's 512 write cycles drop VDD 2.93% at 1.25 times their power (run 27),
  close to the 3% limit, at the ingress FIFO's even macro in the top-left
  corner. The activity is the scan shift simulation's,
  with scan_in toggling on every clk edge; holding scan_in still during the
  clear should lower it, which was not simulated.
- Not acted on: hang points of port registers are still chosen by the FF
  arrival (review F3-a). The macros' FF lead (D1) is bounded at 25 to 55 ps
  on the routed design by the clock insertion report (run 27: 31.1 to 42.8
  ps).
- The revision flow (flow/eco.mk) was exercised on release 1.2.1's one
  change. Its scratch routing session holds every other net as special
  wiring and takes 8 to 11 minutes of detailed routing at 4 threads for 83
  nets, and its splice handles only the wire records that the router wrote
  there. Its patches (eco/) are release 1.2.1's and do not apply to 1.3's
  RTL, which already holds that change.
- Tag latency is bounded for MPDUs with at least one payload byte. An MPDU
  with no payload has no payload word to count from, and one alone in its
  PPDU reads 45 cycles (GCMP-256) or 37 (GCMP-128) from its last beat.
- The latency and PHY-rate bench leaves out PPDUs back to back without the
  block idling between them, MPDUs without PPDU flags, headers other than
  24 and 26 bytes, MPDUs over 1,026 bytes, framer pauses and a GCMP-128 key
  install (*TXSEC verification notes*, Tag latency and PHY rate). The start
  rule's 32-byte guard was not seen to act: without it the PHY mode still
  passed, with 2 cycles less margin.
- Part 7 of the secure entry test compares the PN store through slot reads
  only, and cannot tell whether the entry install's own write landed
  before entry (*TXSEC verification notes*, Secure test entry).
- The flow does not repeat bit for bit across machines: run 28, from the
  same files on a new machine, routed slightly differently from run 27
  (runs/r28_rebuild.rst). Where the two runs first depart was not traced, so
  a rebuild of release 1.3.1 elsewhere gives a signed-off layout that is not
  run 27's GDS.

Group 0's clock spread, missed in releases 1.2 and 1.2.1 after three
attempts (best 92.5 ps in run 20; runs 18 and 22 97.5 and 98.5 ps), is met
in release 1.3 at 76.5 ps. The own clock insertion report now takes a
lockup latch's active (falling) edge, as the tree and ECO stages do; under
it run 20 reads 92.5 ps (unchanged) and run 22 72.4 ps (98.5 ps before), so
part of the old miss was the measure (runs/r22_closing.rst).

CI (.ci/run) passed all 6 of its steps (ci: 6 passed, 0 failed) in a dry
run on commit d205e2e, in a clean clone with an empty HOME; the commits
after it change the layout self-test's hold database (outside CI), the run
record, the README, documents and run 28's record only. Two makes in
one build folder race on the stage hash files, so the release steps run one
after another in build/txsec, and the revision's in build/txsec_eco.

## Release notes

### Release 1.3.1 (run 27)

Two faults of release 1.3 mended in the RTL, and the test protocol completed.
Changed:
- RTL: the PN store's write and read clock gates also take clearing, so the
  secure entry's clear neither writes nor reads the store; a PPDU also
  starts once its last MPDU is being written, that MPDU's first payload word
  has its keystream (eg_streaming from the merge) and 32 bytes wait;
- test protocol: both clocks stay stopped for 5 ns after scan_mode rises,
  and the chain description states the entry (scan_mode up, 5 ns, 2,056 clk
  cycles with scan_en and scan_in low) and the exit (rst_n low for 16 clk
  cycles);
- checks and tests: part 7 of the secure entry test and a sixth planted
  fault; `make latency-test` in CI; the settle check's scan_mode item; the
  scan check's OR and NAND forms of a macro gate's enable; the locked bench
  with short MPDUs in its latency run;
- documents: the rate buffer's guarantee with a fourth condition (one key
  install and 64 beats of other configuration per PPDU), the beat taken
  behind a key install, and eight sentences closed with what the block does.

| figure | release 1.3 (run 26) | release 1.3.1 (run 27) |
|---|---|---|
| PN store after a test session entered behind a GCMP-256 install | 52 of 64 slots hold chain data (part 7 on the stitched netlist) | kept; part 7 passes on the final netlist |
| tag latency, worst over payloads of 1 to 1,000 bytes; locked bench | 81 cycles; 70 | 19; 19 |
| standard-cell area, cells | 7,588.8 um2, 54,397 | 7,574.4 um2, 54,187 |
| functional power at TT | 50.99 mW | 50.95 mW |
| func hold at FF; shift hold at SS / FF | +11.8; +25.8 / +12.1 ps | +8.9; +31.1 / +13.3 ps |
| clock insertion mean at SS; spread at SS | 343.6 ps; 51.4 to 76.5 ps | 333.9 ps; 42.1 to 54.5 ps |
| clock-network slew at SS; data-net slew at SS | 118.5 ps; 273.6 ps | 94.3 ps; 256.6 ps |
| worst flip-flop or macro setup at SS | +8.0 ps | +12.5 ps |
| smallest stagger; port offset | 318.5 ps; 37.4 ps | 339.6 ps; 34.0 ps |
| scan_en settle margin at SS; scan_mode settle margin | 1,600.5 ps; not measured | 2,188.0 ps; 2,302.4 ps |
| sign-off | SIGNOFF PASS; under --release 30 passed | SIGNOFF PASS; under --release 30 passed |

![spare cells, run 27](runs/r27_spares.png)

### Release 1.3 (run 26)

Secure test entry (review case D5, *TXSEC specification*, Secure test entry),
and release 1.2.1's macro clock gates taken into the RTL. Changed:
- RTL: the secure entry unit (a clear of 2,048 clk cycles counted while
  scan_mode is high and scan_en low, every scan flop's SE on scan_en OR the
  clear, zeros written to the four round-key banks, the four rate-buffer and
  the two ingress FIFO macros and address 0 read at the end, the PN store
  kept), 24 scan_out gates enabled once the clear is done, a port lock on
  s_axis_tready and every m_axis output while the clear runs and until a
  reset after test, and a keys-cleared flag that makes every slot read as
  not installed until a reset; 14 security-control flops off the chains; the
  macro gates with SE tied low and ENA gated by inverted scan_en; the group
  balance retuned;
- flow: the stitch stage connects each tail to its scan_out gate; placement
  gives each tied pin its own tie cell and puts each macro clock gate beside
  its clock pin; the shift stage buffers the clear's nets;
- checks and tests: scan check items scan_shift, scan_out_gates,
  flush_length and the exempt flops by name; the clear timing check; the
  differential secure entry test (`make secure-test`, six parts, in CI and in
  `make signoff`) with five planted faults under sign-off's faults check;
  the scan shift simulation and macro shift test on the new protocol; the
  clock insertion report's macro lead check (D1); `make ir-report` with the
  clear's two workloads.

| figure | release 1.2.1 (run 21) | release 1.3 (run 26) |
|---|---|---|
| scan_out during functional traffic and after test entry | chain tails, key material included | 0 until the clear is done; secure entry test passes all six parts |
| standard-cell area, cells | 7,518.6 um2, 53,900 | 7,588.8 um2, 54,397 |
| functional power at TT | 51.26 mW | 50.99 mW |
| func hold at FF; shift hold at SS / FF | +7.8; +22.6 / +7.8 ps | +11.8; +25.8 / +12.1 ps |
| clock insertion mean at SS; spread at SS | 361.6 ps; 68.2 to 92.5 ps | 343.6 ps; 51.4 to 76.5 ps |
| clock-network slew at SS | 129.2 ps | 118.5 ps |
| worst flip-flop or macro setup at SS; data-net slew at SS | +11.7 ps; 269.7 ps | +8.0 ps; 273.6 ps |
| smallest stagger; port offset | 306.8 ps; 29.1 ps | 318.5 ps; 37.4 ps |
| scan_en worst pin slew; settle margin at SS | 284.1 ps; 2,167.6 ps | 230.4 ps; 1,600.5 ps |
| IR at 1.25 times, functional VDD / VSS | 1.39%, 1.24% (run 16) | 1.31%, 1.19%; the clear's write cycles 2.94%, 2.28% |
| sign-off | SIGNOFF PASS; under --release 31 passed | SIGNOFF PASS; under --release 30 passed |

![spare cells, run 26](runs/r26_spares.png)

Flow changes made on the way to run 26 (runs/r25_closing.rst,
runs/r26_closing.rst): placement puts each macro clock gate beside its
clock pin; the tree stage puts repeaters on builder nets with loads over
90 um from their driver; the route stage repairs slew once more after its
timing and hold repairs and mends router leftovers in its own session; the
ECO stage's setup floor leaves out the lockup latches; the sign-off faults
run the secure entry test without remaking the netlist.

### Release 1.2.1

Release 1.2 with the 18 macro clock gates closed through shift, so that no
macro sees a clock edge while scan_en is high (review cases C10 and D9). A
shift used to clock every macro on every edge and write whatever the chains
held, so a word written in one capture could not be read in a later one.
Each gate now takes SE from the tie cell of a spare cluster beside it and ENA
from a spare AND2 of its old enable and a spare inverter of the scan_en net
that fed SE. Functional mode and capture are unchanged. The revision is
metal-only: no cell was added, moved, resized or swapped, and only wiring on
M1 to M7 changed (83 nets, each routed alone in a scratch session from the
DEF with every other net held as special wiring, and spliced back). The RTL
change is eco/rtl.patch and the constraint change eco/constraints.patch,
which make applies to a copy in build/txsec_eco/source. runs/r21_revision.rst
is the record of the released revision (on run 20), with the gate report
taken before the change (every gate kept 42.8 ps or more of enable slack at
SS, with its spares 0.3 to 3.4 um away); runs/r19_revision.rst is the same
revision on run 18, with the trials that shaped it.

| figure | release 1.2 (run 20) | release 1.2.1 (run 21) |
|---|---|---|
| macro clock pins toggling in a shift | 21,312 toggles on 18 of 18 | none |
| a bank and an egress word across a full shift | overwritten | read back |
| cells added, removed, moved, resized | | 0, 0, 0, 0 |
| nets rerouted | | 83 (0 of 1,212 clock nets changed) |
| worst macro gate enable slack at SS | +42.8 ps | +36.3 ps |
| worst scan_en pin slew at SS | 284.1 ps | 284.1 ps |
| scan_en settle, spare at SS | 2,167.4 ps (0 ENA pins) | 2,167.6 ps (18 ENA pins) |
| func hold at FF, shift hold at SS / FF | +7.8; +22.6 / +7.8 ps | +7.8; +22.6 / +7.8 ps |
| functional power at TT | 51.25 mW | 51.26 mW |
| shift workload power and shift IR at 1.25 times, VDD / VSS | 53.3 mW at 1.25 times; VDD 0.94%, VSS 0.84% | 41.1 mW at 1.25 times; VDD 0.55%, VSS 0.48% |

### Release 1.2

Release 1.2 carries spare cells in the base layers, so that a change of
function or a timing fix after the base layers are frozen needs metal and
vias only. It also holds main's buffer at the scan_clk port (review case D3).
Run 20 is its closing run; run 18, its first, missed the spare distance for
one cell and group 0's spread by more.

Changed for release 1.2:
- 59 general spare clusters, planned on the global placement over the placed
  logic and the port pins, so that every standard cell has a free spare of
  each kind within 25 um: INVx1 and INVx4, BUFx2 and BUFx4, a hold delay
  cell, two NAND2 and two NOR2, AO21, OA21, AND2, XOR2, an AO22 as a 2:1
  select, a tie-high and a tie-low cell, and an SDFHx1 scan flop hung on a
  leaf of one shift group (15, 15, 15 and 14 of them, so every group holds
  1,787 of 7,148 flops);
- the route stage tops the general clusters up once its repair is done,
  where a cell is more than 21 um from every cluster's centre; run 20 added
  two (one beside run 18's uncovered repeater wire11086), each flop on a
  group with room under a quarter rounded up;
- a cluster of SLVT spares (tie-low, INV, AND2, NOR2, BUFx2, delay cell)
  beside each of the 18 macro clock gates, and an SLVT BUFx4 beside the
  worst pin of each of the 12 scan_en nets of highest slew;
- every spare is kept from repair, resizing, threshold swaps and the ECO
  stage's rounds; spare flops stay off the chains;
- the tree stage moves each spare flop to the nearest ungated leaf of its
  group, and hangs port registers in a second pass when the first moved
  others out of the window;
- the scan check accepts a macro gate with SE tied low where scan_en gates
  its ENA, the settle search follows scan_en through any gate, and the
  layout check counts spares in the totals and never as hold cells, each
  shown failing on a bad input;
- `make spare-report` gives each kind's free and used count and the largest
  distance from any standard cell to a free spare of that kind, and `make
  scan-en-slew` the worst slews on the scan_en tree;
- the ECO stage has a clock pin slew round, ahead of its spread round: the
  clock buffer driving a register clock pin over 58 ps at TT takes its
  faster twin (run 18's first sign-off found hash_valid_reg at 60.064 ps
  against 60), and the spread round keeps no swap that takes a clock pin
  over that slew;
- the final views are written by a script of their own, which the revision
  uses too, and a revision's build folder never builds its final files
  through the stages.

| figure | release 1.1 (run 16) | release 1.2 (run 20) |
|---|---|---|
| clock insertion at the registers, mean at SS / TT / FF | 361.9 / 272.9 / 222.6 ps | 361.6 / 272.2 / 221.8 ps |
| spread within a group at SS | 53.7 to 84.5 ps | 68.2 to 92.5 ps |
| functional power at TT | 50.94 mW | 51.25 mW |
| standard-cell area | 7,413.4 um2 (52,727 cells) | 7,518.6 um2 (53,900 cells, 1,248 of them spares and ties) |
| func hold at FF | +7.8 ps | +7.8 ps |
| shift hold at SS / FF | +21.2 / +7.8 ps | +22.6 / +7.8 ps |
| smallest stagger (FF) | 312.2 ps | 306.8 ps |
| port registers' worst offset | 34.4 ps | 29.1 ps |
| IR drop, functional workload at 1 times | 1.11% | 1.13% |

### How to rebuild each release

- Release 1.2: in a clean checkout of commit 0c7fce3 (or any commit from
  a43591d to it), with build/ empty, `make signoff THREADS=8` builds it and
  signs it off (run 20), and `signoff run signoff/txsec.toml --release`
  repeats the release verdict. Its design files are those of commit 7ae4ec4;
  the commits from a43591d to 0c7fce3 change reports, pictures and documents
  only. Commit 1ddab2d changed the tree stage (run 22), so main after it
  builds run 22, which is not a release. Run 18, the first
  build, came from commit 8d7fe0b.
- Release 1.2.1: after release 1.2 in the same checkout (0c7fce3), `make REVISION=1
  eco-source eco-synth eco THREADS=4` builds the revision in
  build/txsec_eco, `make REVISION=1 eco-signoff THREADS=4` signs it off on
  signoff/txsec_eco.toml with every own check, and `signoff run
  signoff/txsec_eco.toml --release --out
  build/signoff/txsec_eco_release` repeats the release verdict.
- Release 1.1: commit 73c5136, as below. Release 1.0: commit a1a8b59.
- Release 1.3: in a clean checkout of commit 9096a17 (or any commit from
  ea64bc2 to it), with build/ empty, `make signoff THREADS=8` builds run 26's
  design (design files of commit 7d07099) and signs it off, and `signoff run
  signoff/txsec.toml --release` repeats the release verdict; `make handoff`,
  `make ir-report`, `make clock-report`, `make spare-report` and `make
  scan-en-slew` give its views and reports. Main after 9096a17 builds
  release 1.3.1.
- Release 1.3.1: in a clean checkout of commit 061130f or later on main,
  with build/ empty, `make signoff THREADS=8` builds run 27's design (design
  files of commit 0c23a5e) and signs it off, and `signoff run
  signoff/txsec.toml --release` repeats the release verdict; the same
  reports follow. The commits after 061130f change the hand-off chain
  description (rewritten by `make handoff-scan` from the same database), the
  run record, the README and documents only. On a new machine of the same kind
  the rebuild (run 28, runs/r28_rebuild.rst) gave the same synthesised cells
  and standard-cell area and a slightly different route (FF hold +8.7 ps
  against +8.9), which also passed `make signoff` (SIGNOFF PASS, 30 passed):
  the flow repeats on one machine, not bit for bit across machines.
- Main from commit ab22f22 on carries release 1.3's RTL, which already holds
  release 1.2.1's macro gates, so the revision flow on main (flow/eco.mk,
  eco/) rebuilds release 1.2.1 only from commit 0c7fce3; its patches would
  not apply to 1.3's RTL. A metal-only revision of 1.3 will replace eco/.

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
| `bash .ci/run` | the test command: model tests, bench, coverage and mutants, the flow through placement and stitching, early sign-off, floorplan and scan checks, the secure entry test on the stitched netlist, and the self-tests |
| `make signoff` | the whole flow to GDS, the sign-off command whole, then every own check on the routed design; fails if any step fails (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make gds` | synthesis through routing, extraction, the timing ECO, fill and GDS, into build/txsec |
| `make place` / `make stitch` | synthesis through placement / scan stitching |
| `make check-floorplan check-scan` | floorplan and scan checks (on the stitched database unless FLOORPLAN_DB, SCAN_DB name others) |
| `make check-layout check-stagger check-ir-shift` | hold-buffer area and SLVT share, stagger and scan_en and scan_mode settle time at each corner, shift workload IR, on the final database |
| `make scan-sim xcheck` | scan shift through every chain after the secure entry's clear; four-state reset check |
| `make secure-test` | the secure entry test on a netlist (the stitched one unless SECURE_NETLIST and SECURE_CHAINS name others): seven sequences, each run with two key sets, whose scan_out streams and outputs must match |
| `make latency-test` | the tag latency at every payload of 1 to 1,000 bytes, and the rate buffer guarantee with a framer at the PHY rate |
| `make check-clear-timing` | the secure entry's clear at SS and FF on the routed design |
| `make check-selftest check-layout-selftest check-ir-selftest` | each own check shown failing on a bad input |
| `make modes-report` | every mode's setup and hold at SS and FF (SS, TT and FF after the ECO) after each repairing stage that has run |
| `make check-clock-insertion place-pictures` | clock insertion by shift group at SS, TT and FF; placement pictures by shift group and by unit, and the clock network, on the final database |
| `make clock-report` | after `make signoff`: each group's clock path by stage at SS, TT and FF, clock and data slew, the worst flip-flop or macro setup, and the power split of sign-off's power run |
| `make ir-report` | IR drop of the functional and shift workloads and of the secure entry's clear (whole and its write cycles) at 1.25 times their power, per rail, with the worst spot and a map |
| `make spare-report` | free and used spares of each kind, the farthest standard cell from a free spare of each kind against 25 um, and the spare area |
| `make scan-en-slew` | the worst slews at SS on the scan_en tree, on sign-off's SS parasitics (`make REVISION=1 eco-scan-en-slew` on the revision) |
| `make handoff` | the hand-off views into build/txsec/handoff, each read back by its reader |
| `make REVISION=1 eco-source eco-synth eco eco-signoff` | the metal-only revision on the final database, in build/txsec_eco, and its sign-off |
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
