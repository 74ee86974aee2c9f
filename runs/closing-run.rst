=========================
Run r5: the closing run
=========================

Run r5 is ``make signoff`` followed by ``make release`` in a fresh clone of the project beside the
locked files, so that sign-off's ``lock`` check compares them, with an empty home folder and an
empty build folder. Its logs are in the build folder (``build/dmp/logs/closing_part1.log`` and
``closing.log``).

Course of the run
=================

- 11:38 UTC: clean clone of commit 1fbe0f5, one detached process.
- While the first stages ran, the clone was brought forward three times, each time before the
  stages whose files changed had started: to 101c4e2 before global routing (a second clock slew
  pass taken out of that stage, since trial G2 on the same placement raised the mean insertion
  by 66 ps and the port skew to 90 ps for 15 fewer slow pins), and to c847972 and 6a3dd28 before
  the ECO stage (its clock slew repair and useful skew). Commit 6a3dd28 also touched the tree
  stage's slew file, which had already run.
- 13:34: the ECO stage crashed (signal 11 in ``sta::Path::minMax``) after its first useful-skew
  edit, because its loop still held the timer's paths, which the edit had freed. The test on run
  r3's database had met only one candidate. ``make signoff`` stopped, and ``make release``, next
  in the same process, found the tree stage's slew file changed and began the tree again. It
  was stopped at once. Commit cbb74e5 mends the loop and puts the slew file back as it was when
  the tree was built. The tree stage's stamp was written again from those files, and
  ``md5sum -c`` on every stamp then showed each stage up to detailed routing unchanged.
- 13:49: ``make signoff; make release`` again in one detached process at commit cbb74e5, which
  ran the ECO stage and everything after it. ``make release`` was stopped once the sign-off
  run's list of open rows was seen to be out of date.
- 15:33: the whole ``signoff run`` again on the same database at commit 8add63f, which changes
  only ``signoff/pending`` and the feed points of the IR analysis (written again by
  ``make power-sources`` from the grid, which no longer had a ``VDD`` strap under one of the old
  points), and ``signoff run --release`` beside it.

So the database is one clean build of commit cbb74e5's flow, made in two processes rather than
the single one that was planned, and signed at commit 8add63f.

Stages
======

Floorplan to placement
   77,571 cells from synthesis (72,298 without buffers, 11,145 flops, nine macros), the stated
   outline of 290.52 x 181.44 um with the notch from (145.26, 72.36), 46.0% of the L at the
   start, 5,355 taps, eight chains of 1,576 or 1,577 flops on ``clk`` and one of 109 on
   ``axi_clk``. The placed database equals run r4's (same MD5), so the tree stage's own log is
   the one of trial t14, which ran the same files on it.

Clock tree
   .. code-block:: text

      CTS slew round 1: 60 clock nets with a pin over 45.0 ps
      CTS slew round 8: 9 clock nets with a pin over 45.0 ps
      CTS balance round 1 clk: mean 383.7 ps, 283 groups delayed
      CTS balance round 2 clk: mean 390.4 ps, 120 groups delayed
      CTS axi_clk trunk of 9 buffers, -1.6 ps behind clk at SS
      CTS mean insertion at SS: clk 392.5 ps, axi_clk 394.1 ps
      CTS mean insertion at FF: clk 237.0 ps, axi_clk 232.8 ps

   The macros' clocks landed 15 to 27 ps ahead of the registers' mean. Hold repair after the tree
   took 4,195 buffers at FF in ``func`` and 2 more in ``shift``.

Global route
   No overflow, 734 mm of global wire. After repair (130 buffers, 337 cells resized, 310 hold
   buffers) the setup WNS at SS was -33.7 ps (TNS -160 ps) and the worst hold +9.4 ps. The worst
   paths run from ``rst_n`` (500 ps port budget) through 16 cells into the phasor table's
   ``rising`` registers of subcarrier 1, which the balanced tree clocks 26 ps ahead of the mean.
   Their own paths have 340 ps to spare.

Detailed route
   Seven passes in 69 minutes on eight threads (peak 30.7 GB), 590 mm of wire and 922,307 vias,
   and no marker left:

   .. code-block:: text

      [INFO DRT-0199]   Number of violations = 24476.
      [INFO DRT-0199]   Number of violations = 3871.
      [INFO DRT-0199]   Number of violations = 2775.
      [INFO DRT-0199]   Number of violations = 101.
      [INFO DRT-0199]   Number of violations = 5.
      [INFO DRT-0199]   Number of violations = 5.
      [INFO DRT-0199]   Number of violations = 0.

ECO
   .. code-block:: text

      ECO before setup -28.5 ps, hold -1.1 ps, TNS -175.2 ps
      ECO axi_clk trunk of 9 buffers, 26.5 ps each at SS: offset +19.9 ps at SS, +5.1 ps at FF
      ECO 4 clock nets with a pin over 70.0 ps at SS
      ECO useful skew: 2 delay buffers at ...u_loop.u_phasor_table.rising[1]$_DFF_P_/CLK, -28.5 ps of setup
      ECO clock slew round 1: 2 drivers grown
      ECO axi_clk trunk changed by -1 buffers
      ECO 74 nets to route again

   Sixteen registers took 1 or 2 delay buffers on their clock pins (22 in all), the phasor table's
   ``rising`` registers and a few derotator and demapper registers of subcarrier 1.

   After the reroute (seven passes, 938 markers down to none) and a new extraction:

   .. code-block:: text

      ECO after setup 4.1 ps, hold 3.3 ps, TNS 0.0 ps

