==========================================================
Run r9: the release 2.1 attempt, stopped in the ECO stage
==========================================================

Run r9 was to be release 2.1: a fresh clone of commit 7762296 beside the locked limits, with an
empty home folder and an empty build folder (``build`` a link to a new folder under
``/var/cache``), built in one detached process by one script:

.. code-block:: text

   make build/dmp/final.gds && { make signoff & sleep 120; make release; wait; }

It started at 11:14 UTC and stopped at 14:42 UTC, when the second ECO pass failed
(``make: *** [Makefile:72: build/dmp/eco2.odb] Error 1``). No final database, sign-off verdict or
hand-off view was made, so there is no release 2.1; release 2.0 (run r8) stands.

Synthesis to global route
=========================

The stages up to detailed placement gave run r8's figures (77,571 cells, the stated outline, 46.0%
of the L at the start). The tree stage and global route gave trial k8's hold figures, as expected
from the same placement and scripts:

.. code-block:: text

   HOLD split stitched order at FF: 1793 endpoints under 0.0 ps (D 354, SI 1338, macro 101), 0 with launch and capture on one clock net
   SCAN chain 0: 1576 flops, 1031 steps between clock nets before, 208 after
   CTS setup skew on clk: 8 leaves delayed by 11 buffers
   HOLD split func at FF: 652 endpoints under 0.0 ps (D 339, SI 218, macro 95), 0 with launch and capture on one clock net
   [INFO RSZ-0032] Inserted 277 hold buffers.
   HOLD split shift at FF: 0 endpoints under 0.0 ps (), 0 with launch and capture on one clock net
   [INFO RSZ-0032] Inserted 126 hold buffers.
   GR repair round 1: setup -14.06 ps, hold 0.03 ps
   GR repair round 2: setup 3.11 ps, hold 0.03 ps

Global route ended with no overflow, setup +3.11 ps and hold +0.03 ps on its own estimates, and
83,810 cells (run r8: -5.7 ps, +10.0 ps, 87,223). Its first round differs from trial k8's (-14.1
against -5.0 ps, 126 hold buffers against 69): the repair is not repeated exactly between a build
from synthesis and one from a copied placement, though the hold split and the tree's figures are.
The port registers on global route estimates (``report_port_skew``, read after the run): worst
+72.0 ps at SS, 79 beyond 40 ps.

Detailed routing
================

Four passes to no marker (``ROUTE detail_route: 0 markers``), 11:51 to 13:03 UTC. The first ECO
pass ran to 14:00 UTC and the second to 14:42 UTC.

First ECO pass
==============

.. code-block:: text

   ECO before setup 5.7 ps, hold -14.3 ps, TNS 0.0 ps; shift hold -2.9 ps
   ECO before port skew of clk at SS: worst +69.2 ps at ...u_loop.u_phasor_table.rising[0]$_DFF_P_/CLK, mean 370.7 ps, 78 of 491 port registers beyond 40.0 ps
   ECO port skew: no move found for ...g_subcarrier[1].u_subcarrier.u_loop.u_phasor_table.rising[0]$_DFF_P_/CLK, +69.2 ps
   [INFO RSZ-0032] Inserted 422 hold buffers.
   ECO ...maximum_s6[18]$_DFF_P_/SI holds a wire end on a gcell line: _001328_ is routed again
   ECO 1118 nets to route again
   ROUTE eco: 0 markers
   ECO after setup -12.6 ps, hold -28.8 ps, TNS -34.5 ps; shift hold -10.9 ps
   ECO after port skew of clk at SS: worst +70.3 ps at ...rising[0]$_DFF_P_/CLK, mean 370.5 ps, 17 of 491 port registers beyond 50.0 ps

- The router did not stop: five nets with a wire end on a gcell line inside a pin were routed
  again in whole, and no DRT-1231 came. The pass ended with no marker, against 819 in run r8's
  first pass.
