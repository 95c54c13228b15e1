Run 2: long paths moved off the macro read and the wide fan-outs
================================================================

The RTL of run 1 was changed at each cause found there, and the design was
placed again with the same floorplan and settings.

.. image:: r02_place.png

.. list-table::
   :header-rows: 1

   * - Path group
     - Run 1 (ps)
     - Run 2 (ps)
     - Change
   * - PN store read to increment
     - -218
     - -5.7
     - the store holds the next PN and an exhausted bit, so a 3:1 mux follows the read
   * - key expander S-box loop
     - -162
     - -15.6
     - registered S-box output, two cycles a round key
   * - keystream head to merge and GHASH
     - -140
     - -24.8
     - head and head+1 as one-hot flops
   * - GHASH digit step
     - -111
     - -27.0
     - digit source selected a cycle ahead
   * - AES round units
     - -104
     - -27.7
     - first unit's input mux steered by a flop

Figures from ``reports/3_place_summary.txt``::

   placed cells      45867 (without 5022 taps and 11 macros)
   cell area         6688.3 um2
   utilisation       43.3%
   threshold mix     LVT 24.7%, RVT 73.0%, SLVT 2.3% of cells
   setup worst slack max -27.7
   setup tns max -3218.7

The worst endpoints now spread over stage A of the second round unit, the
GHASH accumulator and the ingress FIFO's head pointer::

   u_aes.u_unit1.b_state[104]_reg/D (SDFHx1_ASAP7_75t_L)  833.49  861.17  -27.68 (VIOLATED)
   u_ghash.y_value[30]_reg/D (SDFHx1_ASAP7_75t_L)  837.84  864.85  -27.02 (VIOLATED)
   u_in_fifo.head_pointer[7]_reg/D (SDFHx1_ASAP7_75t_L)  832.65  858.50  -25.85 (VIOLATED)

The worst slack is within 5% of the period (-44 ps), which is the target for
placement. The PN pipeline model was rerun on the new pipeline and passes;
the bench passes all eleven runs with unchanged figures (20.57 Gbit/s, tag
latency 17 cycles).

Not run: timing repair at placement, hold, the clock tree and routing.
