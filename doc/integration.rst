=======================
Integration notes
=======================

``dmp`` is one flat ASAP7 block with nine SRAM macros on an L-shaped outline, closed at 1.0 GHz.
The chip carries eight instances, each serving two subcarriers. These notes list what the chip
must provide to each instance and what it gets in return.

Every figure below comes from run r5, the closing run, whose database is not signed off: the
port skew of ``clk`` at SS and the slew behind one tie cell stay open on the sign-off pending
list. The figures stand in the tables marked with the
run, so that the closing run can replace them there. The SRAMs have typical-only timing and power
views, so every figure that rests on a path through a macro, on macro power or on the drop that
it causes is an estimate.

Views
=====

``make handoff`` writes the views into ``build/dmp/handoff/`` from the final database, its GDS and
a fresh extraction of it, and reads each one back with the tool that the chip will use. A view
that fails to load, a constraint that matches nothing or a port without its pin or arc fails
the target. ``make signoff`` runs it last. The target builds no stage, so it can be pointed at a
database made elsewhere (``make handoff BUILD=...``). No view is committed.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - file
     - content
     - read back by
   * - ``dmp.gds``
     - the final database's stream (the SRAMs have no layout and stay empty cells)
     - compared with the stream
   * - ``dmp.lef``
     - abstract: every signal pin's layer and shape, ``VDD`` and ``VSS`` on M7, obstructions
       on M1 to M7
     - OpenROAD, with the netlist
   * - ``dmp.v``
     - final netlist, taps and fill included
     - OpenROAD (``read_verilog``, ``link_design``)
   * - ``dmp_logic.v``
     - final netlist without taps, fill and decaps, for timing and simulation
     - OpenROAD and OpenSTA
   * - ``dmp_func_SS.lib``, ``dmp_func_TT.lib``, ``dmp_func_FF.lib``
     - timing models in mode ``func``
     - OpenSTA, against the netlist
   * - ``dmp_SS.spef``, ``dmp_TT.spef``, ``dmp_FF.spef``
     - parasitics of the final database
     - OpenSTA, every loaded net annotated
   * - ``dmp_func.sdc``, ``dmp_shift.sdc``
     - constraints of each mode as the timer read them
     - OpenSTA, with no warning

Notes on the views:

- ASAP7 has one set of extraction rules, so the three SPEF files hold one extraction under three
  names. Parasitics do not change with the corner.
- The corners are the kit's: SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF at 0.77 V and
  0 C.
- Each timing model is written in an OpenROAD session of its own, with that corner's cells, the
  macros' single view and that corner's SPEF. With several corners in one session the fast model
  would take the slow clock-to-output and hide hold at the chip level.
- The models are made from the ``func`` SDC without its driving cells, because the tool adds the
  driving cell of the clock port to every arc. They keep the SDC's 5% derates and the macros'
  10%. The ``shift`` mode has no model and is timed on the netlist.
- Each clock pin of a model carries the insertion of its tree (min and max clock tree path),
  which a chip tree can balance against.
- The SDC files are written by ``write_sdc`` from a session that read the mode's SDC with all
  three corners loaded. The project's SDC counts port budgets from the registers' mean clock
  arrival through a procedure that the sign-off tool supplies. The written files do not need it: each budget names the
  clock pin of the register nearest the mean at every corner (``-reference_pin``). Those pins are
  inside the block, so the SDC files serve the netlist with its SPEF and not the models. Times
  are in ps and loads in fF, as in the kit's Liberty.
- Read back on ``dmp_logic.v`` with the SPEF, ``dmp_func.sdc`` gives the slacks that sign-off
  reported for run r5 in ``func`` (setup 4.1 ps at SS, hold 14.1 ps at SS and 3.3 ps at FF).
  ``dmp_shift.sdc`` gives setup 4396.2 ps and hold 30.7 ps at SS, as the project's own shift SDC
  does in a plain OpenROAD session. Sign-off reported 4407.5 ps and 14.1 ps for ``shift`` at SS
  with its own session settings, a difference that has not been traced.

On run r3's database ``make handoff`` took 11 to 12 minutes on four threads (two runs). It ran
last in run r5's ``make signoff``, and every view read back.

Pins
====

The equalizer interface is on the west edge, lane 0 at the north. The LLR stream is on the two
inner edges of the notch: ``llr_data[63:0]`` on its west edge, ``llr_data[127:64]`` on its south
edge, and ``llr_valid``, ``llr_last`` and ``llr_ready`` at the inner corner. AXI, clocks, resets
and scan are on the south edge. Pins on the die edge sit inside it, and those on the notch edges
sit half a pin length inside the L, so each pin touches its edge.

.. include:: pin_table.rst

Clocks
======

- ``clk`` (1.0 GHz) and ``axi_clk`` (500 MHz) must come from one source, ``axi_clk`` being the
  core clock divided by two with its rising edges aligned to those of ``clk`` at the block's
  pins. The block times every path between the two at the closest edge pair (1 ns) and has no
  synchronizers between them. Skew between the two pins adds to those paths, which the block's
  constraints take as aligned.
- The block's own trees start at its ``clk`` and ``axi_clk`` pins. The ``axi_clk`` tree has a
  trunk matched to the mean insertion of the ``clk`` tree on extracted wires by the ECO stage.
  The specification allows 20 ps either way at SS and FF.
- Port budgets (the interface specification, port timing) count from the mean clock arrival at
  the block's registers, so a budget at the chip level adds that arrival to the figures there.
- In scan shift both clocks run at 10 ns.

