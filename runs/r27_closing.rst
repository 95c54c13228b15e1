Run 27: closing run of release 1.3.1
====================================

Run 27 lays out release 1.3.1, which mends two faults of release 1.3 in the RTL. The
secure entry's clear wrote chain data into the PN store, and short PPDUs missed the tag
latency bound because they waited for their MIC before starting. It was started from an
empty build folder at 8 threads with signoff/pending empty, and its third start ran
through to GDS and sign-off. Its design files are those of commit 0c23a5e.

1. PN store. While the clear shifts every chain on clk, the PN unit's write-stage flops
   carried chain data, key bits of the ingress beat register among it, into the store,
   whose clock gates took the scan_en port alone. Part 7 of the secure entry test (entry
   in the cycle after a GCMP-256 install's last beat, then every slot read and a frame to
   a slot never installed, with and without the reset) failed on release 1.3's stitched
   netlist with 52 of 64 slots changed and 26 status packets differing between the key
   sets. The store's gates now also take clearing, so the clear neither writes nor reads
   it (*TXSEC specification*, The clear).
2. Tag latency. A PPDU under 512 bytes started only once its last MPDU was complete, MIC
   included. Over payloads of 0 to 1,000 bytes behind a 26-byte header, alone in their
   PPDU, the old rule gave up to 81 cycles (465 payload bytes) and the locked bench's
   latency run 70. A PPDU now also starts once its last MPDU's first payload word has its
   keystream and 32 bytes wait (*TXSEC specification*, Start rule and underrun). The
   locked bench reads 19 cycles, and ``make latency-test`` 19 cycles at worst over every
   payload of 1 to 1,000 bytes with no underrun in 12,784 PPDUs drained at the PHY rate.

Three starts and two check faults showed on the way. A third, in a self-test, is under the
open items.

3. The first start, with only the PN store mend, was stopped in placement so that the
   start rule could go into the same layout.
4. The second start had the store's gates on scan_shift. The tree stage's repair read
   -2,134 ps at SS at u_pn.u_store.u_gate_read.u_icg/ENA, because scan_shift is one net to
   every SE pin until the shift stage builds its tree, and its 21 ns of slew passed into
   the gate's enable. The gates now take scan_en and clearing, as the ten cleared macros'
   gates do (commit 0c23a5e), and the run was started again.
5. The tree stage's stagger report ran the new scan_mode item of the settle check, which
   could not be judged: at the group mux inputs the paths from scan_en hid those from
   scan_mode. The item now holds scan_en at 0, as it is when scan_mode rises (commit
   14a4951). The item's verdict at that stage does not gate the flow.
6. In ``make signoff`` the scan check failed its gate_scan_enable item on the store's two
   gates, synthesised as INV(OR3(scan_en, clearing, not we)), a form the check did not
   know. It now takes an OR or NAND cell behind an odd number of inverters as the NOR or
   AND form (commit 061130f), and ``make check-scan`` on the same database then passed
   all 15 items. Every other step of that ``make signoff`` passed.

The route converged with no violation in the router's own rounds, so the route stage's
mend of leftovers did not run. The ECO stage found nothing to repair in any round and
changed no cell.

Verdicts
--------

On run 27's final databases (design files of commit 0c23a5e, flow files of commit
061130f):

::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record
    SIGNOFF PASS txsec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    signoff: scan: FAIL   (gate_scan_enable, see item 6; every other step passed)

    make check-scan SCAN_DB=build/txsec/6_final.odb        (after commit 061130f)
    own checks: 15 read, 0 failed

    signoff run signoff/txsec.toml --release -j 6 --out build/signoff_release
    SIGNOFF PASS txsec: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own steps of ``make signoff`` that passed: floorplan, chains, scan-sim, xcheck,
