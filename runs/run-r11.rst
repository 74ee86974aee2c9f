==================================================================
Runs r10 and r11: release 2.1 attempts, stopped in the ECO stage
==================================================================

Both runs were to be release 2.1, each a fresh clone beside the locked limits with an empty build
folder and an empty ``HOME``, in one detached process that builds ``final.gds`` and then runs
``make signoff`` and ``make release``, at eight routing threads and four for every other stage.

Run r10
=======

Commit c082cb6 (the notch pins on their tracks, the SDC read again on each estimate of the
parasitics), started at 16:14 UTC. Its tree stage ended the balance at a mean of 439.2 ps at SS on
placement estimates, against 389.7 ps in run r9: the clock slew repair had copied ``clk``'s first
root buffer, whose input the ``clk`` port drives, and placed the copy at the centre of the sinks
that it took, about 100 um from the port on the port's own net, so half the tree started 84 ps
after the port. The run was stopped by hand at 16:48 UTC in global route, and commit b6597ec keeps
such a copy beside its buffer (``runs/tree-and-hold-recovery.rst``, trial k14).

Run r11
=======

Commit b6597ec, in ``/work/r11``, started at 16:48:47 UTC and stopped at 19:39 UTC, when the first
ECO pass failed its router marker check (``make`` exit 2). No final database, no sign-off verdict.

Synthesis to global route
-------------------------

Synthesis, floorplan and placement gave the figures of runs r8 and r9 (77,571 cells, 11,145 flops,
the stated outline, 46.0% of the L at the start), with the notch pins now on their tracks: the
router warned of no pin off its grid (no DRT-0421, against 66 in run r9). The chains were ordered
again by clock net (about 1,050 to about 230 steps between leaves a chain). The tree stage gave a
balance mean of 389.2 ps and a mean insertion of 392.5 ps at SS and 239.0 ps at FF on placement
estimates, delayed six leaves for setup, and split 1,136 endpoints short of hold at FF (577 on D,
317 on SI, 242 at macros), which 46 hold buffers mended, with 1 in shift. Global route added 158
and 1 hold buffers, had no overflow, and ended its two repair rounds at -15.58 ps and -12.53 ps of
setup (hold +0.01 ps) on its own estimates, on the input path from ``rst_n`` into the second
subcarrier's loop (trial k14 ran the same stages on the same inputs with the same figures).

Detailed routing
----------------

17:31 to 18:36 UTC, no marker (``ROUTE detail_route: 0 markers``), 925,606 vias. The clock check
(``scripts/clock_tree.tcl``, run after the stop on the routed database with the first ECO pass's
extraction, ``eco_before.spef``): ``clk`` 372.1 ps mean insertion and 146.9 ps skew (334.1 to 481.0
ps) at SS, 228.7 ps and 106.7 ps at FF; ``axi_clk`` +13.5 ps from ``clk``'s mean at SS and -1.2 ps
at FF, within the specification's 20 ps.

First ECO pass
--------------

.. code-block:: text

   ECO before setup -20.9 ps, hold -29.3 ps, TNS -57.1 ps; shift hold -11.6 ps
   ECO before port skew of clk at SS: worst +108.8 ps at g_lane[3].u_stats.entry_valid[19]$_SDFFE_PP0P_/CLK, mean 372.1 ps, 2 of 491 port registers beyond 40.0 ps
   ECO before port skew of clk at FF: worst +83.2 ps at g_lane[3].u_stats.entry_valid[19]$_SDFFE_PP0P_/CLK, mean 228.7 ps, 2 of 491 port registers beyond 40.0 ps
   ECO port skew: no move found for g_lane[3].u_stats.entry_valid[19]$_SDFFE_PP0P_/CLK, +108.8 ps
   [INFO RSZ-0046] Found 670 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 691 hold buffers.
   ECO 1634 nets to route again
   [ERROR DRT-1231] Pin u_symbol_path.g_subcarrier\[1\].u_subcarrier.active_constants\[223\]$_SDFF_PN0_/SE does not have access point
   ROUTE eco: 1536 markers
   Error: eco.tcl, 376 ROUTE eco: 1536 router markers left, see build/dmp/reports/eco_drc.rpt

The pass trimmed one leaf of lane 3's statistics window gate (30.1 ps), put seven useful-skew
delays on capture registers, and repaired 670 hold endpoints with 691 buffers. Two findings ended
it:

- **Port window.** A leaf below lane 3's statistics window gate lay 108.8 ps after ``clk``'s mean
  at SS on the extracted wires (83.2 ps at FF), beyond the specification's 50 ps, behind the gate
  (90.9 ps on global route estimates against 50.2 ps on placement estimates) and two buffers of
  the gate's slew repair; the tree stage's placement estimates had it at +50.0 ps and global
  route's at +110.2 ps. No move above a single buffer reached it. Commit 2d16dfd lets the trim move
  a cell above several buffers up to the next clock gate: on trial k14's global route database,
  run r11's to that stage, it moves that leaf above both buffers (93.8 ps) and the worst port
  register goes from +110.2 to +39.8 ps at SS and from +85.1 to +38.4 ps at FF. Not yet run on
  routed wires.
