========================================================================
Trials k1 to k11 and screens s1 to s20: clock tree and hold recovery
========================================================================

Release 2.0 (run r8) needed 4,195 hold buffers after the tree, 100 at global route and 37 in the
ECO passes, and left setup at -5.7 ps at global route for the ECO stage to mend. These trials start
from run r8's placed database (``detail_place.odb`` and its stamps, copied, so the stages up to
detailed placement are run r8's) and are judged at global route on the stages' own estimates. Each
ran in a build folder of its own at four threads. The screens run the tree builder and the slew
repair alone, at two threads, on the same placement, and read the registers' clock arrivals on
placement estimates. Figures are in ps at SS unless FF is named.

Hold split in release 2.0
=========================

``flow/hold_split.tcl`` lists, before a hold repair, the endpoints short of hold at FF by pin, by
unit and by the clock skew of their worst path (capture arrival less launch arrival, uncertainty
included). Run on run r8's tree with the release 2.0 repair up to its hold step (setup repaired,
the 10 ps margin):

.. code-block:: text

   HOLD split release 2.0 flow at FF: 4620 endpoints under 10.0 ps (D 1050, SI 3262, macro 308), 0 with launch and capture on one clock net
   HOLD split release 2.0 flow at FF: 1836 endpoints under 0.0 ps (D 356, SI 1380, macro 100), 0 with launch and capture on one clock net
   HOLD split release 2.0 flow, shift at FF: 99 endpoints under 10.0 ps (D 76, SI 16, macro 7), 0 with launch and capture on one clock net

The 4,620 endpoints are those of run r8's log (``Found 4620 endpoints with hold violations``).
By unit, the scan inputs lead: the demappers 900, the lanes 433, the pending profiles 401, the
subcarriers 350, the statistics 345, the derotators 210, the LLR buffers 189. The functional D
pins follow: the lanes 271, the subcarriers 267, the statistics 131, the demappers 104, the AXI
front end 89. The macros' inputs are 308, 250 of them at the profile macro. By skew:

- SI: 1,068 endpoints with the capture clock 40 to 60 ps after the launch, 1,926 at 60 to 80 ps,
  151 at 80 to 100 ps. Not one has launch and capture on the same clock net: every scan step that
  needs a buffer crosses from an early leaf to a late one.
- D: 234 at 40 to 60 ps, 627 at 60 to 80 ps, and 133 at 240 to 300 ps, which start at input
  ports (no clock before the port, so the whole insertion of the capture counts as skew).
- Macro inputs: 277 at 40 to 60 ps, the macros' clocks arriving after their launching registers'.
- Two thirds of the endpoints are short by less than 10 ps, that is, only under the margin:
  1,836 are short of zero.

So the scan inputs are a chain-order class (neighbours on a chain under different leaves), and the
D and macro pins a skew class (early groups talking to late ones, behind balance delay buffers and
gated subtrees, and input ports against a long insertion).

Trials
======

Every trial from k4 on carries k1's changes.

k1, scan order and no margin
   The chains are ordered again after the tree (``flow/scan_order.tcl``): each keeps its flops and
   ends, the flops are grouped by the clock net at their clock pins, groups follow in the order of
   their mean stitched position. Steps between clock nets fell from 987 to 1,212 a chain to 208 to
   246 (chain 7: 67 to 13). The 10 ps hold margin is gone at the tree and global route stages.
   Before the hold repair at the tree: 649 endpoints short (D 336, SI 218, macro 95), against 1,835
   in the stitched order; 717 hold buffers, none in shift, 115 at global route. Setup at global
   route -9.99 ps, TNS -64.4 ps, on ``rst_n`` and ``eq_sym_valid`` paths into the phasor table
   and the derotators.
k2, k1 without the leaf balance
   The groups of ``clk`` spread from 324.0 to 475.8 ps after the builder alone, mean insertion
   383.5 ps at the repair. Hold buffers 807 and 49; setup at global route -32.9 ps. The balance
   delays stay: without them the early groups fail setup into the late ones.
k3, k2 with the clock gates moved to their sinks' centres and no dummy loads (failed)
   Groups from 384.6 to 530.9 ps, mean 468.7 ps after the tree stage: stopped there.
k4, k1 with setup repaired twice at global route
   A margin of 5 ps, then 2 ps after the hold buffers and new routes: -22.9 ps after the first
   round, -7.6 ps after the second. The repair of the logic alone does not reach these paths.