macro-shift, secure (all seven parts on the final netlist, two key sets each), layout,
stagger (with the scan_mode settle item), clear, insertion (with macro_lead), pictures,
ir-shift, sources and spares. The faults check passed 6 of 6: each planted fault fails the
secure entry test, the new one (the store's gates back on scan_en alone) in part 7.
runs/signoff.csv holds this run's figures.

Before ``make signoff``, ``make handoff-scan`` wrote the final database's chain
description, now with the test entry and exit, into handoff/. After it, in this order in
the same folder: ``make check-scan`` (15 of 15 after commit 061130f), ``make clock-report``,
``make scan-en-slew``, ``make ir-report`` (PASS, 8 rails, the clear's write cycles VDD 2.93%
and VSS 2.31% at 1.25 times their power), ``make handoff`` (every view written and read
back) and ``make check-layout-selftest``. The release run went beside them, from the sign-off
command alone.

Figures
-------

Sign-off's figures and the own reports on run 27's final database, beside run 26
(release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 26 (release 1.3)
     - Run 27 (release 1.3.1)
   * - tag latency, locked bench; worst over payloads of 1 to 1,000 bytes
     - 17 (70 with the short MPDUs of the current bench); 81 cycles
     - 19; 19 cycles
   * - GCMP-256 rate
     - 20.57 Gbit/s
     - 20.57 Gbit/s
   * - standard-cell area, utilisation
     - 7,588.8 um2, 46.0%
     - 7,574.4 um2, 46.0%
   * - standard cells
     - 54,397
     - 54,187
   * - functional power at TT
     - 50.99 mW
     - 50.95 mW
   * - func and capture hold at SS, TT, FF
     - +25.8, +18.5, +11.8 ps
     - +15.4, +20.5, +8.9 ps
   * - shift hold at SS and FF; shift setup at SS
     - +25.8, +12.1 ps; +170.1 ps
     - +31.1, +13.3 ps; +203.5 ps
   * - clock insertion mean at SS / TT / FF
     - 343.6 / 258.7 / 210.7 ps
     - 333.9 / 251.1 / 204.2 ps
   * - spread within a group at SS, groups 0 to 3
     - 76.5, 51.4, 58.9, 59.2 ps
     - 54.5, 42.1, 49.6, 48.7 ps
   * - macros' lead at FF over their group's register mean
     - 32.3 to 46.2 ps
     - 31.1 to 42.8 ps
   * - smallest stagger with OCV
     - 318.5 ps (FF)
     - 339.6 ps (FF, groups 0 and 1)
   * - scan_en settle margin at SS; scan_mode settle margin at SS
     - 1,600.5 ps; not measured
     - 2,188.0 ps; 2,302.4 ps (latest macro pin 875.4 ps after scan_mode)
   * - the clear's paths at SS: macro address setup, counter setup; counter hold at FF
     - +113.8, +438.6 ps; +41.1 ps
     - +958.0, +410.9 ps; +41.3 ps
   * - hold buffers; SLVT share
     - 5.75%; 17.2%
     - 5.69%; 16.7%
   * - spares: farthest cell from a free spare; area share
     - 21.49 um; 1.43%
     - 21.44 um; 1.44%
   * - shift workload IR at 1.25 times, VDD / VSS
     - 0.56%, 0.49%
     - 0.56%, 0.49%
   * - IR of the clear at 1.25 times, VDD / VSS: all 2,048 cycles; its 512 write cycles
     - 2.14%, 1.64% at 155.5 mW; 2.94%, 2.28% at 171.7 mW
     - 2.13%, 2.22% at 153.8 mW; 2.93%, 2.31% at 171.0 mW (VDD at the ingress FIFO's even
       macro)
   * - the clear's power at TT at 1 times: all 2,048 cycles; its 512 write cycles
     - 124.4 mW; 137.4 mW
     - 123 mW; 136.8 mW (the analysed powers above divided by 1.25)
   * - clock-network slew at SS (clock-pin slew at TT)
     - 118.5 ps (38.6 ps)
     - 94.3 ps at clkbuf_leaf_30_clk0_regs/A, 0 of 10,024 pins over 150 ps (38.2 ps)
   * - data-net slew at SS; worst flip-flop or macro setup at SS
     - 273.6 ps; +8.0 ps
     - 256.6 ps; +12.5 ps (eg_data[41]_reg)
   * - port registers' offset from the mean (sign-off port skew at SS)
     - 37.4 ps
     - 34.0 ps
   * - scan_en tree's worst pin slew at SS
     - 230.4 ps
     - 172.0 ps, 349 nets and 7,872 pins in the tree

Functional hold at SS is lower than run 26's (+15.4 against +25.8 ps) and at FF too (+8.9
against +11.8 ps), both above the +5 ps target. The ECO stage keeps setup and hold above 7
ps and found every endpoint there before its first round.

What was not run or is open
---------------------------

- The route stage's mend of router leftovers did not act, since the route converged in
  the router's own rounds, so it is still tried only on the flow's example block.
- ``make check-layout-selftest`` first stopped building its hold database: the buffering
  reached the dont_touch spare flop spare_c45_flop (ODB-0370). The database now leaves the
  spare flops out (commit 34b8874), and the self-test then passed: each of its 22 items
  failed on its bad database, the new scan_mode_settle item at SS, FF and TT among them
  (-3,737.0 ps at TT on the delayed-SE database).
- The PHY-rate mode of ``make latency-test`` passed also without the start rule's 32-byte
  guard, so the guard was not seen to act (*TXSEC verification notes*, Tag latency and PHY
  rate, which lists what the bench leaves out).
- Functional hold at FF came out at +8.9 ps, 2.9 ps under run 26's and above the +5 ps
  target.