- **Router stop and retry.** The router stopped on DRT-1231 at the scan enable of the second
  subcarrier's ``active_constants[223]``, and the retry in the same session left 1,536 markers (756
  shorts, 398 metal spacing, 332 end-of-line keep-out, 30 end-of-line spacing, 16 cut spacing, 4
  cut shorts, spread over the die, 94 of them within 0.1 um of a new or moved cell); the marker
  check stopped the stage, as it was built to. The net (``net1506``) ends on the gcell line x =
  139.650 um in a 3 nm M2 piece that runs to a via inside the pin. The split-end scan read that
  piece as vertical, since it is taller than long, and did not see its end on the line. Commit
  6e88001 reads both ends of every piece along both axes; on run r11's routed database the scan
  then finds that net beside the seven it found before. Not yet run through an ECO pass.

Hold buffers up to the stop: 46 and 1 at the tree, 158 and 1 at global route, 691 in the first
ECO pass (897), against run r8's 4,195, 2, 100, 21 and 16.

Probe x9: the first ECO pass again, at commit d7880de
=====================================================

The first ECO pass of commit d7880de (the split-end scan along both axes, the trim above several
buffers) ran on a copy of run r11's routed database, 19:54 to 20:50 UTC, at eight routing threads.

.. code-block:: text

   ECO port skew: clkbuf_leaf_21_clk moved above delaybuf_31_clk, 83.7 ps earlier for 247 clock pins (worst g_lane[3].u_stats.entry_valid[19]$_SDFFE_PP0P_/CLK, +108.8 ps)
   [INFO RSZ-0032] Inserted 904 hold buffers.
   ECO 2087 nets to route again
   ROUTE eco: 0 markers
   ECO after setup -2.1 ps, hold -20.9 ps, TNS -3.8 ps; shift hold 4.1 ps
   ECO after: 0 pins over their slew limit
   ECO after port skew of clk at SS: worst -70.8 ps at g_lane[3].u_stats.entry_valid[21]$_SDFFE_PP0P_/CLK, mean 370.7 ps, 1 of 491 port registers beyond 50.0 ps
   ECO after port skew of clk at FF: worst +42.8 ps at u_llr_buffer.output_payload[118]$_DFF_P_/CLK, mean 227.8 ps, 0 of 491 port registers beyond 50.0 ps

The scan found eight split-end nets, ``net1506`` among them, the router did not stop and left no
marker. The trim's rule of the most mended chose the highest move, a leaf buffer with 247 clock
pins above two balance buffers, which overshot: one window register ended 70.8 ps before the mean
at SS, and the paths into the moved registers took useful-skew delays for up to 44.1 ps of setup.
Commit f92d860 takes the fitting move with the fewest clock pins instead; on run r11's routed
database with its extraction it chooses the two window leaves (84.5 ps for 8 pins, 36.1 ps for 11
pins). On the pass's own extraction of its routed result it left setup at -2.1 ps at SS (the second
subcarrier's ``rising`` registers) and hold at -20.9 ps at FF, for the second pass.

Probe x10: the first ECO pass again, at commit 14e673c
======================================================

The same pass with the most local move of commit f92d860, on another copy of run r11's routed
database, 20:52 to 21:50 UTC.

.. code-block:: text

   ECO port skew: clkbuf_3_2_0_g_lane\[3\].u_stats.u_clock_gate_window.gated_clk moved above clock_copy_96, 84.5 ps earlier for 8 clock pins (worst g_lane[3].u_stats.entry_valid[19]$_SDFFE_PP0P_/CLK, +108.8 ps)
   ECO port skew: clkbuf_3_6_0_g_lane\[3\].u_stats.u_clock_gate_window.gated_clk moved above clock_copy_78, 36.1 ps earlier for 11 clock pins (worst g_lane[3].u_stats.entry_valid[21]$_SDFFE_PP0P_/CLK, +58.2 ps)
   [INFO RSZ-0032] Inserted 692 hold buffers.
   ECO 1638 nets to route again
   ROUTE eco: 0 markers
   ECO after setup -2.4 ps, hold -12.0 ps, TNS -4.3 ps; shift hold 7.2 ps
   ECO after: 0 pins over their slew limit
   ECO after port skew of clk at SS: worst +41.4 ps at u_llr_buffer.output_payload[118]$_DFF_P_/CLK, mean 371.5 ps, 0 of 491 port registers beyond 50.0 ps
   ECO after port skew of clk at FF: worst +38.9 ps at u_llr_buffer.output_payload[118]$_DFF_P_/CLK, mean 228.3 ps, 0 of 491 port registers beyond 50.0 ps

No router stop and no marker; every port register within the specification's 50 ps of the mean
at SS and FF on the pass's own extraction; setup -2.4 ps at SS and hold -12.0 ps at FF left for
the second pass, which was not run.

What the runs showed
====================

- Closed by the runs: the notch pins on their tracks (no DRT-0421), and the root copy beside its
  buffer (mean insertion back to 392.5 ps at SS on placement estimates).
- Found and mended in the flow: the split-end scan along both axes (6e88001), through which probe
  x9 routed run r11's first ECO pass with no stop and no marker, and the port-register trim above
  several buffers (2d16dfd) with the choice of the most local move (f92d860), through which probe
  x10 ran that pass with no marker and every port register within 50 ps of the mean.
- Open: setup at global route (-12.53 ps, ``signoff/pending``), and the second ECO pass: whether
  it closes the first pass's setup and hold (-2.4 and -12.0 ps in probe x10) and whether run r9's
  stop there (DRT-0206 on an off-grid pin) is gone with the pins on their tracks, since no run has
  reached a second ECO pass since.
