==========================================
Runs r6 and r7: closing runs after run r5
==========================================

Run r6
======

Run r6 is a fresh clone of commit ba86097 beside the locked limits (sign-off's ``lock`` check
compares them), with an empty home folder and an empty build folder, started as one detached
process at 16:55 UTC:

.. code-block:: text

   make build/dmp/final.gds && { make signoff & sleep 120; make release; wait; }

``make signoff`` (project checks, the whole ``signoff run`` and the hand-off views) and
``make release`` (``signoff run --release`` into its own folder) ran side by side on the finished
database, the second two minutes later so that the two ``make`` processes did not write the
stamps at the same time. The logs are in the build folder: ``build/dmp/logs/closing.log``,
``closing_signoff.log`` and ``closing_release.log``, and one log per stage. The process ran
from synthesis to both verdicts without a stop, and the clone was not moved: it ended at 20:44.

Commit ba86097 differs from run r5's flow by the tie cells of the placement stage
(``repair_tie_fanout``), the ECO stage's port-skew trim, its useful skew read at SS alone, and
an empty ``signoff/pending``.

Stages
------

Synthesis to placement
   77,571 cells, the stated outline, 46.0% of the L at the start, eight chains of 1,576 or 1,577
   flops on ``clk`` and one of 109 on ``axi_clk``, as in run r5. The placement stage put 26
   ``TIELOx1`` and 256 ``TIEHIx1`` cells beside their loads, where run r5 had one of each.

Clock tree
   The same figures as run r5: 60 clock nets over 45 ps at SS before the slew repair and 9
   after its eighth round; balance rounds of 283 and 120 groups; the ``axi_clk`` trunk of nine
   buffers; mean insertion at SS 392.5 ps for ``clk`` and 394.1 ps for ``axi_clk`` on placement
   estimates. Hold repair after the tree took 4,195 buffers at FF in ``func`` and 2 in ``shift``.

Global route
   No overflow. Setup WNS -5.7 ps at SS after repair (run r5: -33.7 ps), on a path from
   ``active_kp[0]`` of subcarrier 1 to its phasor table's ``rising[2]``: the launch register sits
   behind four balance delay buffers and the ``shifts`` clock gate, and the capture register
   lies early, so the path loses 128 ps to skew. 100 hold buffers.

Detailed route
   Four passes to no router marker, 56.5 minutes at eight threads, 30.8 GB at most.

ECO
   .. code-block:: text

      ECO before setup -20.4 ps, hold -0.4 ps, TNS -72.5 ps
      ECO axi_clk trunk of 9 buffers, 26.6 ps each at SS: offset +20.5 ps at SS, +5.5 ps at FF
      ECO before port skew of clk at SS: worst +54.3 ps ..., 55 of 490 port registers beyond 40.0 ps
      ECO port skew: ...subcarrier[0]...u_loop.u_clock_gate.u_cell moved above delaybuf_16_clk, 25.5 ps earlier for 57 clock pins
      ECO port skew: clkbuf_3_5__f_g_lane[3]...gated_clk moved above clkbuf_2_2_0_..., 22.5 ps earlier for 15 clock pins
      ECO useful skew: 4 registers of the derotators' phasor, one delay buffer each
      ECO axi_clk trunk changed by -1 buffers
      ECO 90 nets to route again
      ECO g_lane[2].u_stats.t2_point[2]$_DFF_P_/SE has no access point: net1412 is routed again
      ECO u_crossbar.x1_llr[1]$_DFF_P_/SI has no access point: _006791_ is routed again
      ECO after setup 2.0 ps, hold 3.8 ps, TNS 0.0 ps
      ECO after port skew of clk at SS: worst +37.4 ps ..., 0 of 490 port registers beyond 50.0 ps
      ECO after port skew of clk at FF: worst +27.1 ps ..., 0 of 490 port registers beyond 50.0 ps

   The router stopped twice on a pin with no access point (DRT-1231) and started again in the
   same session each time. The third attempt ran its twelve passes and ended with 1,622 router
   markers (1,477 metal spacing, 81 shorts, 41 end-of-line keep-outs, 16 cut spacings, 7 end-of-
   line spacings), nearly all between clock nets with the tree's non-default rule (double
   spacing) and the ``VDD`` and ``VSS`` rails on M1 and M2. The count at the first pass grew with
   each attempt (1,851 in the second, 2,608 in the third), so a stopped attempt leaves wires
   that the next one does not mend. Sign-off's routing check, which holds nets with a
   non-default rule to the LEF's spacing, found no violation and no short, and its DRC deck
   passed on the windows it ran. The retry is a weakness of the ECO stage: it should start from
   the database as saved before routing, in a session of its own. The stage took 98 minutes.

Sign-off
--------

