=================================
Strap keep-out at the notch pins
=================================

Run r3 found its 62 M6 shorts at the ``llr_data[127:64]`` pins only in detailed routing, hours
after placement. The floorplan check now measures the same fault on the placed database. Every
supply shape on a signal pin's layer and on the layer above must stand clear of the pin by that
layer's spacing to wide metal, its minimum width and one pitch, which is 0.144 um on M4 and M5
and 0.168 um on M6. Shapes that overlap the pin in plan count as a negative distance.

We ran ``scripts/check_floorplan.tcl`` of commit e4dfafc on copies of two placed databases
(``detail_place.odb``). Both have a die of 290.52 x 181.44 um with the notch at (145.26, 72.36),
the values that the floorplan stage is to state.

Run r3
   The grid comes from commit 115c17d. The top core M6 VDD strap ends at y = 72.321 and the M5
   pins on the notch's south edge start at y = 72.276, so the strap covers the last 0.045 um of
   63 pins. Only ``llr_data[127]`` lies east of the strap's end, 0.572 um away.

   .. code-block:: text

      FAIL strap keep-out: llr_data[64] on M5 and VDD M6 stripe (1.512 72.033 287.832 72.321)
      overlap by 0.045 um, 0.168 um needed; llr_data[65] on M5 and VDD M6 stripe ... and 53 more

Run r4
   The grid comes from commit ef783c8, with the M6 straps 0.94 um lower. The nearest M6 strap is
   0.895 um from the south-edge pins, and the nearest shape of all, measured against its
   clearance, is an M5 strap 0.444 um west of ``llr_data[0]`` on the notch's west edge.

   .. code-block:: text

      PASS strap keep-out (nearest M3 1.025 um at scan_out[2], M5 0.444 um at llr_data[0],
      M6 0.895 um at llr_data[100])

.. list-table::
   :header-rows: 1

   * - database
     - result
     - M6 strap to the south-edge pins
     - pins failing
   * - run r3, placed
     - FAIL
     - overlap of 0.045 um
     - 63 of 64
   * - run r4, placed
     - PASS
     - 0.895 um
     - 0

The bad case of ``make check-floorplan-case`` now also raises the top core M6 VDD strap until its
north edge is 0.045 um over the south-edge pins, which gives back run r3's strap at
(1.512, 72.033) to (287.832, 72.321), and the target requires ``FAIL strap keep-out``. On a
placement built from commit e4dfafc, ``make check-floorplan`` passes with run r4's figures and
``make check-floorplan-case`` sees all four of its faults fail.

The 0.168 um comes from the layer rules and has not been tried in routing. Run r4's grid, at
0.895 um, has not yet been through detailed routing. Vias are left out of the check, because
pdngen draws their metal inside the footprint of the straps that they join. A separate
measurement of the via metal near the die and notch edges found it no closer to any pin than
the straps on either database (an M6 overlap of 0.045 um on run r3, 0.444 um on M5 and
0.895 um on M6 on run r4).
