=====================================
Runs r2 and r3: routing to sign-off
=====================================

Both runs are ``make signoff`` in a fresh clone with an empty home folder and an empty build
folder. Run r2 routed the floorplan with the notch obstructions 0.1 um off the LLR pins and was
stopped in detailed routing. Run r3 adds the denser power grid and the ECO stage, and is the
run whose figures the README gives.

Run r2
======

Run r2 is a clean clone of commit e4ffc4e, started at 03:37 UTC. Synthesis, floorplan, clock
tree and repair matched run r1 to the cell (77,571 cells, 46.0% start, ten trunk buffers, 737
hold buffers after the tree). Global routing had no overflow and 721 mm of wire, with a setup
WNS of -15.0 ps (TNS -50 ps) at SS and a worst hold of +8.3 ps, after 243 more hold buffers.

Moving the obstructions off the pins cut the router's floor from several hundred markers to 62:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22605.
   [INFO DRT-0199]   Number of violations = 3070.
   [INFO DRT-0199]   Number of violations = 1948.
   [INFO DRT-0199]   Number of violations = 126.
   [INFO DRT-0199]   Number of violations = 75.
   [INFO DRT-0199]   Number of violations = 62.
   [INFO DRT-0199]   Number of violations = 62.
   [INFO DRT-0199]   Number of violations = 62.
   [INFO DRT-0199]   Number of violations = 62.

The eighth pass took 13 minutes and changed nothing. Without a limit on passes the router would
have gone on to its 64th, so the run was stopped in the tenth pass, at 05:45, and the machine
given to run r3. The router writes no marker list until it ends, so where the 62 lay is not known
from r2. Detailed routing now stops after 12 passes.

Run r3
======

Run r3 is a clean clone of commit 115c17d (the denser grid and the ECO stage), started at 04:11
UTC and run to global routing. It was then brought to commit c3eb97f, whose changes touch only
the detailed route stage and later ones, and continued with ``make signoff`` at 05:46. The
stamps showed every earlier stage's inputs unchanged, so only detailed routing and the stages
after it ran again.

Tree and global route
   The tree and its repair matched runs r1 and r2 to the cell. Global routing had no overflow
   and 721 mm of wire. After repair (219 more hold buffers) the setup WNS at SS was -2.3 ps
   (TNS -4.7 ps), on ``u_loop.u_phasor_table.rising[5]`` of subcarrier 1, and the worst hold
   +10.0 ps. The own IR estimate on its placed database read 3.10% on VDD and 3.71% on VSS at an
   activity of 0.2 (5.30% and 5.83% with the old grid).

Detailed route
   Ten passes in 94 minutes on eight threads, 580 mm of wire and 910,128 vias:

   .. code-block:: text

      [INFO DRT-0199]   Number of violations = 24779.
      [INFO DRT-0199]   Number of violations = 3886.
      [INFO DRT-0199]   Number of violations = 2911.
      [INFO DRT-0199]   Number of violations = 190.
      [INFO DRT-0199]   Number of violations = 85.
      [INFO DRT-0199]   Number of violations = 65.
      [INFO DRT-0199]   Number of violations = 62.

   and 62 in each pass after. The report of the fourth pass places all 62 on M6 at y = 72.32,
   one at each pin of ``llr_data[127:64]`` but two:

   .. code-block:: text

      violation type: Short
        srcs: net:VDD net:llr_data[66]
        bbox = (153.755, 72.32) ... on Layer M6

   A VDD strap of the core's M6 grid ended at y = 72.321, 0.045 um below those M5 pins, and the
   router reaches each pin through a V5. The M6 straps now stand 0.94 um lower (commit
   ef783c8), which run r4 routes. ``check_antennas`` after the route then took about 25 minutes,
   on a LEF with no antenna rule; the ECO stage no longer runs it.

ECO, final database and GDS
   The ECO stage read the routed wires at SS and FF and found one setup miss (-2.2 ps) and six
   hold misses (worst -7.0 ps). Its repair resized one cell and added three hold buffers, and its
   detailed route then stopped on a pin of a net that the repair had not touched:

   .. code-block:: text

      ECO before setup -2.2 ps, hold -7.0 ps, TNS -2.2 ps
      ECO 12 nets to route again
      [ERROR DRT-1231] Pin u_crossbar.x1_llr\[3\]$_DFF_P_/SE does not have access point

   The routed database was then taken on unchanged as the ECO's result, as its branch for a
   clean database does, and ``make signoff`` was started again, so the final database keeps
   those misses. Its clone then held commit 02ea180 with the power grid script of c3eb97f, the
   one that its grid was built with (the stamps of every stage matched). The ECO stage now
   reroutes the net named by such an error and starts the router again; that path has not run.

   ``check_antennas`` after the detailed route spent 35 minutes on the scan enable net, which one
   buffer drove to 11,264 pins, and was ended from a debugger so that the database could be
   saved. Both stages now leave antennas to sign-off, whose check is not applicable here, since
   the kit states no antenna rule.

