=======================
Integration notes
=======================

``dmp`` is one flat ASAP7 block with nine SRAM macros on an L-shaped outline, closed at 1.0 GHz.
The chip carries eight instances, each serving two subcarriers. These notes list what the chip
must provide to each instance and what it gets in return.

The notes describe the released database, which is signed off under the release bars. Every
figure of that run stands in a table that names the run and is generated from its build folder.

.. include:: notes_tables.rst
   :start-after: .. part: header
   :end-before: .. end of part

The SRAMs have typical-only timing and power views, so every figure that rests on a path through
a macro, on macro power or on the drop that it causes is an estimate.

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
- Read back on ``dmp_logic.v`` with the SPEF, the written SDC files give the worst slacks in the
  table below, beside those that sign-off reported on the same database with its own session
  settings.

.. include:: notes_tables.rst
   :start-after: .. part: views
   :end-before: .. end of part

Pins
====

The equalizer interface is on the west edge, lane 0 at the north. The LLR stream is on the two
inner edges of the notch: ``llr_data[63:0]`` on its west edge, ``llr_data[127:64]`` on its south
edge, and ``llr_valid``, ``llr_last`` and ``llr_ready`` at the inner corner. AXI, clocks, resets
and scan are on the south edge. Pins on the die edge sit inside it, and those on the notch edges
sit half a pin length inside the L, so each pin touches its edge. Every pin's centre line lies on
a routing track of its layer (M4 pins on an M4 track, M5 pins on an M5 track), which the
floorplan check enforces.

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
  The specification allows 20 ps either way at SS and FF (the offset in the table below).
- Port budgets (the interface specification, port timing) count from the mean clock arrival at
  the block's registers, so a budget at the chip level adds that arrival to the figures there.
- In scan shift both clocks run at 10 ns.

.. include:: notes_tables.rst
   :start-after: .. part: clocks
   :end-before: .. end of part

The mean arrivals are over the registers and count from the driving cell that the SDC puts at
the clock port, so they include that buffer's delay into the pin. The model's figures count from
the pin, include the macros' clock pins and are for a rising edge.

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
  y = 15 + 20k um (k = 0 to 8, in the block's coordinates), whose crossings with the M7 pins
  outside the notch are the feed points that the power table counts (``make power-sources``,
  from ``scripts/power_sources.tcl``).
- The block's drop limit is 3% per rail, its share of the chip's budget. The analysis took the
  feed points as ideal sources, so the drop of the chip's own grid and bumps at those points adds
  to the block's figure and is not measured here.
- The statistics macros draw the most current in the narrowest area (the power table gives the
  place of each rail's worst drop), so the M8 straps must not be thinned over the statistics
  column.

.. include:: notes_tables.rst
   :start-after: .. part: power
   :end-before: .. end of part

The specification's SLVT limit of 32% of cells is a leakage budget shared across the eight
instances. Every instance is the same layout, so the chip's share is the block's, which the
table below gives.

.. include:: notes_tables.rst
   :start-after: .. part: vt
   :end-before: .. end of part

Test
====

.. include:: notes_tables.rst
   :start-after: .. part: scan
   :end-before: .. end of part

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
  against the box.

Open items
==========

Sign-off leaves nothing open on the released database. These have not been tried or traced on
it:

- The drop was analysed only with the chip's M8 straps at the offsets given under Power. Straps
  at other offsets keep the pitch but have not been analysed.
- No chip-level placement or route into the notch has been tried.
- The differences between the slacks that the views give when read back and those of sign-off
  have not been traced.