``signoff run`` (the project's ``make signoff``): **SIGNOFF FAIL**, 27 checks pass, one fails:

- electrical: 104 pins over the 320 ps slew limit at SS, and 5 at TT and FF. The five are the
  scan enables (``SE``) of the clock gates that the tree stage's slew repair copied
  (``clone_1_...g_stage[8].u_clock_gate``), up to 526 ps at SS: their enable nets were last
  repaired in the placement stage, and the global route stage repairs with ``scan_en`` held by
  case analysis, which hides them. The others are long nets from the crossbar's slot flops
  (``x2_slots``, ``x3_slots``), a few statistics and demapper flops and their scan inputs, 320 to
  360 ps at SS.

Every other class passes: clocks (port skew of ``clk`` at most 37.4 ps at SS, 29.3 at TT, 27.1 at
FF; clock slew 47.6 ps at TT), slack (setup +2.0 ps at SS, hold +3.8 ps at FF), routing, drc,
lvs, ir (1.57% on ``VDD``, 1.58% on ``VSS``), power (125.5 mW), lock, and the function checks.
``signoff run --release`` on the same database read SIGNOFF FAIL on the same row, with 28
checks passed. The project's checks all passed (``final_checks.log``): utilization 49.9% of the
L, strap keep-out, SLVT share 16.8%, scan flush, four-state reset, ``axi_clk`` offset -7.8 ps at
SS and -11.2 ps at FF, crossbar stages; ``clk`` skew 132.2 ps at SS, mean insertion 367.8 ps.

The slew misses were read and the ECO stage given an electrical repair at commit 1bafefb:
``repair_design`` with ``scan_en`` free, then a ``BUFx6f`` beside the driver of each net still
over the limit. On run r6's ECO database, with its extracted wires, ``repair_design`` left 69 of
the 104 pins, and the 45 nets behind them took a buffer each.

Run r7
======

Run r7 is a fresh clone of commit 1bafefb beside the locked limits, with an empty home folder,
whose build folder took run r6's databases up to detailed routing with their stamps (hard links;
``md5sum -c`` on every stamp passed), so that ``make`` began at the ECO stage, whose script had
changed. It ran as one detached process from 20:45 UTC, with the same command as run r6. It is
therefore not a build from a clean checkout.

ECO
   .. code-block:: text

      ECO before: 101 pins over their slew limit
      (port skew, useful skew and trunk as in run r6)
      [INFO RSZ-0038] Inserted 137 buffers in 83 nets.
      ECO slew: 46 nets buffered at their drivers after repair_design
      [INFO RSZ-0032] Inserted 20 hold buffers.
      ECO 368 nets to route again
      ECO u_crossbar.x1_llr[1]$_DFF_P_/SI has no access point: _006791_ is routed again
      ECO after setup 1.3 ps, hold -16.4 ps, TNS 0.0 ps
      ECO after: 4 pins over their slew limit
      ECO after port skew of clk at SS: worst +38.2 ps ..., 0 of 490 port registers beyond 50.0 ps
      ECO after port skew of clk at FF: worst +25.5 ps ..., 0 of 490 port registers beyond 50.0 ps

   The router stopped once on the same pin as in run r6 (DRT-1231 on ``u_crossbar.x1_llr[1]``'s
   scan input, in its third pass) and its second attempt ended with 812 markers of the same kind
   as run r6's. The stage took 83 minutes.

Sign-off
   ``signoff run --release``: **SIGNOFF FAIL**, 27 checks pass, two fail:

   - electrical: 4 pins over 320 ps at SS, none at TT or FF (run r6: 104 and 5), up to 340 ps:
     ``_102160_/A``, ``_102164_/A``, and the slot flop ``x3_slots[12]``'s output with the scan
     input of ``x2_slots[21]``. Their nets were under the limit before the ECO and rose on the
     new wires; the repair buffers only nets already over the limit.
   - slack: hold misses by 16.4 ps at FF (11.9 at TT, 5.2 at SS) in both modes on one scan path,
     from ``u_profile.g_subcarrier[0].u_pending.constants[296]`` to the scan input of the
     demapper's ``difference_s7[19]``, and a second endpoint at FF. The stage repaired hold on
     the extracted wires of the nets that it did not touch and on no wires at all for those it
     buffered, and the buffers beside the drivers made the new nets faster than that.

   Port skew (at most 38.2 ps), clock slew (47.8 ps at TT), setup (+1.3 ps), routing, drc, lvs,
   ir (1.58%) and power (125.5 mW) pass. 586.7 mm of wire, 918,256 vias, 87,429 placed cells.

What the two runs leave for the ECO stage: the slew repair should buffer nets within a margin of
the limit, not only those over it, and the hold repair needs parasitics for the nets that the
stage rebuilds (a second extraction and hold round after routing, or estimates from the
incremental global routes); the router's retry should start in a session of its own from the
database saved before routing.
