===================================
First clock tree and global route
===================================

Run g1 continued run p5 (commit 7905347) through the clock tree and global routing with
``make global_route``, at the SS corner in ``func`` only. It is the first look at the tree and at
congestion, not a sign-off run.

Clock tree
   The tree was built on M5 with LVT buffers, the SDC was read again with the tree built, and
   setup and hold were repaired at SS alone:

   .. code-block:: text

      [INFO CTS-0011]  Clock net "clk" for macros has 126 sinks.
      [INFO CTS-0011]  Clock net "clk_regs" for registers has 251 sinks.
      [WARNING RSZ-0062] Unable to repair all setup violations.
      [INFO RSZ-0046] Found 2168 endpoints with hold violations.
      [INFO RSZ-0032] Inserted 3339 hold buffers.

   After the tree, setup WNS was -7.6 ps (TNS -93 ps) and the worst hold -19.2 ps. The tree's
   report gave 283 ps of setup skew between the reset pipeline's flop (470 ps of latency) and
   the LLR buffer's output clock gate (217 ps). Clock gates sit early in the tree, so the paths
   into their enables lose that difference, and the gates' enables are the worst setup
   endpoints (-167 ps before repair). The SRAM clock pins were left on the tree builder's macro
   tree and the ``axi_clk`` trunk is not matched yet (review finding R10).

Global route
   Signals on M2 to M7, clocks on M4 to M7, with no overflow on any layer:

   .. code-block:: text

      M2              807404        344292           42.64%             0 /  0 /  0
      M3             1086974        328532           30.22%             0 /  0 /  0
      M4              838007        190163           22.69%             0 /  0 /  0
      Total          4780047        993574           20.79%             0 /  0 /  0
      [INFO GRT-0018] Total wirelength: 722958 um

   With global-route parasitics the setup WNS is -68.8 ps (TNS -4.84 ns) and the worst hold
   -23.7 ps at SS. The worst endpoints are the statistics sums behind the macro reads
   (``g_lane[2].u_stats.t2_sum[63]``, -63 ps) and the demapper's ``weighted`` register
   (-57 ps), which have long wires to their macros and fan-out.

Not run: hold at FF, the shift mode, repair at global route, detailed routing and sign-off.
The next run should balance the clock gates against their sinks, hang the SRAM clock pins on
the register tree, match the ``axi_clk`` trunk, repair at both corners, and look at the
statistics column's wires before detailed routing.
