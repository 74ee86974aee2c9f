=============================================
Run r1: first full pass from a clean checkout
=============================================

Run r1 is ``make signoff`` in a fresh clone of commit 8c72190, with an empty home folder and an
empty build folder, started at 23:01 UTC. Every stage ran from synthesis on. The session ended
while detailed routing was still iterating, so the run reached neither the final database nor
the GDS nor the sign-off run, and the project's own checks on the final database did not run in
it. What follows is what it did reach.

Synthesis and floorplan
   .. code-block:: text

      standard cells                  77571
      buffers                          5273
      logic cells, buffers aside      72298
      flops                           11145
      FLOORPLAN die 290.52 x 181.44 um, notch from (145.26, 72.36), core L area 35695 um2
      FLOORPLAN cells after scan 11110 um2, macros 5301 um2, start utilization 46.0%

   The scan swap and the stitching by location gave chains of 1,576 or 1,577 flops on ``clk`` and
   one of 109 on ``axi_clk``.

Clock tree
   Each SRAM hangs on a buffer of its own at its clock pin, fed from the register tree one level
   above the nearest leaf. The ``axi_clk`` trunk took ten buffers:

   .. code-block:: text

      CTS axi_clk trunk of 10 buffers, -11.2 ps behind clk at SS
      CTS mean insertion at SS: clk 382.4 ps, axi_clk 393.6 ps
      CTS mean insertion at FF: clk 221.6 ps, axi_clk 230.0 ps
      [INFO RSZ-0032] Inserted 737 hold buffers.

   After repair at SS and FF together the setup WNS was -28.2 ps (TNS -0.15 ns) at SS and the
   worst hold +7.5 ps.

Global route
   No overflow on any layer, with M2 at an adjustment of 0.5 and M3 at 0.35:

   .. code-block:: text

      M2              535957        262398           48.96%             0 /  0 /  0
      M3              906385        307254           33.90%             0 /  0 /  0
      M4              838007        245913           29.34%             0 /  0 /  0
      Total          4328011        990467           22.89%             0 /  0 /  0
      [INFO GRT-0018] Total wirelength: 721353 um
      [INFO RSZ-0032] Inserted 252 hold buffers.

   With global-route parasitics after repair, setup WNS is -14.2 ps (TNS -47.6 ps) at SS on
   ``u_loop.u_phasor_table.rising[2]`` of subcarrier 1, and the worst hold is +7.9 ps. The
   database holds 86,707 cells.

Detailed routing
   Eight threads. The markers fell from 23,052 after the first pass to 3,439, 2,277, 380 and 330,
   and then stayed between 300 and 800 through the fiftieth pass. Of the 438 markers of pass 40,
   437 lie on the notch's west edge (x = 145.26, ``llr_data[63:0]``) or its south edge
   (y = 72.36, ``llr_data[127:64]``), between a wire into an LLR pin and the notch obstruction:

   .. code-block:: text

      violation type: Short
        srcs: obstruction: ... net:llr_data[86]
        bbox = (197.8080, 72.3600) - (197.8320, 72.3630) on Layer M5

   The obstructions began flush with the pins, so no wire into them can be legal. They now stand
   0.1 um off the notch's edges (``flow/floorplan.tcl``); that change has not been routed yet.

Checks on the global-route database
   Sign-off's checks that need no routed wires were run on r1's global-route database, each with
   an output folder of its own. All passed:

   .. code-block:: text

      PASS  structure    7 of 7 items passed, 30 s
      PASS  equiv        6 of 6 items passed, 45 s
      PASS  crossings    2 of 2 items passed, 67 s
      PASS  gatesim      22 of 22 items passed, 204 s
      PASS  placement    4 of 4 items passed, 26 s
      PASS  size         2 of 2 items passed, 35 s
      PASS  grid         7 of 7 items passed, 51 s
      PASS  macros       15 of 15 items passed, 62 s
      PASS  rtl          6 of 6 items passed, 280 s

   ``signoff run --early`` on the same database passed placement, sdc, constrained and
   exceptions. The project's own scripts on it read:

   .. code-block:: text

      CLOCK clk at SS: 11045 sinks, insertion 335.4 min, 396.2 mean, 475.0 max, skew 139.6 ps
      CLOCK axi_clk mean insertion minus clk's at SS: +5.3 ps
      CLOCK clk at FF: 11045 sinks, insertion 191.3 min, 230.7 mean, 295.7 max, skew 104.4 ps
      CLOCK axi_clk mean insertion minus clk's at FF: +2.0 ps
      PASS crossbar stages: 3, at most 3
      PASS SLVT share 16.7% within 32.0%
      PASS utilization (49.6% of 35852 um2)

   The floorplan check of commit 8c72190 failed its scan-chain item on this database, because
   hold repair had put delay cells on scan paths and the check followed buffers only. The check
   now follows delay cells and the buffered ``scan_en`` tree, and then passes on the same
   database.

Not run: the final database, fill, GDS, the whole sign-off run (timing with extracted
parasitics, power, ir, routing, drc, lvs), the scan flush and clock checks on the final netlist.