.. list-table:: Clock insertion in ps (run r5)
   :header-rows: 1

   * - corner
     - ``clk`` mean arrival
     - ``axi_clk`` mean arrival
     - ``axi_clk`` offset
     - ``clk`` tree in the model
     - ``axi_clk`` tree in the model
   * - SS
     - 369.0
     - 362.6
     - -6.4
     - 289.8 to 443.3
     - 341.5 to 366.1
   * - TT
     - 276.9
     - 269.7
     - -7.2
     - 223.1 to 336.5
     - 255.1 to 272.3
   * - FF
     - 225.7
     - 215.3
     - -10.4
     - 185.2 to 277.6
     - 204.5 to 217.6

The mean arrivals are sign-off's, over the registers and from the driving cell that the SDC puts
at the clock port, so they include that buffer's delay into the pin. The model's figures count
from the pin, include the macros' clock pins and are for a rising edge.

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - budget outside the block
   * - ``rst_n``
     - ``clk``
     - 8 cycles
     - 500 ps input delay
   * - ``axi_rst_n``
     - ``axi_clk``
     - 4 cycles
     - 1.0 ns input delay

Both resets are synchronous and active low, and each acts two edges of its own clock behind its
pin. Either can be applied alone. The interface specification states what each one does to
traffic and to an AXI transfer in flight.

Power
=====

The block's grid runs M1 and M2 rails, M5 and M6 straps and M7 straps. The supply pins ``VDD``
and ``VSS`` are its M7 straps (the supply table under the pins). M8 and M9 belong to the chip.

- The chip must run M8 straps east to west over the block, at a pitch of 20 um or less for each
  net, and connect them to every M7 pin strap of the same net that they cross. The IR analysis
  fed the block only there: ``VDD`` straps at y = 5 + 20k um and ``VSS`` straps at
  y = 15 + 20k um (k = 0 to 8, in the block's coordinates), which cross the M7 pins at 210
  ``VDD`` and 195 ``VSS`` points outside the notch (``make power-sources``, from
  ``scripts/power_sources.tcl``). Straps at other offsets keep that pitch but have not been
  analysed.
- The block's drop limit is 3% per rail, its share of the chip's budget. The analysis took the
  feed points as ideal sources, so the drop of the chip's own grid and bumps at those points adds
  to the block's figure and is not measured here.
- The worst drop lies at the statistics macros, which draw the most current in the narrowest
  area, so the M8 straps must not be thinned over the statistics column.

.. list-table:: Power and drop (run r5)
   :header-rows: 1

   * - figure
     - value
     - source
   * - power on the workload, TT
     - 125.6 mW
     - sign-off power
   * - of it in the nine macros
     - 84.2 mW (estimate)
     - sign-off power
   * - of it in the clock network
     - 11.8 mW
     - sign-off power
   * - leakage
     - 1.36 mW
     - sign-off power
   * - drop on ``VDD``
     - 1.57% (11.0 mV), at ``g_lane[0].u_stats`` (102.35, 157.87)
     - sign-off ir, at 125.6 mW
   * - drop on ``VSS``
     - 1.58% (11.1 mV), at ``g_lane[3].u_stats`` (102.35, 23.38)
     - sign-off ir, at 125.6 mW
   * - SLVT cells
     - 14,634 of 87,134 (16.8%)
     - ``make check-final-vt`` on the final database

Eight instances on the same workload draw about 1.0 W. The SLVT limit of
32% of cells is a leakage budget shared across the eight instances. Every instance is the same
layout, so the chip's share is the block's 16.8%.

Test
====

.. list-table:: Scan chains (run r5)
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 6 (``scan_in[6:0]`` to ``scan_out[6:0]``)
     - ``clk``
     - 1,576 or 1,577
   * - 7 (``scan_in[7]`` to ``scan_out[7]``)
     - ``axi_clk``
     - 109

- Chains never mix clocks. They invert, because the scan flops have only an inverted output.
- Mode ``shift`` holds ``scan_en`` at 1 and runs both clocks at 10 ns, with half the period as the
  budget of every port. ``scan_en`` is also the test enable of every clock gate.
- ``scan_en`` must be held at 0 in functional operation.

Notch
=====

The notch, from (145.26, 72.36) to the northeast corner of the 290.52 x 181.44 um die, is
outside the block. The decoder's input stage fills it.

- The block's stream has no shape in the notch beyond a strip of 0.1 um along its inner edges,
  into which some of its wires and the ends of its M7 straps reach.
- The abstract's obstructions cover the L and that strip on M1 to M7, and leave the rest of the
  notch free on every layer. The strip opens in front of each LLR pin, one track to each side on
  the pin's layer, so that the chip can reach the pins from the notch.
- The chip may place cells of its own and route on any layer in the notch, keeping its spacing to
  the strip. Its M8 and M9 straps may cross the whole box.
- The abstract's size is the whole box, because LEF describes a block as a rectangle and the
  kit's technology LEF has no overlap layer with which to draw the L. A placer that takes a block
  as its box keeps cells out of the notch, so the decoder's input stage must be placed in it
  against the box. No chip-level placement or route into the notch has been tried.

Open items
==========

Run r5's database is not signed off. At SS, 32 of the 490 port registers of ``clk`` lie more than
50 ps from the mean arrival (worst 52.6 ps, late), so a chip budget at those ports has 2.6 ps less
than the interface specification states. The constant outputs' buffers see up to 1.58 ns of
slew behind one tie cell; their values are static, and the fix is committed and not yet routed.
Every figure that rests on a path through an SRAM, on macro power or on the drop that it causes
is an estimate, since the macros have typical-only views.
