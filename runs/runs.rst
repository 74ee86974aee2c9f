============
Runs of dmp
============

Every run is at the SS corner (0.63 V, 100 C) in the ``func`` mode, with scan flops, 5% OCV and the
locked uncertainty. Timing at placement uses placement-estimated parasitics and ideal clocks. Run g1 reached
global routing. No run has been detail-routed, so DRC counts are not available.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - die (um)
     - record
   * - p1
     - before cfb69e4
     - detailed placement
     - -261.4
     - -89.6
     - +17.5
     - not routed
     - not routed
     - 71,622 logic
     - 286.74 x 179.28
     - placement-timing
   * - p2
     - cfb69e4, ABC at half the period
     - detailed placement
     - -344.6
     - -40.4
     - +17.6
     - not routed
     - not routed
     - 74,648
     - 290.52 x 181.44
     - placement-timing
   * - p3
     - p2 with setup repair at placement
     - detailed placement
     - -7.5
     - -0.014
     - +17.6
     - not routed
     - not routed
     - 78,600 placed
     - 290.52 x 181.44
     - placement-timing
   * - p4
     - b689892
     - detailed placement
     - -2.7
     - -0.003
     - +17.6
     - not routed
     - not routed
     - 77,408 (78,612 placed)
     - 290.52 x 181.44
     - placement-timing
   * - p5
     - 7905347
     - detailed placement
     - -4.5
     - -0.006
     - +17.6
     - not routed
     - not routed
     - 77,707 (78,888 placed)
     - 290.52 x 181.44
     - placement-timing
   * - g1
     - 7905347
     - global route
     - -68.8
     - -4.84
     - -23.7
     - 0
     - not routed
     - 78,888 placed, 3,339 hold buffers
     - 290.52 x 181.44
     - tree-and-global-route