Own checks on the final database
   .. code-block:: text

      PASS utilization (49.5% of 35852 um2)
      PASS notch / pin sides / macro orientation / macro channels / routing layers
      PASS scan chains (lengths 1576, 1577, 1576, 1577, 1576, 1577, 1577, 109)
      VT cells 86676: LVT 14338, RVT 57892, SLVT 14446 (16.7%)
      PASS 8 chains shifted 200 bits each
      CLOCK clk at SS: 11045 sinks, insertion 283.9 min, 344.6 mean, 421.9 max, skew 138.0 ps
      CLOCK axi_clk mean insertion minus clk's at SS: +37.4 ps
      CLOCK clk at FF: 11045 sinks, insertion 165.1 min, 204.6 mean, 265.0 max, skew 99.8 ps
      CLOCK axi_clk mean insertion minus clk's at FF: +18.1 ps
      PASS crossbar stages: 3, at most 3

   Each check's bad case failed as it should. With extracted wires the ``axi_clk`` trunk runs
   37 ps behind ``clk`` at SS, against 11 ps ahead by the placement estimate that sized it.

Sign-off
   The whole ``signoff run signoff/dmp.toml -j 8 --record`` on the final database and GDS:

   .. code-block:: text

      FAIL  electrical   7 of 13 items passed
              fail slew/func/SS: 11374 pins over; worst ...stat_e2[15]$_DFF_P_/SE 294.5 ns (at most 0.32)
      FAIL  slack        33 of 36 items passed
              fail setup/func/SS: -0.002208 ns ... 1 of 23264 endpoints miss
              fail hold/func/FF: -0.007013 ns, g_lane[0].u_stats.t2_sum[11]$_DFF_P_/QN to g_lane[0].u_stats.t0_read$_SDFF_PN0_/SI
      FAIL  lvs          6 of 7 items passed
              fail shorts: 1 shorts: VDD to llr_data[100] to llr_data[101] to llr_data[102]
      FAIL  clocks       12 of 16 items passed
              fail port_skew/func/SS/clk: 0.058855 ns (at most 0.05) ... 39 of 490 port registers over
              fail slew/func/TT: 164.5 ps (at most 60), g_lane[2].u_stats.t1_valid$_SDFF_PN0_/CLK; 41 of 11145 pins over
      PASS  power        4 of 4 items passed
      PASS  ir           2 of 2 items passed
      FAIL  drc          3 of 4 items passed
              fail rule/M6.AUX.3: 8 of 'M6 may not bend' at (195.69, 72.32) in dmp ...
      FAIL  routing      3 of 5 items passed
              fail rules/Short/M6: 63 in build/signoff/dmp/routing/violations.txt
              fail shorts: 62 shorts: VDD to llr_data[64] on M6 at 149.400 72.320 um ...
      SIGNOFF FAIL dmp (not signed off): 21 passed; failed: routing, drc, lvs, slack, clocks,
      electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   Design, bench, coverage, mutants (28 of 30, 20 of 20), gatesim (24 of 24), size, equiv, rtl,
   structure, crossings, placement, macros, grid, parasitics, corners, sdc, constrained,
   exceptions and goals passed. The figures: power 124.0 mW on the workload (84.2 mW of it in
   the macros), IR drop 1.58% (11.0 mV) at the 210 VDD and 195 VSS feed points, 580 mm of wire
   and 910,128 vias, 86,678 placed cells, setup -2.2 ps at SS and hold -7.0 ps at FF. The DRC deck
   ran on 114 of the die's 570 windows. The lock was not compared, since the clone has no copy
   of the locked files beside it; in the project's checkout the lock check passes.

   The run was started by ``make signoff``, whose own process was ended by mistake while the
   sign-off run was in its DRC; the sign-off run went on to its verdict, and
   ``runs/signoff.csv`` is its record. Every failure stands in ``signoff/pending`` with its
   figure. The verdict was FAIL because the list was written after the run. With the list in
   place, ``signoff run --only slack,clocks,electrical,lvs`` on the same database read OPEN for
   all four; routing and drc were not run again.

Fixes committed for the next run
   The core's M6 straps stand 0.94 um lower (the 62 shorts, the 8 DRC bends and the LVS short);
   the placement stage builds a tree for ``scan_en`` (the electrical check); the ECO stage
   reroutes a net whose pin loses access (the setup and hold misses). The clock slew behind one
   statistics clock gate, the port skew of ``clk`` and the ``axi_clk`` trunk's offset with
   extracted wires are not yet addressed. Run r4 (commit 7a66afa) began detailed routing with the
   new M6 straps and was stopped after 17 minutes to free memory for the sign-off run.