k5, k4 with setup mended by clock skew at the tree
   After the logic repair, each leaf whose registers still miss setup gets up to three ``BUFx4``
   delays in front of its driver, within its own launching paths' slack less 10 ps
   (``flow/setup_skew.tcl``): 8 leaves, 12 buffers, among them the second subcarrier's loop leaf
   at -44.6 ps in and +144.8 ps out. Hold buffers 284 at the tree, 133 at global route; setup at
   global route +3.19 ps after the first round, hold +0.03 ps, 83,854 cells, no overflow.
   ``make check-clocks`` at global route: ``clk`` 357.6 to 544.4 ps, mean 407.9, skew 186.8 at SS;
   mean 248.4, skew 124.9 at FF (run r8's global route: 354.7 to 501.8, mean 405.6, skew 147.1 at
   SS; mean 246.5, skew 90.2 at FF). The latest registers are under the statistics' window gates.
k6, k1 with one ``BUFx16f`` root buffer at each port and copies below gates and roots (failed)
   The root buffer drives the wire to the builder's roots alone. Mean insertion 461.8 ps after the
   first balance round: the root nets were slow, the slew repair upsized the root buffer to
   ``BUFx24``, loading the port's driver, and added stages at the root. Stopped at the tree stage.
k7, k6 with clusters of 25 sinks within 40 um and ``BUFx16f`` sink buffers (failed)
   Mean insertion 478.5 ps. Stopped at the tree stage.
k8, k5 with copies below clock gates and root buffers (chosen)
   A slow net below a clock gate or a root buffer gets a copy of its driver on the same input, as
   elsewhere in the tree, instead of a buffer in front of its far half. Hold: 1,793 endpoints in
   the stitched order, 652 after it (D 339, SI 218, macro 95), 277 buffers at the tree, none in
   shift, 69 at global route. Setup at global route -5.0 ps after the first round, +2.35 ps after
   the second, hold +0.03 ps, 83,773 cells, no overflow. ``make check-clocks`` at global route:
   ``clk`` 358.4 to 535.7 ps, mean 406.0, skew 177.3 at SS; mean 246.7, skew 120.4 at FF.
k9, k8 without the builder's dummy loads (failed)
   904 endpoints short before the hold repair at the tree (307 at the macros), 154 buffers; at
   global route hold stood at -43.2 ps before its repair. Stopped there.

k10, k8 without the leaf balance
   Tried while run r9 ran, on the same placement. The setup skew then delays 15 leaves by 30
   buffers; hold buffers 130 at the tree, 11 in shift, 70 and 1 at global route (212 in all);
   setup at global route -12.6 ps after the first round, +3.15 ps after the second, hold +0.01 ps;
   83,380 cells. ``make check-clocks`` at global route: ``clk`` 333.5 to 523.9 ps, mean 398.1, skew
   190.4 at SS; mean 242.2, skew 117.3 at FF. Against k8 it saves about 400 cells, 134 hold buffers
   and 8 ps of mean insertion, and widens the skew by 13 ps; the ECO stage's port-register trim
   would meet more early registers. It was found after run r9 had started and is not in it.

k11, k8 with the setup skew held to the port window
   Run r9's first ECO pass found the second subcarrier's loop registers 69 ps after the mean at
   SS on the extracted wires, beyond the specification's 50 ps for port registers and beyond
   any move of the trim: k8's setup skew had given that leaf three delays for its port paths. In
   k11 a leaf with port registers takes delays only while its latest port register stays within
   20 ps of the mean at SS on placement estimates. 7 leaves take one delay each (port room 22.6
   to 27.9 ps). Hold buffers 719 at the tree and 60 at global route. Setup at global route
   -34.7 ps after the first round and -34.5 ps after the second, on the input paths from
   ``rst_n`` and ``eq_sym_valid`` into the phasor table's ``rising`` registers: with the port
   registers held near the mean, these paths need about 35 ps more than the logic repair finds,
   of which the 5% OCV on the unshared insertion of the capture register and the reference
   register takes about 40 ps. Port registers at global route (``report_port_skew`` on global
   route estimates): worst +52.8 ps at SS with 58 beyond 40 ps, +36.5 ps at FF, against run r8's
   +46.3 ps with 79 beyond 40 ps (which its ECO stage trimmed to 39.0 ps) and run r9's +72.0 ps.