Own checks on the final database
   All passed, and each bad case failed as it must: four-state reset, floorplan (49.9% of the L,
   strap keep-out 0.895 um at ``llr_data[100]`` on M6), SLVT 16.8% of 87,134 cells, scan flush of
   all eight chains (200 bits each), crossbar stages 3, and the clock check:

   .. code-block:: text

      CLOCK clk at SS: 11045 sinks, insertion 325.1 min, 369.0 mean, 461.0 max, skew 135.8 ps
      PASS axi_clk offset at SS: mean insertion -6.4 ps from clk's, within 20.0 ps
      CLOCK clk at FF: 11045 sinks, insertion 200.9 min, 225.7 mean, 283.3 max, skew 82.4 ps
      PASS axi_clk offset at FF: mean insertion -10.4 ps from clk's, within 20.0 ps

Sign-off
   The run's own ``signoff run`` (commit cbb74e5's list of open rows) passed 21 checks. Routing,
   drc, lvs and slack failed only because their rows from run r3 had nothing left under them, and
   ir stopped on a feed point with no ``VDD`` strap. Clocks failed on its old slew row and on the
   port skew at SS; electrical stayed open on its old row with a new cause:

   .. code-block:: text

      fail port_skew/func/SS/clk: 0.052604 ns (at most 0.05), g_lane[3].u_stats.entry_valid[43]$_SDFFE_PP0P_/CLK at 0.4216, mean 0.369; 32 of 490 port registers over
      pass slew/func/TT: 49.489 ps (at most 60), g_lane[3].u_stats.window_open$_SDFFE_PN0P_/CLK; 0 of 11145 pins over
      fail slew/func/SS: 113 pins over; worst _134968_/A 1.583 ns (at most 0.32)

   The 113 pins are the buffers of the constant outputs, which one ``TIELOx1`` drives across the
   die, because synthesis maps every constant to a single tie cell of each kind. The placement
   stage now gives each load its own tie cell (commit cb162ae, tried on this run's placement: 26
   low and 256 high tie cells), not routed.

Hand-off
   ``make handoff`` wrote every view and read each one back: both netlists link with the abstract
   (87,145 logic instances, 396 ports, 131 LLR pins open to the notch), and the models, SPEF and
   SDC load in OpenSTA with setup 4.1 ps and hold 14.1 ps at SS, 112.5 and 9.3 ps at TT, and 166.5
   and 3.3 ps at FF in ``func``.

Sign-off at commit 8add63f
   With the list of open rows brought up to date and the feed points written again, the whole
   run on the same database reads:

   .. code-block:: text

      PASS  slack        36 of 36 items passed, 515 s
      OPEN  clocks       15 of 16 items passed, 784 s
      OPEN  electrical   7 of 13 items passed, 513 s
      PASS  ir           2 of 2 items passed, 1170 s
      PASS  routing      5 of 5 items passed, 1258 s
      PASS  drc          3 of 3 items passed, 1306 s
      SIGNOFF OPEN dmp (not signed off): 26 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

   Setup +4.1 ps at SS, hold +3.3 ps at FF in both modes, clock slew 49.5 ps at TT, drop 1.57% on
   ``VDD`` and 1.58% on ``VSS``, 125.6 mW on the workload. Its figures are in
   ``runs/signoff.csv``.

.. list-table:: Before and after, sign-off on extracted parasitics
   :header-rows: 1

   * - figure
     - run r3
     - run r5
   * - setup WNS at SS
     - -2.2 ps
     - +4.1 ps
   * - hold at FF
     - -7.0 ps
     - +3.3 ps
   * - router markers, DRC, LVS
     - 63, 8, 1 short
     - 0, 0, clean
   * - clock slew at TT
     - 164.5 ps (41 pins)
     - 49.5 ps
   * - port skew of ``clk`` at SS
     - 58.9 ps (39 of 490)
     - 52.6 ps (32 of 490)
   * - ``axi_clk`` offset, SS and FF
     - +37.4 and +18.1 ps
     - -6.4 and -10.4 ps
   * - slew, capacitance, fanout
     - 11,374 ``scan_en`` pins, up to 294 ns
     - 113 pins behind one tie cell, up to 1.58 ns
   * - IR drop
     - 1.58%
     - 1.58%
   * - power on the workload
     - 124.0 mW
     - 125.6 mW

Not checked or not clean
   - The run took two processes and four forward moves of its clone, as above.
   - The DRC deck ran on 114 of the die's 570 windows, as sign-off draws them.
   - Antennas are not judged: the kit has no antenna rules.

Release
   ``signoff run signoff/dmp.toml --release`` at commit 8add63f on the same database, beside the
   run above:

   .. code-block:: text

      FAIL  electrical   7 of 13 items passed, 546 s
      FAIL  clocks       15 of 16 items passed, 840 s
      SIGNOFF FAIL dmp (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
