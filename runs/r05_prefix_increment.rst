Run 5: the PN increment as a prefix network
===========================================

The forwarded 48-bit increment of the PN write stage (run 4's worst path) is
written as a prefix network of six AND levels, with no other change.

.. image:: r05_place.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - placed cells (without taps and macros)
     - 45,656
     - 45,461
   * - cell area (um2)
     - 6,725.4
     - 6,716.1
   * - WNS at SS (ps)
     - -65.1
     - -38.5
   * - TNS at SS (ns)
     - -7.3
     - -4.2
   * - SLVT share
     - 2.8%
     - 2.8%

Placed timing is now within 5% of the period (-44 ps). The worst endpoints
are spread over stage B of the first round unit, the job records and the
front end's status registers::

   u_aes.u_unit0.b_term_a[26]_reg/D (SDFHx1_ASAP7_75t_L)  833.58  872.06  -38.49 (VIOLATED)
   u_job_queue.g_entry[0].entry_record[133]_reg/D (SDFHx1_ASAP7_75t_L)  825.09  863.42  -38.33 (VIOLATED)
   st_front_code[1]_reg/D (SDFHx1_ASAP7_75t_L)  833.56  871.79  -38.23 (VIOLATED)

The utilisation (42.2%) is below the 46% target because the core is still
sized from the synthesised area plus 15%; the outline is fixed from the first
routed design of the frozen RTL.

Not run: timing repair at placement, the clock tree and routing on this RTL.