k12, k11 with the SDC read again on each new estimate of the parasitics
   The SDC counts the port budgets from the register nearest the clock's mean arrival when it is
   read (``at_mean_arrival``). The global route stage read it on its database before any
   parasitics were loaded, and took a register of the second subcarrier's lane 1 demapper whose
   clock, on global route estimates, arrives about 51 ps after the mean of 406.0 ps at SS (479.6
   ps on the late side): k11's input paths from ``rst_n`` and ``eq_sym_valid`` were timed
   against it. Read
   again on k11's global route database with its own estimates loaded, the SDC takes another
   register, and the worst input path into the ``rising`` registers meets with +8.9 ps; the
   worst path left, -28.8 ps, runs from the second subcarrier's loop gains (``active_kp``,
   launched below the shift registers' clock gate, 97 ps after the mean) into ``rising[2]``,
   which had 15.2 ps on the tree stage's placement estimates. In k12 the tree and global route
   stages read the SDC after each estimate (``estimate_and_read`` in ``flow/load.tcl``, commit
   c082cb6); the tree stage is k11's to the hold buffer. Global route's repair ends its first
   round at -1.35 ps and its second at +3.16 ps of setup, with hold at +0.02 ps, no overflow,
   719 hold buffers at the tree and 60 at global route, and 83,720 cells. Port registers on
   global route estimates as in k11 (worst +52.8 ps at SS, 58 beyond 40 ps; +36.5 ps at FF),
   for the ECO stage's trim.

k13, k12 with the launching registers brought earlier at the tree stage
   After the setup skew, a clock cell (leaf buffer, clock gate or a buffer above one, at most 600
   registers below it) moved above the buffer that drives it, the move of the ECO stage's port
   trim, where a register below it started a path with less than 30 ps of setup on placement
   estimates and every register below kept 30 ps on the paths it captured, deepest cells first,
   up to three rounds: 36 moves of 19 to 37 ps, among them the leaves below both subcarriers'
   shift registers' clock gates (the second subcarrier's ``active_kp`` leaf 24.5 ps earlier),
   the two loop-weight gates and leaves below lane clock gates. The hold repair at the tree then
   found 671 endpoints short (357 on D, 219 on SI, 95 at macros) and mended them with 76
   buffers; global route added 118 and 1. Setup at global route: -16.19 ps after the first round
   and -9.65 ps after the second, on ``rising[1]`` and ``rising[2]`` of the second subcarrier's
   loop, worse than k12's +3.16 ps. Why the earlier launch left these paths worse at global route
   was not traced. Not adopted; the procedure is not in the flow.

k14, the tree and global route stages of commit b6597ec on run r10's placement
   Run r10 (commit c082cb6, with the notch pins on their tracks) placed the design anew, and its
   tree ended the balance at a mean of 439.2 ps at SS on placement estimates, against 389.7 ps in
   run r9. The clock slew repair had copied ``clk``'s first root buffer, whose input the ``clk``
   port drives, and placed the copy at the centre of the sinks that it took, about 100 um from
   the port on the port's own net: half the tree started 84 ps after the port. Commit b6597ec
   keeps such a copy beside the buffer. k14 runs the tree, tree repair and global route stages of
   that commit on run r10's placed database, as run r11 does: balance mean 389.2 ps, mean
   insertion 392.5 ps at SS and 239.0 ps at FF after the tree repair stage, six leaves delayed for
   setup, 46 hold buffers at the tree (1,136 endpoints short at FF, among them the input paths
   from the equalizer ports, 81 ps at worst) and 1 in shift, 158 and 1 at global route. Setup at
   global route: -15.58 ps after the first round and -12.53 ps after the second, on the input path
   from ``rst_n`` into the second subcarrier's ``rising[1]`` (405 ps from the port to the
   register, 61 ps of it one repeater on the wire from the ports' corner), with the SDC read on
   the stage's own estimates.

k15, k14 with timing-driven global placement
   Global placement with ``-timing_driven`` (13 minutes against about one), then the stages of
   commit b6597ec to global route, from run r11's power grid database. The tree came out deeper:
   balance mean 442.2 ps, mean insertion 452.0 ps at SS and 279.8 ps at FF after the tree repair
   stage (k14: 392.5 and 239.0 ps), with 303 hold buffers at the tree and 34 at global route.
   Setup at global route: -15.47 ps and then -14.52 ps, now on the second subcarrier's demapper
   (``weighted[14]`` from the loop weights, ``active_w``); the input path from ``rst_n`` into
   the loop is no longer among the worst. Not adopted.

k16, k14 with the tree stage's logic repair at a 20 ps setup margin
   On the paths that fail at global route the tree stage's placement estimates were 32 to 40 ps
   optimistic (k11 and k12), so both of its setup repairs ran with ``-setup_margin 20``, from
   k14's tree. The setup skew then delayed 3 leaves (k14: 6), and the hold repair at the tree
   needed 1,183 buffers and 1 in shift (k14: 46 and 1); global route added 184 and 10. Setup at
   global route: -20.20 ps and then -16.08 ps (TNS -36.7 ps), on the first subcarrier's lane 0
   derotator (``phasor[15]``), worse than k14. Not adopted.

