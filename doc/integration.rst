=======================
Integration notes
=======================

These notes list what the chip must provide to each ``dmp`` instance and what it gets in return.
The chip carries eight instances, each serving two subcarriers.

Clocks
======

- ``clk`` and ``axi_clk`` must come from one source. ``axi_clk`` is the core clock divided by two,
  with its rising edges aligned to those of ``clk`` at the block's pins. The block times every
  path between the two at the closest edge pair (1 ns) and has no synchronizers between them.
- The block's own trees start at its ``clk`` and ``axi_clk`` pins on the south edge. The ``axi_clk``
  tree has a trunk matched to the mean insertion delay of the ``clk`` tree.
- In scan shift both clocks run at 10 ns.

Resets
======

- ``rst_n`` and ``axi_rst_n`` are synchronous to their clocks and active low. They must be held low
  for at least 8 ``clk`` cycles and 4 ``axi_clk`` cycles.
- Either reset can be applied alone. The interface specification states what each one does to
  traffic and to an AXI transfer in flight.

Power
=====

- The block's grid runs M1 and M2 rails, M5 and M6 straps and M7 straps. Its supply pins are on
  M7. M8 and M9 belong to the chip's grid.
- The chip must feed the block where its M8 straps cross the block's M7 straps, with M8 straps at
  a pitch of 20 um or less over the whole L. The block's IR analysis assumes exactly those feed
  points, and its drop limit of 3% per rail is the block's share.
- The statistics column and the LLR banks draw about 20 mW and 12 mW in narrow columns, so the
  M8 straps must not be thinned over them.

Test
====

- Eight scan chains, ``scan_in[7:0]`` to ``scan_out[7:0]``. Chains 0 to 6 are on ``clk`` and chain 7
  on ``axi_clk``. Chains invert, because the scan flops have only an inverted output.
- ``scan_en`` is held at 0 in functional operation. It is also the test enable of every clock gate.

Pins
====

- Equalizer interface on the west edge, lane 0 at the north.
- LLR stream on the two inner edges of the notch: ``llr_data[63:0]`` on its west edge and
  ``llr_data[127:64]`` on its south edge, with ``llr_valid``, ``llr_last`` and ``llr_ready`` at the
  inner corner.
- AXI, clocks, resets and scan on the south edge.
- The notch is outside the block. Its abstract marks it so, and the decoder's input stage fills it.
