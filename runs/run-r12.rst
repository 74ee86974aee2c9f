=================================================================
Run r12: release 2.1 attempt, stopped in the second ECO pass
=================================================================

Run r12 was to be release 2.1: a fresh clone of commit 2dc9f1f beside the locked limits, an empty
build folder and an empty ``HOME``, in one detached process that builds ``final.gds`` and then
runs ``make signoff`` and ``make release``, at eight routing threads and four for every other
stage, on a new machine of the same kind (15 cores, 48 GB).

Synthesis to the first ECO pass
===============================

Started at 04:41 UTC. Every stage up to the end of the first ECO pass gave run r11's figures, with
probe x10's first pass (``runs/run-r11.rst``), since their inputs are the same:

- synthesis 77,571 cells (72,298 without buffers), the stated outline, 46.0% of the L at the start;
- the tree stage: balance mean 389.2 ps, mean insertion 392.5 ps at SS and 239.0 ps at FF on
  placement estimates, six leaves delayed for setup, 1,136 endpoints short of hold at FF (577 on
  D, 317 on SI, 242 at macros; 2,629 before the chains were ordered again), 46 hold buffers and 1
  in shift;
- global route: no overflow, 158 and 1 hold buffers, setup -15.58 ps and then -12.53 ps on its
  own estimates, on the input path from ``rst_n`` into the second subcarrier's ``rising[1]``
  (``signoff/pending``);
- detailed routing from 05:37 to 07:16 UTC (99 minutes, against 65 in run r11 on the earlier
  machine), no marker, 925,606 vias;
- the first ECO pass from 07:16 to 08:58 UTC:

.. code-block:: text

   ECO before setup -20.9 ps, hold -29.3 ps, TNS -57.1 ps; shift hold -11.6 ps
   ECO axi_clk trunk of 9 buffers, 26.7 ps each at SS: offset +13.5 ps at SS, -1.2 ps at FF
   ECO port skew: clkbuf_3_2_0_g_lane\[3\].u_stats.u_clock_gate_window.gated_clk moved above clock_copy_96, 84.5 ps earlier for 8 clock pins (worst g_lane[3].u_stats.entry_valid[19]$_SDFFE_PP0P_/CLK, +108.8 ps)
   ECO port skew: clkbuf_3_6_0_g_lane\[3\].u_stats.u_clock_gate_window.gated_clk moved above clock_copy_78, 36.1 ps earlier for 11 clock pins (worst g_lane[3].u_stats.entry_valid[21]$_SDFFE_PP0P_/CLK, +58.2 ps)
   ECO axi_clk trunk changed by -1 buffers
   [INFO RSZ-0032] Inserted 692 hold buffers.
   ECO 1638 nets to route again
   ROUTE eco: 0 markers
   ECO after setup -2.4 ps, hold -12.0 ps, TNS -4.3 ps; shift hold 7.2 ps
   ECO after: 0 pins over their slew limit
   ECO after port skew of clk at SS: worst +41.4 ps at u_llr_buffer.output_payload[118]$_DFF_P_/CLK, mean 371.5 ps, 0 of 491 port registers beyond 50.0 ps
   ECO after port skew of clk at FF: worst +38.9 ps at u_llr_buffer.output_payload[118]$_DFF_P_/CLK, mean 228.3 ps, 0 of 491 port registers beyond 50.0 ps

The split-end scan routed eight nets again in whole, among them ``net1506``, on which run r11's
router stopped, and the router neither stopped nor left a marker.

Second ECO pass: the stop
=========================

.. code-block:: text

   ECO before setup -2.4 ps, hold -12.0 ps, TNS -4.3 ps; shift hold 7.2 ps
   ECO axi_clk trunk of 8 buffers, 26.6 ps each at SS: offset -13.5 ps at SS, -16.8 ps at FF
   ECO port skew: clkbuf_4_4__f_u_llr_buffer.output_clk moved above clock_copy_90, 32.5 ps earlier for 3 clock pins (worst u_llr_buffer.output_payload[118]$_DFF_P_/CLK, +41.4 ps)
   ECO port skew: clkbuf_leaf_33_clk_regs moved above clock_copy_7, 29.9 ps earlier for 3 clock pins (worst u_symbol_path.u_frame_counter.symbol_index[2]$_SDFFE_PN0P_/CLK, +40.8 ps)
   ECO clock slew round 2: 0 drivers grown
   Error: eco2.tcl, 7 invalid command name "NULL"

The first pass took one buffer out of the ``axi_clk`` trunk (+13.5 ps at SS is just over half a
buffer's 26.7 ps), which left the offset at -13.5 ps at SS and -16.8 ps at FF on its extracted
wires, and the second pass, the first pass of any run to add a trunk buffer, looked the new buffer
up by the name that it had given ``insert_buffer``. The command adds a number to that name, so the
lookup found nothing and the script stopped at 09:02 UTC. ``make signoff`` and ``make release``
ran the stage again and stopped on the same line by 09:07 UTC. Commit f431573 takes the buffer from the command's result; on a
copy of the first pass's database it adds two buffers in turn, port, second, first, old trunk.

Both offsets of the first pass (+13.5 and -1.2 ps) and of the second (-13.5 and -16.8 ps) lie
within the specification's 20 ps. The rule reads SS alone and takes the count nearest zero there,
so at an offset near half a buffer it takes a buffer out in one pass and puts it back in the next;
that is a weakness of the rule, not mended here.

Second ECO pass again, at commit f431573
========================================

The clone was brought to commit f431573, whose changes since 2dc9f1f are the trunk buffer's lookup
and documents, and ``make -o build/dmp/eco.odb build/dmp/final.gds`` ran the second pass and what
follows it from the first pass's database (``-o`` keeps that database, whose stage would otherwise
run again because ``flow/eco.tcl`` is among its inputs; the first pass did not reach the changed
lines). So run r12 is not one run at one commit. 09:12 to 10:40 UTC.