Screens of the tree builder
===========================

Each screen runs ``clock_tree_synthesis`` with the settings below, then the slew repair, and
reads ``clk``'s register arrivals (midway between early and late) on placement estimates, without
the root buffers, the balance and the macro taps of the stage.

.. list-table::
   :header-rows: 1

   * - screen
     - builder settings (beyond the stage's)
     - after the builder: mean, min to max
     - after the slew repair: mean, min to max
   * - s1 (A)
     - the stage's own
     - 388.3, 335.2 to 437.0
     - 406.6, 334.2 to 508.1
   * - s2 (B)
     - a buffer every 25 um
     - 410.7, 344.0 to 463.2
     - 417.8, 349.7 to 466.2
   * - s3 (C)
     - clusters of 12 sinks within 25 um
     - 392.4, 344.7 to 436.1
     - 395.1, 344.7 to 473.0
   * - s4 (D)
     - ``-balance_levels``
     - as s1
     - as s1
   * - s5 (E)
     - clusters of 40 within 60 um, ``BUFx16f`` sink buffers
     - 384.5, 325.4 to 434.1
     - 405.3, 344.4 to 497.4
   * - s6 (F)
     - clusters of 25 within 40 um, ``BUFx16f`` sink buffers
     - 384.8, 309.5 to 432.3
     - 403.7, 312.0 to 497.2
   * - s7 (G)
     - ``-delay_buffer_derate 0``
     - as s1
     - as s1
   * - s8 (H)
     - ``-no_insertion_delay``
     - 388.4, 227.9 to 465.5
     - 399.5, 234.2 to 460.4
   * - s9 (I)
     - ``set_cts_config -delay_buffer_derate 0``
     - as s1
     - as s1
   * - s10 (J)
     - clock gates clustered by 8 within 30 um
     - 389.8, 344.5 to 461.8
     - 401.9, 349.6 to 494.6
   * - s11 (K)
     - one ``BUFx24`` at each port, copies everywhere in the slew repair
     - 347.2, 295.2 to 397.1
     - 423.1, 363.6 to 505.5
   * - s12 (L)
     - copies everywhere in the slew repair
     - as s1
     - 396.3, 339.1 to 476.2
   * - s13 (M)
     - s11 with s6's clusters
     - 346.6, 275.8 to 398.2
     - 419.5, 348.8 to 505.6
   * - s14, s15 (N, O)
     - ``set_max_transition`` 45 ps on the design or 40 ps on the clocks
     - 58 nets over 45 ps left, as s1; means not read
     - stopped during the repair
   * - s16, s17 (P, Q)
     - ``configure_cts_characterization -max_slew`` 45 or 35 ps
     - as s1
     - as s1
   * - s18 (R)
     - no dummy loads, copies everywhere in the slew repair
     - 391.2, 331.5 to 449.8
     - 394.4, 332.4 to 458.6
   * - s19 (T)
     - ``-sink_clustering_levels 1``, copies everywhere
     - as s1
     - as s12
   * - s20 (U)
     - a buffer every 80 um and at branch points 80 um apart, copies everywhere
     - 425.2, 369.0 to 472.5
     - 428.1, 366.9 to 475.1

What the screens show: the builder's mean insertion stays at 385 to 390 ps on these estimates
whatever its settings, because nearly every register sits below one of the 114 clock gates, and the
builder balances the shallow branches up to the gated subtrees of up to 446 sinks (three levels
below the gate, under three or four above it and the gate's leaf). The delay buffers that it puts
on the shallow branches (up to seven in front of the ungated registers) are its balance, and no
setting removes them. A strong root buffer by the port (s11, s13) takes 40 ps off the builder's
tree, but the port's driver then sees the large input and the slew repair gives the time back. The
slew repair's buffers in front of far halves (s1) add up to 70 ps to the latest groups, which
copies (s12, s18) avoid.

Outcome
=======

Trial k8's changes went into the flow: scan order after the tree, no hold margin of the stage's
own, setup mended by the leaves' clock skew at the tree, setup repaired twice at global route with
a margin, and copies below gates and roots in the slew repair. At global route they give 346 hold
buffers against run r8's 4,295, 83,773 cells against 87,223, and setup +2.35 ps against -5.7 ps.
The insertion and skew targets (300 ps and 100 ps at SS, extracted) are not met by any setting of
the builder that was tried: the trials and screens leave the mean at about 406 ps on global route
estimates, 405.6 ps for run r8, whose extracted figure was 368.3 ps. Reaching them needs a tree
that the project builds itself below the clock gates (clusters and levels of its own, the gates
placed with their subtrees) or fewer levels above them, which was not tried.
