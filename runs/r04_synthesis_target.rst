Run 4: balanced groups, stitched chains and the synthesis target
================================================================

This run placed and stitched the RTL with the shift groups balanced, the
crossing captures without reset and the last path changes (commit 9a75823),
first with ABC mapping against the whole period and then, on the same RTL,
against 732 ps (commit 95e9e40): the period less 27 ps of uncertainty, about
90 ps of flop overhead and 40 ps for placement buffering.

.. image:: r04_place.png

.. list-table::
   :header-rows: 1

   * - Figure
     - ABC at 888.9 ps
     - ABC at 732 ps
   * - placed cells (without taps and macros)
     - 45,642
     - 45,656
   * - cell area (um2)
     - 6,724.6
     - 6,725.4
   * - WNS at SS (ps)
     - -101.8
     - -65.1
   * - TNS at SS (ns)
     - -12.5
     - -7.3
   * - SLVT share
     - 2.5%
     - 2.8%

Both scan checks and the floorplan check pass on the stitched database: four
groups of 1,730 to 1,732 scan flops, 24 chains of 288 to 289 flops, no
backward crossing with logic::

   stitch: group 0 holds 1732 scan flops (25.0%)
   stitch: group 3 holds 1730 scan flops (25.0%)
   check chains: PASS 24 of 24 chains stitched, lengths 288 to 289, 6925 scan flops of which 0 have an open SI

The worst endpoints are the PN unit's status register and the job records,
all behind one path::

   u_pn.status_pn[39]_reg/D (SDFHx1_ASAP7_75t_L)  833.73  898.83  -65.10 (VIOLATED)

It starts at the write stage's counter, whose 48-bit increment is forwarded
to a request in the next cycle. Synthesis maps the carry as a chain of twelve
OR5 gates (about 580 ps), whether the RTL writes it as a sum or as one AND
reduction a bit, because the reductions share their prefixes and ABC keeps
the shared chain. The next change writes the carry as an explicit prefix
network of six AND levels.

Not run: timing repair at placement, the clock tree and routing on this RTL.
