Run 8: first routed design of the current RTL, and the first whole sign-off run
==============================================================================

Run 8 built commit 2822390 (unit 0's free-running state register, the 14-cell
SLVT delay line, the shift constraints that cut hold to D pins and macro
inputs) from an empty build folder through synthesis, scan swap, floorplan,
grid, placement, stitching, the clock tree, the shift stage, routing, fill and
GDS, with the shift constraints of 7025dc3. The tree stage and the shift
stage each stopped once on a Tcl error of their own and were restarted from
their input database (commits 9a58a46 and e7df480, no change to the design).
``make signoff`` of commit 1d70dfd then ran the sign-off command whole, with
``--record``, beside the own checks. Run 7 was stopped in its tree stage when
the delay line had to be rebuilt.

.. image:: r08_final.png

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS / TNS
     - SS hold
     - FF hold
     - Notes
   * - Clock tree, after repair
     - -24.9 ps / -0.71 ns
     - -51.5 ps
     - -25.6 ps
     - 63 gates to ICGx2, 105 leaf buffers moved, 2 of 282 port registers 0.3 ps outside the window
   * - Shift stage (shift constraints)
     - +50.0 ps
     - +10.9 ps
     - +10.0 ps
     - scan_en tree: its port buffer drove 6,992 pins before, 5 after
   * - Global route, after repair
     - -50.2 ps / -1.80 ns
     - +19.6 ps
     - +10.0 ps
     - 0 overflow, 16.5% of the routing resource used
   * - Detailed route and finish (own extraction)
     - -30.9 ps / -0.61 ns
     - +7.8 ps
     - -2.9 ps
     - 0 router violations after 7 iterations, 105 MB of GDS

Sign-off
--------

The command's verdict was SIGNOFF FAIL: 24 checks passed, rtl, ir, slack and
electrical failed, and six had nothing to judge (frozen, antenna, rebuilt,
levels, faults, record). Among the passes are gatesim (22 runs on the
synthesised and the final netlist), equiv, crossings, structure, placement,
routing, drc (on 74 of 368 windows, which the deck samples), lvs, clocks
(clock-pin slew 57.4 ps at TT, port skew 39.9 ps), sdc, constrained,
exceptions, power and goals.

.. list-table:: Worst paths by mode and corner
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - -14.4 ps, m_axis_tready to u_egress.buffer_count[1]_reg/D (22 endpoints, -0.121 ns)
     - -5.2 ps, scan_in[3] to st_merge_pn[41]_reg/SI
   * - func, FF
     - met
     - -2.9 ps, u_aes.u_key_expand.substituted_nodes_q[24]_reg to kx_key[232]_reg/SI (4 endpoints)
   * - shift, SS
     - +257.0 ps, u_aes.expand_key[17]_reg to scan_out[21]
     - +15.4 ps
   * - shift, FF
     - +367.5 ps
     - -2.9 ps, the same SI path as in func (4 endpoints)
   * - capture, SS and FF
     - as func
     - as func

The setup miss is the egress stage's pointer update behind m_axis_tready. The
capture register there arrives 43 ps before the mean that the port budget
counts from, and 5% OCV on about 600 ps of insertion takes another 64 ps::

   640.87  640.87   clock network delay (propagated)      reference register, late
   577.78 1218.65 ^ input external delay
   ...
   538.75 1427.65   clock network delay (propagated)      capture register, early

The hold misses are a few picoseconds on SI pins.

Other failures:

- electrical: 14 clock gate enables of the keystream buffer have 373 ps of
  slew at SS against Liberty's 320 ps.
- ir: 3.58% on VDD (at the ingress FIFO macro) and 4.83% on VSS (at egress
  bank 3) against 2.4%, at 96.4 mW. Of that, 74.5 mW is the macros': their
  Liberty power (about 56 mW at 1.125 GHz) plus the 18.4 mW that the limits
  add for them, where the requirements give 18.4 mW in all.
- rtl: synthesis re-encodes state machines (u_ghash.state) and merges equal
  registers (hash_done, job_aes_entry and others), so 98 RTL registers have no
  partner in the netlist and the cones behind them do not match; 2,638 of
  7,008 registers were reported, 61 as different over random cycles, all
  downstream of unmatched registers. equiv (final against synthesised netlist)
  and gatesim pass.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - hold-buffer area
     - 365.6 of 7,460.3 um2, 4.90% (limit 8%)
   * - SLVT share
     - 2,616 of 50,960 cells, 5.1% (limit 35%)
   * - stagger, smallest pair
     - FF 289.4 ps (groups 1 and 2), TT 358.9 ps, SS 493.2 ps (at least 250)
   * - shift workload IR at 1.25 times its power
     - VDD 2.10%, VSS 2.74% (limit 3%); alternating bump map 2.87% and 3.11% (note only)
   * - scan shift simulation on the final netlist
     - pass, 14,651 bits through 24 chains
   * - reset check
     - pass
   * - scan checks
     - pass (11 items)
   * - floorplan checks
     - utilisation 44.4% against 46% within 1 point: fail. Chains: fail, 7 of 24
       traced, a fault of the check (it followed functional buffers), fixed in
       commit 01a31f3, after which all 24 trace
   * - chain description
     - fail: the committed description came from an older netlist; regenerated
       from this database in commit 01a31f3
   * - feed points
     - pass

ECO attempt
-----------

A scripted ECO stage (commit f46c9b3) read the routed database, extracted it,
repaired slew, setup and hold with 5 ps margins (127 cells resized, 17 hold
buffers, 6 slew buffers, 76 instances new or changed), destroyed the wires of
the changed cells' nets and routed incrementally. Its 0th detailed-route
iteration ran for 14 minutes and ended with broken nets::

   Error: net10795 32 pin not visited #guides = 287
   Error: checkConnectivity break, net s_axis_tkeep[7]
   (2,616 checkConnectivity breaks in all)

The stage was taken out again (commit 8f4f851). A second attempt, run by hand
from a copy of the script on a copy of the routed database, locked every
unchanged cell around the legalisation, so that only the 76 new and resized
cells moved, and removed the wires of their 121 nets. It broke 2,613 nets in
the same way, so moved neighbours were not the cause. The stage extracts
parasitics in its own session, and extraction drops the router's patches
from the database, which leaves those nets open for the router. The next
attempt reads the final stage's SPEF instead of extracting, and also keeps
repair_timing from swapping pins, since a pin swap on an unchanged cell
leaves its wires on the wrong pins.

Second sign-off run
-------------------

After the floorplan check's chain trace and the chain description were
mended and the misses listed in signoff/pending, ``make signoff`` ran once
more on the same layout (commit e2c1a8e, ``--record``, which wrote
runs/signoff.csv). The command's verdict was SIGNOFF OPEN: the same 24 checks
passed, and rtl, ir, slack and electrical failed only on their pending rows.
Every own check passed or failed only on its pending row (routed_utilisation),
so the target passed::

   SIGNOFF OPEN txsec (not signed off): 24 passed; open: rtl, ir, slack, electrical; ...
   signoff: every step passed or is listed as pending

The build folder of both runs began empty at commit 2822390, with ``make
gds`` and then ``make signoff`` from a clean worktree; the two stage restarts
above are the only interruptions.

Not run on this layout: the DRC deck on all windows (the command samples
them), and any timing of the macros beyond their typical-only views.