.. code-block:: text

   ECO axi_clk trunk changed by 1 buffers
   [INFO RSZ-0032] Inserted 55 hold buffers.
   ECO u_symbol_path.g_subcarrier\[1\].u_subcarrier.active_constants\[139\]$_SDFF_PN0_/SE holds a wire end on a gcell line: net1352 is routed again
   ECO 134 nets to route again
   ROUTE eco2: 0 markers
   ECO after setup -2.2 ps, hold -23.7 ps, TNS -3.7 ps; shift hold 6.6 ps
   ECO after: 0 pins over their slew limit
   ECO after port skew of clk at SS: worst +40.4 ps at u_symbol_path.g_subcarrier[1].u_subcarrier.commit_stage[0]$_SDFF_PN0_/CLK, mean 371.5 ps, 0 of 491 port registers beyond 50.0 ps
   ECO after port skew of clk at FF: worst +32.3 ps at u_symbol_path.g_subcarrier[1].u_subcarrier.commit_stage[0]$_SDFF_PN0_/CLK, mean 228.3 ps, 0 of 491 port registers beyond 50.0 ps

The router left no marker and did not stop: run r9's DRT-0206 on an off-grid notch pin did not
come back with the pins on their tracks (one run, not a proof). Hold buffers over the whole flow:
46 and 1 at the tree, 158 and 1 at global route, 692 and 55 in the ECO passes, 953 in all (run r8:
4,334).

Sign-off
--------

``make signoff`` (its ``signoff run --record``) and ``make release`` ran on the final database:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   FAIL  slack        29 of 36 items passed
           fail setup/func/SS: -0.001991 ns (at least 0), rst_n to u_symbol_path.g_subcarrier[1].u_subcarrier.u_loop.u_phasor_table.rising[1]$_DFF_P_/D; 2 of 23263 endpoints miss, by 0.003374 ns in all
           fail hold/func/FF: -0.023676 ns (at least 0), g_lane[0].u_stats.t2_sum[44]$_DFF_P_/QN to g_lane[0].u_stats.t1_valid$_SDFF_PN0_/SI; 1 of 23263 endpoints miss, by 0.02368 ns in all
   FAIL  record       14 of 16 items passed
   SIGNOFF FAIL dmp (not signed off): 26 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The hold miss is -20.3 ps at SS and -21.8 ps at TT in both modes as well. ``record`` compares
with release 2.0's row of ``runs/signoff.csv`` (hold and wire length); the run's own
``--record`` rewrote that file in the clone, and the rewrite is not committed. The ``make
signoff`` recipe's own checks were stopped by hand: its ``make -k final-checks`` does not pass
``-o`` on, so it began the first ECO pass again (and overwrote ``logs/eco.log``, whose lines
above were read before), and the checks were run again with ``make -o build/dmp/eco.odb -k
final-checks``.

Figures of the final database: 126.0 mW on the workload, 12.1 mW of it in the clock network and
84.2 mW in the macros (release 2.0: 125.5, 11.8, 84.2); cell area 12,248 um2 (12,449.6); 85,034
cells in the Vt count, 17.3% SLVT (87,177 and 16.8%); 49.4% of the L; wire 621,560 um; every
port register within 40.4 ps of the mean at SS; ``make check-clocks``: ``clk`` 371.5 ps mean
insertion and 144.0 ps skew at SS, 228.3 ps and 107.6 ps at FF, ``axi_clk`` +10.5 ps from
``clk``'s mean at SS and -2.7 ps at FF. The project's own checks (reset, floorplan with pin
tracks and strap keep-out, Vt share, scan flush, clocks, crossbar), each with its bad case,
were run as named above.

Causes
------

- **Scan outputs without a port buffer.** The chain order after the tree (commit 7762296) moved
  each ``scan_out`` port to its new last flop's output net, which left the placement stage's port
  buffer without a load, and the restitch removed it. No run had reached sign-off since that
  commit. Commit 9c76ba9 moves the buffer's input instead; on run r12's tree database it keeps
  ``output372`` to ``output379``, each fed by its chain's new last flop, with the same steps
  between clock nets.
- **Hold on ``t1_valid``'s scan input.** The second pass's ``repair_design`` cut a 91 um branch
  off ``t2_sum[44]``'s output with a buffer (``load_slew5260``). The scan input on the short part
  then lost the branch's 21.5 fF and 117 ps slew, and its hold went from +8.8 ps to -23.7 ps at
  FF. The repairs time the routed database on the extraction read at the start of the pass, and
  an edited net keeps its extracted parasitics from before the edit, so the hold repair that
  followed still read +8.8 ps. Two ways to time edited nets on estimates were tried on a copy of
  the first pass's database (probe x11) and both stopped the repair: an estimate from global
  routing read before the extraction again stopped ``repair_design`` on RSZ-0074 (no route
  tree for a net), and a placement estimate stopped ``repair_timing`` on GRT-0703 (the
  incremental global route found no segment at a pin). Neither is in the flow; the miss is open.
- **Setup on ``rst_n`` into the second subcarrier's loop** (-2.0 ps at SS): the path that global
  route already left at -12.53 ps (``signoff/pending``), which the ECO passes brought to -2.2 ps on
  their own extraction and no further.
