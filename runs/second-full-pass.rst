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
