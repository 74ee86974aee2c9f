============
Runs of dmp
============

Every run is in the ``func`` mode, with scan flops, 5% OCV and the locked uncertainty. Setup is read
at SS (0.63 V, 100 C). Hold is read at SS up to run g1 and at SS and FF together from trial t1 on.
Timing at placement uses placement-estimated parasitics and ideal clocks, and later stages their own
estimates. Runs t1 and t2 are trials of the clock tree stage on run p5's placement. Runs r1 to r3 are
full passes from a clean checkout. Run c1 is the floorplan check with the strap keep-out on the
placed databases of runs r3 and r4. Trials t3 to t15 are runs of the clock tree stage on run r4's
placement. Runs r5, r6 and r8 are closing runs, runs r9, r11 and r12 closing runs that stopped in their ECO stage (run r12 continued from its first ECO pass at a later commit), run r13 the closing run of the mended ECO stage, run r10 one stopped by hand at global route, and run r7 rebuilds run r6 from its ECO stage on. Probes
x3 and x4 try the router and the second ECO pass on run r7's databases, and probes x5 to x7 the router
on cropped copies of run r8's routed database, probe x8 run r9's second ECO pass again, probes x9 and x10 run r11's first ECO pass, and probe x11 run r12's second ECO pass to its hold repair. Trials k1 to k16 are runs of the stages from the
clock tree to global route on run r8's placement (k14 and k16 on run r10's, k15 from run r11's power grid), and screens s1 to s20 runs of the tree builder
alone on it. The
DRC column gives the router's own markers, and for runs r3, r5, r6 and r8 sign-off's DRC deck as
well. The WNS and hold of runs r3, r5, r6, r7 and r8 are sign-off's, with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - die (um)
     - record
   * - p1
     - before cfb69e4
     - detailed placement
     - -261.4
     - -89.6
     - +17.5
     - not routed
     - not routed
     - 71,622 logic
     - 286.74 x 179.28
     - placement-timing
   * - p2
     - cfb69e4, ABC at half the period
     - detailed placement
     - -344.6
     - -40.4
     - +17.6
     - not routed
     - not routed
     - 74,648
     - 290.52 x 181.44
     - placement-timing
   * - p3
     - p2 with setup repair at placement
     - detailed placement
     - -7.5
     - -0.014
     - +17.6
     - not routed
     - not routed
     - 78,600 placed
     - 290.52 x 181.44
     - placement-timing
   * - p4
     - b689892
     - detailed placement
     - -2.7
     - -0.003
     - +17.6
     - not routed
     - not routed
     - 77,408 (78,612 placed)
     - 290.52 x 181.44
     - placement-timing
   * - p5
     - 7905347
     - detailed placement
     - -4.5
     - -0.006
     - +17.6
     - not routed
     - not routed
     - 77,707 (78,888 placed)
     - 290.52 x 181.44
     - placement-timing
   * - g1
     - 7905347
     - global route
     - -68.8
     - -4.84
     - -23.7
     - 0
     - not routed
     - 78,888 placed, 3,339 hold buffers
     - 290.52 x 181.44
     - tree-and-global-route
   * - t1
     - p5 with the tree trial
     - clock tree and repair
     - -104.3
     - -6.76 (repair's count)
     - +1.4; 15,330 hold buffers
     - not routed
     - not routed
     - about 94,000 placed
     - 290.52 x 181.44
     - clock-tree-trials
   * - t2
     - p5 with the tree trial
     - clock tree and repair
     - -45.2
     - -0.73
     - +7.6; 4,712 hold buffers
     - not routed
     - not routed
     - about 83,600 placed
     - 290.52 x 181.44
     - clock-tree-trials
   * - r1
     - 8c72190, clean checkout
     - detailed routing, not finished
     - -14.2 (global route)
     - -0.048
     - +7.9; 989 hold buffers
     - 0
     - 300 to 800 router markers, all but one at the notch's LLR pins
     - 77,571 synthesized, 86,707 placed
     - 290.52 x 181.44
     - first-full-pass
   * - r2
     - e4ffc4e, clean checkout
     - detailed routing, stopped in pass 10
     - -15.0 (global route)
     - -0.050
     - +8.3; 980 hold buffers
     - 0
     - 62 router markers from pass 5 on
     - 77,571 synthesized, 86,707 placed
     - 290.52 x 181.44
     - second-full-pass
   * - r3
     - 115c17d to global route, then 02ea180, clean checkout
     - GDS and the whole sign-off run (FAIL)
     - -2.2 (sign-off, SS)
     - -0.002
     - -7.0 (sign-off, FF); 956 hold buffers
     - 0
     - 62 router markers; 8 DRC markers (M6.AUX.3)
     - 77,571 synthesized, 86,678 placed
     - 290.52 x 181.44
     - second-full-pass
   * - c1
     - e4dfafc on the placement of runs r3 and r4
     - floorplan check on detailed placement
     - not read
     - not read
     - not read
     - not routed
     - strap keep-out FAIL on r3 (M6 strap over 63 LLR pins by 0.045 um), PASS on r4 (0.895 um)
     - as runs r3 and r4
     - 290.52 x 181.44
     - strap-keepout
   * - t3 to t15
     - 148f61c's placement (run r4) with the tree stage under trial
     - clock tree, placement estimates
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - as run r4
     - 290.52 x 181.44
     - clock-tree-trials
   * - r5
     - 1fbe0f5 to cbb74e5, clean checkout beside the locked limits; sign-off at 8add63f
     - GDS, hand-off views and the whole sign-off run (FAIL on two open rows)
     - +4.1 (sign-off, SS)
     - 0.000
     - +3.3 (sign-off, FF); 4,523 hold buffers
     - 0
     - no router marker; sign-off routing, drc and lvs pass
     - 77,571 synthesized, 87,136 placed
     - 290.52 x 181.44
     - closing-run
   * - r6
     - ba86097, clean checkout beside the locked limits, one detached process
     - GDS, hand-off views and the whole sign-off run (FAIL on electrical: 104 pins over the slew
       limit at SS)
     - +2.0 (sign-off, SS)
     - 0.000
     - +3.8 (sign-off); 4,314 hold buffers
     - 0
     - 1,622 router markers of the clock nets' double-spacing rule after the ECO's retries;
       sign-off routing, drc and lvs pass
     - 77,571 synthesized, 87,243 placed
     - 290.52 x 181.44
     - run-r6
   * - r7
     - 1bafefb, run r6's databases up to detailed routing kept by their stamps, ECO stage onward
     - GDS and sign-off with the release bars (FAIL on electrical, 4 pins at SS, and hold)
     - +1.3 (sign-off, SS)
     - 0.000
     - -16.4 (sign-off, FF, one scan path); 20 hold buffers in the ECO
     - 0
     - 812 router markers of the clock nets' double-spacing rule after one ECO retry; sign-off
       routing, drc and lvs pass
     - 77,571 synthesized, 87,429 placed
     - 290.52 x 181.44
     - run-r6
   * - x3
     - run r7's routed database, rerouted with no edit (probe)
     - detailed routing, stopped in its first pass on DRT-1231
     - not timed
     - not timed
     - not timed
     - 0
     - 687 router markers by 90% of the first pass
     - 87,243 placed (run r6's)
     - 290.52 x 181.44
     - run-r8
   * - x4
     - f232331's second ECO pass on run r7's ECO database (probe)
     - second ECO pass, routed and extracted; final database, no verdict
     - +1.5 (ECO extraction, SS)
     - 0.000
     - +4.9 (ECO extraction, both modes); 11 hold buffers
     - 0
     - 687 router markers after one retry
     - 87,429 placed before the pass
     - 290.52 x 181.44
     - run-r8
   * - r8
     - f9c94ba to detailed routing, then f232331 (two ECO passes) in the same clean clone
       beside the locked limits
     - GDS, hand-off views, ``signoff run`` and ``signoff run --release``: **SIGNOFF PASS**
     - +2.2 (sign-off, SS)
     - 0.000
     - +3.6 (sign-off, FF); 4,197 after the tree, 100 at global route, 21 and 16 in the ECO passes
     - 0
     - no router marker after the second ECO pass (819 after the first); sign-off routing, drc
       and lvs pass
     - 77,571 synthesized, 87,459 placed
     - 290.52 x 181.44
     - run-r8
   * - x5
     - run r8's routed database cropped to 1,816 nets around 7 pins, rerouted with no edit (probe)
     - detailed routing, stopped in its first pass on DRT-1231
     - not timed
     - not timed
     - not timed
     - not run
     - crop only, not the block's
     - 8,218 of run r8's placed instances
     - 290.52 x 181.44
     - route-split-ends
   * - x6
     - x5's crop, with the 7 nets that hold a wire end on a gcell line in a pin routed again (probe)
     - detailed routing, four passes without a stop
     - not timed
     - not timed
     - not timed
     - not run
     - 2 router markers in the crop, not the block's
     - 8,218 of run r8's placed instances
     - 290.52 x 181.44
     - route-split-ends
   * - x7
     - x5's crop, with ``net1412`` alone routed again (probe)
     - detailed routing, stopped in its third pass on DRT-1231
     - not timed
     - not timed
     - not timed
     - not run
     - crop only, not the block's
     - 8,218 of run r8's placed instances
     - 290.52 x 181.44
     - route-split-ends
   * - k1
     - 7762296's scan order and no hold margin, on run r8's placement (trial)
     - global route
     - -9.99
     - -0.064
     - +0.0 (estimates); 717 buffers at the tree, 115 at global route
     - 0
     - not routed
     - not kept (k4 and k5 wrote over its log)
     - 290.52 x 181.44
     - tree-and-hold-recovery
   * - k2
     - k1 without the leaf balance (trial)
     - global route
     - -32.86
     - -0.123
     - +0.17; 807 and 49 buffers
     - 0
     - not routed
     - 83,298 at global route
     - 290.52 x 181.44
     - tree-and-hold-recovery
   * - k3
     - k2 with the clock gates at their sinks' centres and no dummy loads (trial, failed)
     - clock tree stage, mean insertion 468.7 ps, stopped
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - 290.52 x 181.44
     - tree-and-hold-recovery
   * - k4
     - k1 with setup repaired twice at global route (trial)
     - global route
     - -7.57
     - -0.028
     - +0.0; 717 and 115 buffers
     - 0
     - not routed
     - not counted
     - 290.52 x 181.44
     - tree-and-hold-recovery
   * - k5
     - k4 with setup mended by the leaves' clock skew at the tree (trial)
     - global route
     - +3.19
     - 0.000
     - +0.03; 284 and 133 buffers
     - 0
     - not routed
     - 83,854 at global route
     - 290.52 x 181.44
     - tree-and-hold-recovery
   * - k6
     - k1 with one root buffer at each port and copies below gates and roots (trial, failed)
     - clock tree stage, mean insertion 467.2 ps, stopped
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - 290.52 x 181.44
     - tree-and-hold-recovery
   * - k7
     - k6 with clusters of 25 sinks and BUFx16f sink buffers (trial, failed)
     - clock tree stage, mean insertion 478.5 ps, stopped
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - 290.52 x 181.44
     - tree-and-hold-recovery
   * - k8
     - k5 with copies below clock gates and roots in the slew repair (trial; the flow of 7762296)
     - global route
     - +2.35
     - 0.000
     - +0.03; 277 and 69 buffers
     - 0
     - not routed
     - 83,773 at global route
     - 290.52 x 181.44
     - tree-and-hold-recovery
   * - k9
     - k8 without the builder's dummy loads (trial, failed)
     - global route, hold -43.2 ps before its repair, stopped
     - not timed
     - not timed
     - -43.2 before repair; 154 buffers at the tree
     - not read
     - not routed
     - not counted
     - 290.52 x 181.44
     - tree-and-hold-recovery
   * - k10
     - k8 without the leaf balance (trial, during run r9)
     - global route
     - +3.15
     - 0.000
     - +0.01; 130, 11 in shift, 70 and 1 buffers
     - 0
     - not routed
     - 83,380 at global route
     - 290.52 x 181.44
     - tree-and-hold-recovery
   * - k11
     - k8 with the setup skew held to the port window (trial, after run r9's first ECO pass)
     - global route
     - -34.50
     - -0.300
     - +0.02; 719 and 60 buffers
     - 0
     - not routed
     - not counted
     - 290.52 x 181.44
     - tree-and-hold-recovery
   * - k12
     - k11 with the SDC read again after each estimate of the parasitics (trial, c082cb6)
     - global route
     - +3.16
     - 0.000
     - +0.02; 719 and 60 buffers
     - 0
     - not routed
     - 83,720 at global route
     - 290.52 x 181.44
     - tree-and-hold-recovery
   * - k13
     - k12 with launching clock cells moved up the tree for 30 ps of setup (trial, not adopted)
     - global route
     - -9.65
     - -0.019
     - +0.03; 76, 118 and 1 buffers
     - 0
     - not routed
     - not counted
     - 290.52 x 181.44
     - tree-and-hold-recovery
   * - k14
     - tree to global route of b6597ec on run r10's placement (trial, as run r11)
     - global route
     - -12.53
     - -0.024
     - +0.01; 46, 1 in shift, 158 and 1 buffers
     - 0
     - not routed
     - not counted
     - 290.52 x 181.44
     - tree-and-hold-recovery
   * - k15
     - k14 with timing-driven global placement (trial, not adopted)
     - global route
     - -14.52
     - -0.019
     - +0.01; 303 and 34 buffers
     - 0
     - not routed
     - not counted
     - 290.52 x 181.44
     - tree-and-hold-recovery
   * - k16
     - k14 with the tree stage's setup repair at a 20 ps margin (trial, not adopted)
     - global route
     - -16.08
     - -0.037
     - +0.02; 1,183, 1 in shift, 184 and 10 buffers
     - 0
     - not routed
     - not counted
     - 290.52 x 181.44
     - tree-and-hold-recovery
   * - s1 to s20
     - the tree builder and slew repair alone, 20 settings, on run r8's placement (screens)
     - clock tree builder
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - 290.52 x 181.44
     - tree-and-hold-recovery
   * - r9
     - 7762296, a clean clone beside the locked limits, one detached process (release 2.1 attempt)
     - second ECO pass, stopped by the router (DRT-0206 on ``llr_data[67]``); no final database,
       no verdict
     - +3.11 at global route (estimates); -12.6 after the first ECO pass (extraction, SS)
     - -0.035 after the first ECO pass
     - -28.8 after the first ECO pass (FF); 277 after the tree, 126 at global route, 422 in the
       first ECO pass
     - 0
     - no router marker after detailed routing and after the first ECO pass
     - 77,571 synthesized, 83,810 at global route
     - 290.52 x 181.44
     - run-r9
   * - r10
     - c082cb6, a clean clone beside the locked limits, one detached process (release 2.1 attempt)
     - global route, stopped by hand: the slew repair's copy of the root buffer on the port's net
       put the balance mean at 439.2 ps at SS on placement estimates
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not counted
     - 290.52 x 181.44
     - run-r11
   * - r11
     - b6597ec, a clean clone beside the locked limits, one detached process (release 2.1 attempt)
     - first ECO pass, failed on its marker check (1,536 markers after a retry on DRT-1231); no
       final database, no verdict
     - -12.53 at global route (estimates); -20.9 before the first ECO pass (extraction, SS)
     - -0.024 at global route; -0.057 before the first ECO pass
     - -29.3 before the first ECO pass (FF); 46, 1 in shift, 158, 1 and 691 buffers
     - 0
     - none after detailed routing; 1,536 after the first ECO pass's retry
     - 77,571 synthesized
     - 290.52 x 181.44
     - run-r11
   * - x9
     - run r11's first ECO pass again at d7880de on a copy of its routed database (probe)
     - first ECO pass, completed
     - -2.1 after the pass (its own extraction, SS)
     - -0.004
     - -20.9 (FF); 904 hold buffers
     - 0
     - none after the pass (no DRT-1231 stop)
     - as run r11
     - 290.52 x 181.44
     - run-r11
   * - x10
     - run r11's first ECO pass again at 14e673c on a copy of its routed database (probe)
     - first ECO pass, completed
     - -2.4 after the pass (its own extraction, SS)
     - -0.004
     - -12.0 (FF); 692 hold buffers
     - 0
     - none after the pass (no DRT-1231 stop)
     - as run r11
     - 290.52 x 181.44
     - run-r11
   * - r12
     - 2dc9f1f, a clean clone beside the locked limits, one detached process (release 2.1
       attempt), on a new machine; from the second ECO pass on at f431573
     - sign-off, SIGNOFF FAIL: hold -23.7 ps at FF on one scan input that the second pass's
       repair_design made, setup -2.0 ps at SS on ``rst_n``, and the eight ``scan_out`` ports
       without a port buffer
     - -12.53 at global route (estimates); -2.0 (sign-off, SS)
     - -0.024 at global route; -0.003 (sign-off)
     - -23.7 (sign-off, FF); 46, 1 in shift, 158, 1, 692 and 55 buffers (953)
     - 0
     - none after detailed routing and after each ECO pass; sign-off's drc and routing pass
     - 85,034 in the Vt count
     - 290.52 x 181.44
     - run-r12
   * - r13
     - b25f4f6 to detailed routing, a clean clone beside the locked limits; the ECO passes at
       d61f50e and dfdded7, whose inputs the stamps match
     - sign-off, SIGNOFF PASS under ``make signoff``
     - -9.29 at global route (estimates); +1.08 (sign-off, SS)
     - 0 (sign-off)
     - +4.5 (sign-off, FF); 46, 1 in shift, 116, 9, 484 and 12 buffers (668)
     - 0
     - none after detailed routing and after each ECO pass; sign-off's drc and routing pass
     - 84,864 in the Vt count
     - 290.52 x 181.44
     - run-r13
   * - x11
     - run r12's second ECO pass to its hold repair, on a copy of its first pass's database, with
       edited nets timed on estimates (probe, two tries)
     - stopped in the repair: RSZ-0074 with a global route estimate, GRT-0703 with a placement
       estimate
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - as run r12
     - 290.52 x 181.44
     - run-r12
   * - x8
     - run r9's second ECO pass run again on a copy of its first pass's database (probe)
     - second ECO pass, stopped by the router (DRT-0206 on ``llr_data[67]``), as in run r9
     - not read
     - not read
     - 41 and 1 hold buffers, as in run r9
     - 0
     - the router's stop; database kept at the stop
     - as run r9
     - 290.52 x 181.44
     - run-r9