- The second subcarrier's loop registers (the phasor table's ``rising``, ``theta`` and the
  integrator) lay 69 to 70 ps after the mean at SS, beyond the specification's 50 ps for port
  registers. The tree stage's setup skew had given their leaf three delays for their input paths
  from ``rst_n`` and ``eq_sym_valid`` (trial k8 likewise), with no bound for port registers, and
  the trim found no clock cell to move. Commit 6fb84f0 holds the setup skew to 20 ps from the
  mean for a leaf with port registers (trial k11).
- 422 hold buffers went in against run r8's 21: the tree and global route now repair hold with no
  margin, and this pass repairs with 5 ps on the extracted wires. Its hold after rerouting was
  -28.8 ps at FF on ``u_regs.core_ack``'s scan input, in the 51 registers that the trim had
  pulled 42.8 ps earlier.

Second ECO pass
===============

The pass repaired 41 and 1 hold endpoints and added 26 useful-skew delays, and rerouted 309
nets, ``net1521`` again among them for a wire end on a gcell line. The router then stopped in
post-processing:

.. code-block:: text

   Error: llr_data[67] 1 pin not visited #guides = 10
   Error: checkConnectivity break, net llr_data[67]
   [ERROR DRT-0206] checkConnectivity error.
   Error: eco2.tcl, 7 DRT-0206

``llr_data[67]`` is an output on the notch's south edge, one of the pins that the router reports
off its grid (DRT-0421) in every ECO pass. A probe ran the second pass again on a copy of the first
pass's database (``eco.odb``) with the same script, 14:46 to 15:30 UTC, and met the same stop at the
same point, so it repeats. The probe saved the database when the router failed: the net's wire is
the one that the first pass left, shape for shape (M3 to M6 from ``output333``'s pin at
(156.213, 71.235) um, ending in a ``VIA56`` at (155.985, 72.336) um inside the port's M5 pin,
155.973 to 155.997 um by 72.276 to 72.360 um), and ``output333`` did not move or change. The
first pass checked the same wire without an error. Why the router no longer finds the pin on it
was not traced; a wire end inside a port's pin on a routing window's edge, as in DRT-1231's cause
for instance pins, is one guess, and the split-end scan reads instance pins only.

What the run showed
===================

- Closed by the run: the tree and global route stages' hold and setup figures at global route
  (403 hold buffers, +3.11 ps), no router marker after detailed routing and after the first ECO
  pass, and no DRT-1231 stop with the split-end nets routed again.
- Found by the run and mended in the flow, not yet run: the port registers of the setup-skewed
  loop leaf (commit 6fb84f0). With that bound, trial k11 leaves setup at -34.5 ps at global route
  on the same input paths, so the target of setup met at global route is open again.
- Found by the run: the second ECO pass's router stop (DRT-0206) on ``llr_data[67]``,
  and the first pass's hold miss after the port-register trim.

After the run
=============

- The port pin of ``llr_data[67]`` is one of the 66 notch pins that the router found off its grid
  (DRT-0421): its centre line, x = 155.985 um, lies between the M5 tracks at 155.964 and 156.012
  um, and the 24 nm pin holds neither. The pin placer keeps a location given without
  ``-force_to_die_boundary`` as it is, and ``flow/pins.tcl`` gave the notch pins their evenly
  spread centres. Since commit 0de1046 each notch pin is put on the nearest track of its layer,
  and the floorplan check's ``pin tracks`` fails on run r9's placement (127 notch pins off a
  track's centre) and passes on the new one. That the off-grid pin caused the DRT-0206 stop is
  the likely reading, not a proven one: the stop was not reproduced on a database with the pins
  on their tracks.
- Trial k11's -34.5 ps at global route on the input paths was the global route stage's reference
  register, chosen by the SDC on a database with no parasitics loaded; with the SDC read again on
  each estimate (commit c082cb6, trial k12) global route ends at +3.16 ps
  (``runs/tree-and-hold-recovery.rst``).
