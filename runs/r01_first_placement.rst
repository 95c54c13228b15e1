Run 1: first placement of the full design
=========================================

The first full netlist (44,494 standard cells, 48 clock gates and 11 macros
after synthesis at SS) was placed on the designed floorplan. Its RTL was that
of commit d5f7555 with part of the merge and ingress fixes of commit 1bbec20
already in the tree, which touch no path below. The core was
sized from the scan netlist's cell area plus 15%, so the die is 220.75 x
157.68 um and utilisation is 43.2%, below the 46% that the outline will be
fixed to from the first routed design.

.. image:: r01_place.png

Figures from ``reports/3_place_summary.txt``::

   placed cells      47004 (without 5022 taps and 11 macros)
   cell area         6659.8 um2
   macro area        7537.4 um2
   utilisation       43.2%
   threshold mix     LVT 26.9%, RVT 70.0%, SLVT 3.1% of cells
   setup worst slack max -218.3
   setup tns max -120106.5

The worst endpoints all hang on the PN store's read::

   u_pn.u_store.u_rf/wdata_in[47] (fakeregfile_64x64)  811.90 1047.89 -235.99 (VIOLATED)
   st_front_pn[12]_reg/D (SDFHx1_ASAP7_75t_L)  825.30 1055.26 -229.97 (VIOLATED)
   u_job_queue.g_entry[0].entry_record[101]_reg/D (SDFHx1_ASAP7_75t_L)  830.57 1049.00 -218.42 (VIOLATED)

Diagnosis. The macro's read (218 ps typical, 240 ps with the 10% derate)
fed the 48-bit increment and the all-ones check of the PN counter in the same
cycle. Synthesis built both as a chain of about 13 AND5/OR5 levels, because
ABC does not see the macro's late arrival. Behind it lay four more groups:
the key expander's S-box loop (-162 ps), the keystream buffer's head pointer
with 62 loads (-115 to -140 ps), the GHASH digit step (-111 ps) and the AES
round units (-75 to -104 ps).

Fix. These are RTL structure, not settings, so the next run changed the RTL
(run 2). U stays 2: the placed count is near the planned 50,000 before the
clock tree and repair, and a third round unit would add several thousand
cells.

Not run: timing repair at placement, hold, the clock tree and routing.
