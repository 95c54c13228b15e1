Runs
====

Each row is one run of the flow that decided something. Timing is setup at
the slow corner (SS, 0.63 V, 100 C) in functional mode with 5% OCV and 27 ps
of uncertainty. Placement runs use ideal clocks and the placement parasitics
estimate, so hold is not judged there. Macro timing rests on typical-only
views and is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - :doc:`r01_first_placement`
     - d5f7555 (see record)
     - placement
     - -218.3
     - -120.1
     - not judged
     - 0 (estimate)
     - not run
     - 47,004
     - 6,659.8
   * - :doc:`r02_rtl_paths`
     - ec47e06
     - placement
     - -27.7
     - -3.2
     - not judged
     - not run
     - not run
     - 45,867
     - 6,688.3
   * - :doc:`r03_first_route`
     - between 0060f02 and d5f7555
     - GDS
     - -42.5
     - -1.4
     - -77.7 SS, -49.4 FF
     - 0
     - 0 router violations; deck not run
     - see record
     - see record
   * - :doc:`r04_synthesis_target`
     - 95e9e40
     - stitched placement
     - -65.1
     - -7.3
     - not judged
     - not run
     - not run
     - 45,656
     - 6,725.4
   * - :doc:`r05_prefix_increment`
     - 38c60f4
     - stitched placement
     - -38.5
     - -4.2
     - not judged
     - not run
     - not run
     - 45,461
     - 6,716.1
   * - :doc:`r06_first_tree`
     - 3e8f923
     - clock tree (third attempt)
     - -52.3 after repair
     - -1.1
     - -100.8 SS, -68.3 FF
     - not run
     - not run
     - see record
     - see record
   * - :doc:`r08_signoff`
     - 2822390
     - GDS and whole sign-off run
     - -14.4 (sign-off)
     - -0.12
     - -5.2 SS, -2.9 FF
     - 0
     - 0 router violations; deck clean on its sampled windows
     - 50,960
     - 7,460.3
   * - :doc:`r09_reference_pin`
     - 078bd1e
     - GDS and whole sign-off run
     - -3.7 (sign-off)
     - -0.01
     - -41.1 SS, -21.5 FF
     - 0
     - 0 router violations; deck clean on its sampled windows
     - 52,469
     - 7,641.5
   * - :doc:`r11_signoff`
     - 0a52921
     - GDS and whole sign-off run
     - -25.6 (sign-off)
     - -0.13
     - +2.4 SS, -10.9 FF
     - 0
     - 0 router violations; deck clean on its sampled windows
     - 52,572
     - 7,638.9
   * - :doc:`r12_clock_keep`
     - 16c70f4
     - GDS and whole sign-off run
     - -53.4 (sign-off)
     - -2.77
     - +13.9 SS, +2.8 FF; shift -46.5 SS
     - 0
     - 0 router violations; deck clean on its sampled windows
     - 52,982
     - 7,688.9
   * - :doc:`r13_closing`
     - 71f6f50
     - GDS and whole sign-off run
     - -32.5 (sign-off)
     - -1.33
     - +15.3 SS, +1.0 TT, -10.5 FF; shift +35.8 SS, +11.8 FF
     - 0
     - 0 router violations; deck clean on its sampled windows
     - 53,516
     - 7,759.9
   * - :doc:`r14_closing`
     - 4c2df25
     - GDS and whole sign-off run
     - met (sign-off)
     - 0
     - +21.5 SS, +10.5 TT, +2.9 FF; shift +31.3 SS, +14.3 FF
     - 0
     - 0 router violations; the deck's 258 rules clean
     - 53,630
     - 7,777.8
   * - :doc:`r15_clock_network`
     - a9c7573
     - GDS and whole sign-off run (SIGNOFF OPEN: the clk port has no buffer)
     - met (sign-off)
     - 0
     - +11.8 SS, +13.9 TT, +7.3 FF; shift +27.3 SS, +7.3 FF
     - 0
     - 0 router violations; the deck's 258 rules clean
     - 52,913
     - 7,432.2
   * - :doc:`r16_closing`
     - a9c7573
     - GDS and whole sign-off run, release 1.1 (SIGNOFF PASS, and PASS under --release)
     - met (sign-off)
     - 0
     - +21.2 SS, +14.8 TT, +7.8 FF; shift +21.2 SS, +7.8 FF
     - 0
     - 0 router violations; the deck's 258 rules clean
     - 52,727
     - 7,413.4
   * - :doc:`r17_scan_clk`
     - a9c7573
     - GDS and whole sign-off run from run 16's stitched stages, the scan_clk port buffered (SIGNOFF PASS)
     - met (sign-off)
     - 0
     - +18.5 SS, +13.0 TT, +7.8 FF; shift +18.5 SS, +7.8 FF
     - 0
     - 0 router violations; the deck's 258 rules clean
     - 52,751
     - 7,415.0
   * - :doc:`r18_closing`
     - a9c7573
     - GDS and whole sign-off run, release 1.2 with spare cells (SIGNOFF PASS)
     - met (sign-off)
     - 0
     - +17.0 SS, +12.4 TT, +7.7 FF; shift +23.0 SS, +7.7 FF
     - 0
     - 0 router violations; DRC clean
     - 53,864
     - 7,515.3
   * - :doc:`r19_revision`
     - a9c7573 and eco/rtl.patch
     - metal-only revision of run 18, release 1.2.1
     - met (sign-off)
     - 0
     - +17.1 SS, +12.4 TT, +7.8 FF; shift +23.0 SS, +7.8 FF
     - 0
     - 0 router violations; DRC clean
     - 53,864
     - 7,515.3
   * - :doc:`r20_closing`
     - a9c7573
     - GDS and whole sign-off run, release 1.2 again with the spares topped up at the route stage (SIGNOFF PASS)
     - met (sign-off)
     - 0
     - +16.4 SS, +11.7 TT, +7.8 FF; shift +22.6 SS, +7.8 FF
     - 0
     - 0 router violations; DRC clean
     - 53,900
     - 7,518.6
   * - :doc:`r21_revision`
     - a9c7573 and eco/rtl.patch
     - metal-only revision of run 20, release 1.2.1
     - met (sign-off)
     - 0
     - +16.4 SS, +12.2 TT, +7.8 FF; shift +22.6 SS, +7.8 FF
     - 0
     - 0 router violations; DRC clean
     - 53,900
     - 7,518.6
   * - :doc:`r22_closing`
     - 7ae4ec4
     - routed and signed off, third attempt at group 0's spread (not a release)
     - met (sign-off)
     - 0
     - +7.3 FF
     - 0
     - 0 router violations; DRC clean (sign-off)
     - 53,900
     - 7,518.3
   * - :doc:`r23_first_build`
     - c783500
     - routed, sign-off fails on electrical (first build of secure test entry, not a release)
     - met (sign-off)
     - 0
     - +7.3 FF; shift +18.1 SS, +7.8 FF
     - 0
     - 0 router violations; DRC clean (sign-off)
     - 53,961
     - 7,541.3
   * - :doc:`r25_closing`
     - 7d07099
     - routed, sign-off fails on routing (one M2 spacing violation at round-key bank 3); closing run of release 1.3, not signed off
     - met (sign-off)
     - 0
     - +9.7 FF; shift +26.2 SS, +9.8 FF
     - 0
     - 1 router violation; DRC clean (sign-off)
     - 54,432
     - 7,592.8
   * - :doc:`r26_closing`
     - 7d07099
     - routed and signed off, closing run of release 1.3 (secure test entry); flow files of ea64bc2
     - met (sign-off)
     - 0
     - +11.8 FF; shift +25.8 SS, +12.1 FF
     - 0
     - 0 router violations; DRC clean (sign-off)
     - 54,397
     - 7,588.8
   * - :doc:`r27_closing`
     - 0c23a5e
     - routed and signed off, closing run of release 1.3.1 (PN store kept through the clear, third start rule); flow files of 061130f
     - met (sign-off)
     - 0
     - +8.9 FF; shift +31.1 SS, +13.3 FF
     - 0
     - 0 router violations; DRC clean (sign-off)
     - 54,187
     - 7,574.4
   * - :doc:`r28_rebuild`
     - 0c23a5e
     - routed and signed off, release 1.3.1 rebuilt on a new machine: same synthesised cells and area, a slightly different route; flow files of 061130f
     - met (sign-off)
     - 0
     - +8.7 FF; shift +25.9 SS, +10.2 FF
     - 0
     - 0 router violations; DRC clean (sign-off)
     - not counted
     - 7,574.4
