==================================================================
Run r13: the flow at commit b25f4f6 and its ECO stage mended
==================================================================

Run r13 is a fresh clone of commit b25f4f6 beside the locked limits, an empty build folder and an
empty ``HOME``, at eight routing threads and four for every other stage, on a machine of the same
kind (15 cores, 48 GB). Synthesis to detailed routing ran at b25f4f6 in one ``make`` process. The
clone was brought forward to each ECO commit before the stage that it changes ran, so every stage
ran with the inputs that the head holds: ``make -q`` at the head finds nothing to build again
(Stamps, below).

Synthesis to detailed routing
=============================

03:41 to 06:15 UTC. The figures repeat run r12's up to the tree stage, whose inputs differ only by
the scan order of commit 9c76ba9:

- synthesis 77,571 cells (72,298 without buffers), 11,145 flops, nine macros; the stated outline,
  46.0% of the L at the start;
- the tree stage: balance mean 389.2 ps, mean insertion 392.5 ps at SS and 239.0 ps at FF on
  placement estimates, six leaves delayed for setup, 46 hold buffers and 1 in shift;
- global route: no overflow, 116 and 9 hold buffers, setup -17.02 ps and then -9.29 ps on its
  own estimates, on the input path from ``rst_n`` into the first subcarrier's
  ``u_phasor_table.rising[0]``;
- detailed routing from 04:41 to 06:15 UTC (94 minutes, seven passes: 26,182, 3,800, 2,860, 89,
  12, 12, 0 markers), 926,651 vias, no marker.

First ECO pass
==============

Commit d61f50e's ECO stage, 06:31 to 07:53 UTC (the detailed route took 67 minutes of it, 22 in
its first iteration):

.. code-block:: text

   ECO before setup -10.3 ps, hold -12.1 ps, TNS -18.4 ps; shift hold -3.3 ps
   ECO axi_clk trunk of 9 buffers, 25.2 ps each at SS and 14.5 ps at FF: offset +13.3 ps at SS, -1.0 ps at FF
   ECO 12 clock nets with a pin over 70.0 ps at SS
   ECO clock slew at TT: g_lane\[1\].u_stats.remaining\[3\]$_SDFFE_PN0P_/CLK 62.0 ps on clknet_3_3__leaf_g_lane\[1\].u_stats.u_clock_gate_window.gated_clk
   ECO 1 clock nets with a register clock pin over 57.0 ps at TT
   ECO before: 107 pins over their slew limit
   ECO port skew: clkbuf_3_2_0_g_lane\[3\].u_stats.u_clock_gate_window.gated_clk moved above clock_copy_96, 94.0 ps earlier for 8 clock pins (worst g_lane[3].u_stats.entry_valid[19]$_SDFFE_PP0P_/CLK, +99.5 ps)
   ECO port skew: clkbuf_3_6_0_g_lane\[3\].u_stats.u_clock_gate_window.gated_clk moved above clock_copy_78, 37.0 ps earlier for 11 clock pins (worst g_lane[3].u_stats.entry_valid[21]$_SDFFE_PP0P_/CLK, +46.1 ps)
   ECO clock slew: clkbuf_3_3__f_g_lane\[1\].u_stats.u_clock_gate_window.gated_clk moves 40.3 um towards the one sink of clknet_3_3__leaf_g_lane\[1\].u_stats.u_clock_gate_window.gated_clk
   ECO clock slew round 1: 6 drivers grown
   ECO clock slew round 2: 1 drivers grown
   ECO with scan_en free: 107 slew and capacitance misses
   ECO slew: 39 nets buffered at their drivers after repair_design
   [INFO RSZ-0032] Inserted 484 hold buffers.
   ECO 1373 nets to route again
   ROUTE eco: 0 markers
   ECO after setup -1.2 ps, hold 0.3 ps, TNS -1.8 ps; shift hold 6.8 ps
   ECO after: 0 pins over their slew limit
   ECO after port skew of clk at SS: worst +35.4 ps at u_symbol_path.g_subcarrier[0].u_subcarrier.u_loop.integrator[1]$_DFF_P_/CLK, mean 373.0 ps, 0 of 491 port registers beyond 50.0 ps
   ECO after port skew of clk at FF: worst +28.0 ps at u_llr_buffer.output_payload[118]$_DFF_P_/CLK, mean 229.1 ps, 0 of 491 port registers beyond 50.0 ps

The one clock net that the TT list names is a leaf with a single flop, 80 um from its BUFx16f
driver, which the SS rule did not reach and which no larger driver serves; the driver moved
halfway to the flop, and the second pass's TT list at its start is empty. The ``axi_clk`` trunk
was kept: the worse of the two offsets is smallest with no change.

Two earlier starts of this pass are not part of the run's result: at commit e0cdd6b the pass
stopped four minutes in, in ``sta::max_fanout_violation_count`` (a crash in the timer), and at
commit 18504a7 it was stopped by hand at the detailed route, since its TT list had left the
one-sink leaf as it was.

Second ECO pass
===============

Commit dfdded7's second pass, 08:09 to 09:22 UTC, from the first pass's database and extraction:

.. code-block:: text

   ECO starts on the extraction that eco ended with
   ECO before setup -1.2 ps, hold 0.3 ps, TNS -1.8 ps; shift hold 6.8 ps
   ECO axi_clk trunk of 9 buffers, 25.2 ps each at SS and 14.5 ps at FF: offset +13.8 ps at SS, -0.7 ps at FF
   ECO 0 clock nets with a register clock pin over 57.0 ps at TT
   ECO before: 0 pins over their slew limit
   ECO with scan_en free: 0 slew and capacitance misses
   ECO setup repair (-setup -repair_tns 100 -skip_pin_swap) is left to the flop flavours in the second pass
   [INFO RSZ-0032] Inserted 12 hold buffers.
   ECO 26 nets to route again
   ROUTE eco2: 0 markers
   ECO after setup -1.3 ps, hold 4.5 ps, TNS -2.6 ps; shift hold 6.0 ps
   ECO 0 clock nets with a register clock pin over 57.0 ps at TT
   ECO after: 0 pins over their slew limit
   ECO after port skew of clk at SS: worst +34.9 ps at u_symbol_path.g_subcarrier[0].u_subcarrier.u_loop.integrator[1]$_DFF_P_/CLK, mean 372.9 ps, 0 of 491 port registers beyond 50.0 ps
   ECO after port skew of clk at FF: worst +28.1 ps at u_llr_buffer.output_payload[118]$_DFF_P_/CLK, mean 229.1 ps, 0 of 491 port registers beyond 50.0 ps
   ECO flop flavour: u_symbol_path.g_subcarrier\[1\].u_subcarrier.g_lane\[1\].u_lane.u_derotator.phasor\[2\]$_DFF_P_ (-1.3 ps of setup) takes SDFHx1_ASAP7_75t_SL
   ECO flop flavour: u_symbol_path.g_subcarrier\[0\].u_subcarrier.u_loop.u_phasor_table.rising\[0\]$_DFF_P_ (-1.3 ps of setup) takes SDFHx1_ASAP7_75t_SL
   ECO after flop flavours setup 1.4 ps, hold 4.5 ps, TNS 0.0 ps; shift hold 6.0 ps

No ``repair_design`` ran (no miss on the extracted wires), and no mending round was needed: the
new wires met hold in both modes and no flop's clock pin was over 57 ps at TT. The router's
detailed route of the 26 nets passed through 564, 509 and 508 markers (M1 and M2 spacing) and
ended with none.

Three earlier starts of this pass stopped and are not part of the result: at commits 42fffbb
and bc97f3b the setup repair stopped on RSZ-0074 (net ``_038490_`` on an ``rst_n`` path: the
tree built from its global route reached one of its two pins), and at commit 6021cbe, with
``-skip_buffering``, on RSZ-0074 again (net ``_053668_``, one of four pins). The pass now leaves
setup to the flop flavours and goes on after a hold repair that stops on RSZ-0074; in this run
its hold repair did not stop.

Hold buffers over the whole flow: 46 and 1 at the tree, 116 and 9 at global route, 484 and 12 in
the ECO passes, 668 in all (run r8: 4,334; run r12: 953).

Sign-off
========

``make signoff`` from 09:25 UTC (its own checks, ``signoff run --record``, the hand-off views):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 556 s
   PASS  slack        36 of 36 items passed, 562 s
   PASS  clocks       16 of 16 items passed, 996 s
   PASS  routing      5 of 5 items passed, 1484 s
   PASS  drc          3 of 3 items passed, 1613 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's figures (``build/signoff/dmp/report.json``): setup +1.08 ps at SS in ``func``
(+111.0 ps at TT, +166.2 ps at FF); hold +4.5 ps at FF, +8.9 ps at TT and +12.8 ps at SS, the
same in both modes; clock slew 55.3 ps at the worst flop clock pin at TT (60 ps allowed); port
skew 34.9 ps; 125.98 mW on the workload, 12.10 mW of it in the clock network and 84.17 mW in the
macros; cell area 12,232.5 um2; 85,146 placed cells; 621,315 um of wire and 933,367 vias; IR
drop 1.58% (11.1 mV). ``runs/signoff.csv`` is the row that this run's ``--record`` wrote.

The project's checks in ``make signoff`` on the final database: four-state reset, floorplan
(49.3% of the L, notch, pin sides and tracks, strap keep-out, macros, layers, chains), SLVT share
17.3% of 84,864 cells in the Vt count, scan flush of all eight chains (200 bits each), and each
of their bad cases failing as it should. ``make check-clocks``: ``clk`` 372.9 ps mean insertion
and 154.1 ps skew at SS, 229.1 ps and 116.6 ps at FF; ``axi_clk`` +13.9 ps from ``clk``'s mean
at SS and -0.7 ps at FF.

``make release`` (``signoff run --release``) on the same database, 10:23 to 10:49 UTC:

.. code-block:: text

   SIGNOFF PASS dmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first ECO pass's ``make`` process was stopped while its session went on, and the second
pass was made by a new ``make`` with the rule of commit 42fffbb, which lists
``flow/eco_flavour.tcl`` among the second pass's inputs.

Stamps
======

After the run the clone was at commit dfdded7, and each stage's stamp in the build folder equals
the checksums of that commit's inputs (``md5sum -c`` on every file in ``build/dmp/stamps``: no
mismatch), so ``make`` at that commit builds nothing again. The run was not one ``make`` process:
synthesis to detailed routing ran in one, each ECO pass and what follows in later ones.
