=====================================
Patuxent-DMP block specification
=====================================

The ``dmp`` block is the shaped-64QAM soft demapper and carrier loop of the hub receiver.
One instance takes two subcarriers (four symbol lanes, X and Y polarization of each) from the
equalizer at one symbol per lane per cycle, derotates and demaps them, returns the decision
error to the equalizer, and hands 24 soft bits per cycle to the FEC decoder through an
interleaving crossbar and ping-pong buffers. The chip carries eight instances.

The block is one flat level in ASAP7 with nine SRAM macros, closed at 1.0 GHz. This document
fixes the arithmetic, the pipeline, the memories, the clocks and resets and the floorplan. What
is seen at the ports and registers is in the interface specification.

Overview
========

Lanes 0 and 1 are the X and Y polarizations of subcarrier 0, lanes 2 and 3 those of subcarrier 1.
The lane count is the RTL parameter ``LANES`` (2 or 4, planned 4, so one or two subcarriers).
Every lane runs the same datapath:

1. The derotator multiplies the sample by its subcarrier's phasor.
2. The demapper computes max-log LLRs for probabilistically shaped 64QAM with Gray-coded PAM-8
   per dimension and takes the MAP decision.
3. The decision feeds the carrier loop, the decision error and the point statistics.
4. The six LLRs of each lane go through the crossbar to the LLR buffers.

Each subcarrier has one carrier loop, fed by the phase detectors of both of its lanes.
All registers, memories and the datapath run on ``clk``. Only the AXI4-Lite front end runs on
``axi_clk``.

Number formats
==============

All values are two's complement integers unless called unsigned.
Two operators are used throughout.

- ``rhu(v, s)`` rounds half up: ``v`` for ``s = 0``, else ``floor((v + 2^(s-1)) / 2^s)``.
- ``sat(v, n)`` saturates to an ``n``-bit signed range, ``-2^(n-1)`` to ``2^(n-1) - 1``.

Samples ``x = xI + j xQ`` are 8-bit signed per component. PAM-8 levels per dimension have the
index ``k = 0..7`` from the most negative, the odd value ``m(k) = 2k - 7`` and the amplitude
``a(k) = 12 m(k)``, that is plus and minus 12, 36, 60 and 84. The corner point has a radius of
118.8, so it stays inside the 8-bit input at any carrier phase.
Levels are Gray coded per dimension with the label ``g(k) = k xor (k >> 1)``, whose bit 0 is the
least significant.

Derotator
=========

The phasor ``p = pI + j pQ`` has 8-bit components within plus and minus 127, where 128 stands for
1.0. The derotated sample is

.. code-block:: text

   yI = sat(rhu(xI*pI - xQ*pQ, 7), 8)
   yQ = sat(rhu(xI*pQ + xQ*pI, 7), 8)

Phasor table
------------

The loop's phase ``theta`` is 16 bits unsigned, one turn being 2^16. The table is addressed by
``n = theta[15:8]`` and gives ``pI = C(n)`` and ``pQ = -S(n)``, so the derotator turns the sample by
``-theta``. ``S(n) = round(127 sin(2 pi n / 256))`` with halves rounded away from zero, and
``C(n) = S((n + 64) mod 256)``. Only the quarter wave ``Q(i) = S(i)`` for ``i = 0..64`` is stored.
For quadrant ``q = n[7:6]`` and ``i = n[5:0]``, ``S(n)`` is ``Q(i)``, ``Q(64 - i)``, ``-Q(i)`` and
``-Q(64 - i)`` for ``q = 0, 1, 2, 3``. The table is scaled to 127 because a phasor of +128 would
wrap to -128 at ``theta = 0``, the value to which a leaf switch clears the loop.

Demapper
========

Each dimension (``y`` standing for ``yI`` or ``yQ``) is demapped alone, because the priors are in
product form. The profile gives the weight ``w`` (8 bits unsigned, the inverse noise variance)
and a prior penalty ``q(k)`` for each level (8 bits unsigned, for the I and the Q dimension
separately). The metric of level ``k`` is the expansion of ``prior - w (y - a)^2`` with the common
``w y^2`` term dropped and the rest divided by 8:

.. code-block:: text

   wy        = w * y                                 16-bit signed
   c(k)      = -(18 * m(k)^2 * w + 32 * q(k))        19-bit signed, computed per profile
   metric(k) = 3 * m(k) * wy + c(k)                  21-bit signed

The division by 8 is exact, so it changes no decision and no LLR beyond a scale that the LLR shift
absorbs. The constants ``c(k)`` are computed once after each profile copy by a sequential engine,
in the order I level 0 to 7, then Q level 0 to 7.

Decision
   The level index ``k*`` is the one with the largest metric. Among equal metrics the lowest index
   wins. The symbol's decision is ``(kI*, kQ*)`` and its point number is ``8 kQ* + kI*``.

LLRs
   For Gray bit ``j`` (0 to 2) of a dimension,
   ``L(j) = max over g(k)[j] = 0 of metric(k) - max over g(k)[j] = 1 of metric(k)``
   (22-bit signed), and the LLR is ``sat(rhu(L(j), llr_shift), 5)``. A positive LLR favours the
   bit value 0. Lane LLR ``b`` is I bit ``b`` for ``b = 0..2`` and Q bit ``b - 3`` for
   ``b = 3..5``.

Carrier loop
============

Phase detector
   Each lane computes ``e_lane = yQ * m(kI*) - yI * m(kQ*)``, the imaginary part of ``y`` times the
   conjugate decision in units of 12 (12-bit signed). The subcarrier's error is the sum over its
   two lanes, ``e`` (13-bit signed).

Loop filter and NCO
   The loop holds ``theta`` (16 bits, wraps) and the integrator ``F`` (32 bits, wraps), which keeps
   ``ki`` fraction bits. For each symbol that updates the loop:

   .. code-block:: text

      theta <= theta + rhu(e, kp) + rhu(F, ki)     modulo 2^16
      F     <= F + e                               modulo 2^32

   Both terms use the values from before the update. Both shifts round half up, because the
   truncating shifts of a plain PI filter leave a standing phase offset of several degrees.
   ``kp`` and ``ki`` are 4 bits unsigned.

Which symbols update
   A symbol updates its subcarrier's loop when its frame's profile is valid and it carries the
   loop's current epoch (see leaf switches). The loop does not advance on idle cycles, so its
   frequency is in phase units per symbol.

Phasor fan-out
   The new ``theta`` gives the phasor through the table into one phasor register at each of the
   subcarrier's two derotators.

Decision error
==============

The decision error goes back to the equalizer in the equalizer's own frame, because the
equalizer's tap update works before the derotator. The decided point ``a = a(kI*) + j a(kQ*)`` is
turned back with the conjugate of the phasor ``p`` that derotated the same symbol:

.. code-block:: text

   rI    = aI*pI + aQ*pQ
   rQ    = aQ*pI - aI*pQ
   errI  = sat(xI - rhu(rI, 7), 8)
   errQ  = sat(xQ - rhu(rQ, 7), 8)

The error leaves the loop's own path untouched. While a subcarrier's profile is invalid, both
components of its lanes' errors are zero.

Pipeline
========

Stages are counted from the symbol input register S0. A symbol sampled into S0 at clock edge
``t`` is in stage register Sk after edge ``t + k``. The pipeline never stalls: every stage takes a
new symbol or a bubble every cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - stage
     - work
     - SS estimate
   * - S0
     - symbol input register at the west edge, frame count, symbol tags
     - port + 0
   * - S1
     - derotator products ``xI*pI``, ``xQ*pQ``, ``xI*pQ``, ``xQ*pI``
     - 650 ps
   * - S2
     - sums, rounding and saturation (``y``)
     - 350 ps
   * - S3
     - ``w*yI``, ``w*yQ``
     - 650 ps
   * - S4
     - eight metrics per dimension, ``c(k) + 3 m(k) wy`` by shift and add
     - 500 ps
   * - S5
     - the 28 pairwise compares per dimension, MAP decision
     - 450 ps
   * - S6
     - phase detector by shift and add, ``a * conj(p)`` by shift and add, max-of-four selects,
       statistics transport
     - 450 ps
   * - S7
     - subcarrier error sum, decision error rounding and saturation, LLR differences
     - 350 ps
   * - S8
     - loop filter and NCO, LLR shift, rounding and saturation (lane LLR register), ``eq_err``
       output register at the west edge
     - 500 ps
   * - S9
     - phasor table into the phasor registers, crossbar input register X1
     - 400 ps
   * - S10
     - crossbar select of every output slot (X2)
     - 24:1 mux
   * - S11
     - buffer write register X3 beside the macros
     - routing

A stage has about 790 ps of logic after the scan flop's 88 ps clock-to-output, 25 ps setup, 30 ps
uncertainty and 5% OCV, and a path launched by a macro about 650 ps, because the macro's 218 ps
clock-to-output carries a 10% derate. No stage holds more than one multiply.

Loop latency
   The requirements count the loop latency from a symbol's input register to the first symbol
   derotated with the phase that it produced. The symbol in S0 after edge ``t`` updates ``theta`` at
   edge ``t + 8`` and the phasor registers at edge ``t + 9``. The symbol sampled at edge ``t + 9`` is
   the first derotated with the new phasor, so the loop latency is 9 cycles against the
   specification's 12.

Crossbar latency
   From the lane LLR register (S8) through X1 and X2 to the buffer write register X3 (S11) is 3
   cycles, the specification's bound.

Decision error latency
   The error of the symbol sampled at edge ``t`` is driven on ``eq_err_data`` after edge ``t + 8``.

Crossbar
========

Crossbar input ``i = 6 l + b`` is LLR ``b`` of lane ``l``. Output slots 0 to 11 form subcarrier 0's
half-word and take their 5-bit selects from subcarrier 0's active profile, slots 12 to 23 form
subcarrier 1's and take theirs from subcarrier 1's profile. Select ``s`` of slot ``12 c + j`` names
input ``(s + 12 c) mod (6 LANES)``. Every output therefore reaches all 24 inputs, and a profile
works the same on either subcarrier. A slot of a subcarrier whose profile is invalid carries zero.
A slot of a valid subcarrier that names a lane of an invalid one carries that lane's LLR, whose
value is not specified.

LLR buffers
===========

A frame is 256 consecutive symbols, counted in S0 from the first symbol after reset. Each symbol
gives each subcarrier one 64-bit word, with slot ``j`` of the half-word in bits ``5j+4..5j`` and zero
in bits 63..60. Word ``n`` of a frame is at address ``n``.

Banks 0 and 1 are subcarrier 0's ping and pong, banks 2 and 3 those of subcarrier 1. Both
subcarriers' frames are aligned, so one half (banks 0 and 2, or banks 1 and 3) is written while
the other half is drained. The decoder drains one 128-bit word per cycle with subcarrier 0 in
``llr_data[63:0]`` through a two-entry skid register, so with ``llr_ready`` high 24 LLRs per cycle
are sustained with no bubble at a frame swap.

- A half counts as drained once all 256 reads of it have been issued, the current cycle's
  included. A frame completes when its word 255 is written.
- When a frame completes and the other half is drained, the halves swap: the completed half is
  drained from its word 0 and the next frame is written into the other half.
- When a frame completes while the other half is still draining, the frame is dropped and counted,
  and the sticky overflow flag is set, because the equalizer has no back-pressure. The next frame
  is written into the same half.
- A frame in which neither subcarrier has a valid profile is not written or sent and is never
  dropped.
- ``llr_last`` marks word 255 of each frame on the port.

Point statistics
================

Each lane keeps statistics of its decided points in its own 64x64 1R1W macro, addressed by the
point number. An entry holds an exact 64-bit word.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - range over a window of 255 symbols
   * - 15..0
     - ``sum_i``, sum of ``yI`` (signed)
     - 255 * 128 = 32640
   * - 31..16
     - ``sum_q``, sum of ``yQ`` (signed)
     - 32640
   * - 39..32
     - ``count`` (unsigned)
     - 255
   * - 63..40
     - ``sum_e2``, sum of ``eI^2 + eQ^2`` (unsigned)
     - 255 * 32768 = 8355840, under 2^24

``eI = sat(yI - aI, 8)`` and ``eQ = sat(yQ - aQ, 8)`` are the errors in the derotated frame, so each
symbol adds at most 32768 to ``sum_e2``, and the largest window (255 symbols) never overflows.

Read-modify-write
   Each update reads the entry at T1, adds at T2 and writes at T3, one update per cycle per lane.
   A read that meets a write of the same point one or two cycles ahead takes the forwarded sum
   in place of the macro's data, so results are bit-exact when one point is hit on consecutive
   cycles or two cycles apart. At three cycles the macro already holds the sum. The address
   compares are registered a cycle early to keep them off the read path.

Windows
   A window is started by an AXI write of its length ``N`` (0 to 255). The start clears the lane's
   64 entry valid bits in one cycle, and an entry whose valid bit is clear reads as zero on the
   update path and on the AXI path. The window then takes the next ``N`` symbols of the lane that
   reach the statistics transport stage (S6) and whose frame's profile is valid, and closes.
   A window epoch travels with each update, so an update of an earlier window never writes or
   forwards into a new one. ``N = 0`` closes the window at once with an empty table.
   A window is done when its last update has been written. Only then can AXI read the table,
   through the macro's read port, so updates and AXI reads never meet on that port.

Profiles
========

The profile macro (64x256 single-port) holds 64 leaf profiles of 256 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 59..0
     - crossbar selects, select ``j`` (0 to 11) in bits ``5j+4..5j``
   * - 63..60
     - reserved, zero
   * - 71..64
     - ``w``, weight (unsigned)
   * - 135..72
     - ``qI(k)``, I prior penalties, level ``k`` in bits ``72+8k+7..72+8k`` (unsigned)
   * - 199..136
     - ``qQ(k)``, Q prior penalties, level ``k`` in bits ``136+8k+7..136+8k`` (unsigned)
   * - 204..200
     - ``llr_shift`` (unsigned)
   * - 207..205
     - reserved
   * - 211..208
     - ``kp`` (unsigned)
   * - 215..212
     - ``ki`` (unsigned)
   * - 231..216
     - ``freq``, initial NCO frequency in phase units per symbol (signed)
   * - 255..232
     - reserved

AXI writes a profile into a 256-bit staging register, eight 32-bit words, and commits it to a
leaf address with one macro write.

Leaf switches
-------------

A subcarrier's leaf switch is requested by an AXI write of the leaf number.

1. The request copies the leaf's profile from the macro into the subcarrier's pending set, and the
   engine computes the 16 constants. The pending set is then complete, at the edge 20 cycles
   after the core performs the ``SWITCH`` write. The core performs it two ``clk`` cycles before
   ``bvalid`` rises, so the switch takes the first frame whose first symbol is taken at least 19
   cycles after ``bvalid`` rises.
2. A later request replaces a pending one and restarts the copy, unless step 5 holds it.
3. The switch takes effect at the first frame boundary after the pending set is complete: the
   frame's first symbol, sampled into S0, starts the commit. A request late in a frame therefore
   waits one frame.
4. The switch is atomic per symbol: every symbol is processed wholly with the old or wholly with
   the new profile. Each group of active registers is loaded from the pending set at the edge at
   which the frame's first symbol enters the stage register ahead of the logic that reads it.

.. list-table::
   :header-rows: 1

   * - group
     - read by
     - loaded at edge
   * - loop clear, symbol tags
     - S0 capture, S1
     - ``t``
   * - ``w``
     - S3
     - ``t + 2``
   * - ``c(k)``
     - S4
     - ``t + 3``
   * - ``llr_shift``, ``kp``, ``ki``
     - S8
     - ``t + 7``
   * - crossbar selects
     - X2 (S10)
     - ``t + 9``

5. From the commit's start at edge ``t`` until its last group is loaded at edge ``t + 9`` the pending
   set is locked. A request that the core performs from edge ``t - 1`` to edge ``t + 9`` is held,
   and its copy starts after the lock ends, at edge ``t + 11``, with the set complete at edge
   ``t + 29``, so every group of the frame comes from one leaf. A later held request replaces an
   earlier one.
6. A switch to another leaf clears the loop at edge ``t``: ``theta`` and both phasors go to
   ``theta = 0``, ``F`` to ``freq * 2^ki``, and the loop's epoch toggles. Symbols sampled before ``t``
   carry the old epoch and do not update the loop, and the frame's first symbol carries the new
   one. The first switch after reset counts as a switch to another leaf, whatever its number.
   A switch to the same leaf (a refreshed profile) keeps the loop running, and ``F`` is then read
   with the new ``ki``.
7. Until a subcarrier's first switch after reset its profile is invalid: its ``eq_err`` components
   are zero, its loop is held at ``theta = 0``, its half of every LLR word is zero, and its symbols
   do not enter the statistics. Their decisions are not specified and reach no output. No frames
   are written while neither subcarrier is valid.

Every symbol is tagged in S0 with its frame's profile-valid bit and loop epoch, and the tags travel
with it.

Profile macro port
------------------

The single-port profile macro serves, one access per cycle, in this fixed priority:

1. copy reads for a switch, subcarrier 0 ahead of subcarrier 1,
2. the staging commit write,
3. AXI read-back of a profile word.

A copy reads the macro in the cycle it is granted, so it sees a commit to the same leaf only if
the commit's write came first. AXI answers a commit only after its write, so software that waits
for the commit's response before requesting the switch always copies the new profile.

Clocks, resets and modes
========================

``axi_clk`` is made by the chip's clock divider from the source of ``clk``, with rising edges aligned
at the block's pins. The constraints time the two as one synchronous pair. The front end hands one
request at a time to the core's register block with a level handshake that both sides time at the
closest edge pair (1 ns), so no synchronizers are needed.

Both resets are synchronous and active low, because ASAP7 scan flops have no asynchronous reset.
Each goes through a two-register pipeline on its own clock that fans out to the registers that
need it (valids, state machines, counters, loop state, configuration). Datapath registers are not
reset. The internal reset is ORed into the enable of every clock gate whose group holds reset
registers, so a reset with the clocks gated still reaches them.

Core reset (``rst_n``)
   The minimum length is 8 ``clk`` cycles. Let ``r`` be the first edge at which ``rst_n`` is sampled 1.
   Reset registers are cleared at every edge from the third one at which ``rst_n`` is sampled 0
   up to edge ``r + 1``, two edges behind the port. Symbols are not accepted at any edge at which ``rst_n`` is sampled 0, nor
   at edges ``r`` and ``r + 1``. The first symbol accepted is the one at edge ``r + 2``. A core reset alone
   clears the pipelines, the buffers' pointers and flags, the statistics windows and valid bits,
   the loops and the active and pending profiles. The profile macro's contents and the staging
   register are kept. The AXI front end's ready signals and answers around a core reset are given
   in the interface specification, sections AXI4-Lite interface and Where requests meet.

AXI reset (``axi_rst_n``)
   The minimum length is 4 ``axi_clk`` cycles. An AXI reset alone leaves traffic running and drops
   the in-flight response. A request that the core had taken completes in the core.

Modes
   ``func`` is the functional mode with ``scan_en`` held at 0. ``shift`` is scan shift with both
   clocks at 10 ns and ``scan_en`` held at 1. Every flop is a scan flop, eight chains of them,
   chains 0 to 6 on ``clk`` and chain 7 on ``axi_clk``. Chains never mix clocks. Every clock gate
   takes ``scan_en`` as its test enable. The chains are stitched by location after placement, in
   seven strips of equal count from west to east, and ordered again once the clock tree is built:
   each chain keeps its flops and its ends, its flops are grouped by the clock net at their clock
   pins, the groups follow one another in the order of their mean position on the stitched chain,
   and within a group the flops keep their stitched order. Neighbours on a chain then share a leaf
   of the tree, and a scan path with no logic on it meets a clock skew only where the chain passes
   from one leaf to the next, about 230 times a chain instead of about 1,050.

Clock trees
   ``clk`` reaches 11,045 registers, 114 clock gates and the nine macros, and ``axi_clk`` reaches
   109 registers and 4 clock gates. Both trees are built from the placed design in the clock tree
   stage, and sign-off holds them to 60 ps of clock-pin slew at TT and, for ``clk``, the port
   registers to 50 ps (5% of the period) of the mean arrival at every corner. The trees are built
   as follows.

   - Each clock port on the south edge gets a buffer at the core's edge, which drives the wire to
     the tree's root at the centre of the sinks.
   - The tree builder makes H-trees with sink clustering and puts a repeater every 40 um on their
     branches, because the lane stripes run the width of the die. Below each clock gate it builds
     a tree of its own.
   - Every clock net with a pin over 45 ps at SS on placement estimates gets a stronger driver, up
     to ``BUFx16f``, and after that a copy of its driver, on the same input, that takes the far half
     of its sinks. A copy keeps the sinks at their depth in the tree, also below a clock gate or a
     root buffer, whose load grows by one buffer input; only a gate's own output, which no copy can
     serve, gets a buffer in front of its far half, which adds a stage to the paths below it. A
     copy goes to the centre of the sinks that it takes, except a copy of the buffer that a clock
     port drives, which stays beside that buffer so that the port's net stays short. The 45 ps at SS leaves
     room for the routed wires at TT, where slews were about three quarters of those at SS in run
     r3. The ECO stage repeats the repair on the extracted wires for any net with a pin over 70 ps
     at SS.
   - Every net that drives registers is a group. A group more than 10 ps ahead of its clock's mean
     arrival gets ``BUFx4`` delay buffers, about 12 ps each at SS, in front of its driver. The
     builder balances the gated subtrees against the rest only coarsely, and the groups of ``clk``
     spread over 120 ps before this step.
   - The macros' clock pins are kept out of the builder, which gives macros a tree of their own and
     clocked them 250 ps ahead of their registers. Each macro then hangs on the nearest pin of the
     ungated tree that arrives at least 60 ps ahead of the registers' mean, through a ``BUFx12f``
     beside that pin, ``BUFx4`` delay buffers and a ``BUFx16f`` at the macro. Its clock arrives 20 to
     30 ps ahead of the mean, which its read paths use, since the paths into the macros are short.
   - ``axi_clk`` gets a trunk of ``BUFx4`` buffers at its port, sized in the tree repair stage so
     that its mean insertion matches that of ``clk`` at SS on placement estimates. Those estimates
     put ``axi_clk`` 48 ps early against the extracted wires of run r3, so the ECO stage resizes
     the trunk on extracted parasitics, taking buffers out or adding them until the offset at SS is
     nearest zero. ``axi_clk``'s mean insertion must lie within 20 ps of that of ``clk`` at SS and
     at FF, either way, which ``make check-clocks`` enforces. Within that offset the handshake
     between the clocks is repaired for hold with a few buffers at most.
   - After the tree, the logic is repaired for setup on placement estimates. A leaf whose registers
     still miss setup then gets ``BUFx4`` delay buffers, about 20 ps each at SS, in front of its
     driver: as many as its worst miss needs, up to three, and no more than the paths that its
     registers launch allow with 10 ps to spare, nor than keeps its port registers within 20 ps
     of the mean at SS, so that the skew stays inside the port window of 50 ps on the routed
     wires. The logic is repaired again, then hold, to the
     locked 8 ps uncertainty with no margin of its own, since the global route and ECO stages repair
     hold again on their own parasitics. Before each hold repair the endpoints short of hold are
     split by pin, unit and clock skew in a report of the stage. The global route stage repairs
     setup with a margin of 5 ps and again with 2 ps after its hold buffers and new routes, so that
     setup is met on its own estimates before detailed routing.
   - The balance on placement estimates leaves some groups late on the routed wires: in run r5,
     32 port registers of ``clk`` lay up to 52.6 ps after the mean at SS, in the first subcarrier's
     loop, the frame counter and lane 3's statistics. The ECO stage therefore reads every port
     register on the extracted wires, as sign-off counts them (registers that end a path from an
     input or start one to an output, clock ports aside), and trims each one more than 40 ps from
     the mean at SS to within 30 ps. A late register's clock cell (its leaf buffer, or a buffer or
     clock gate above it) moves from the output of the buffer that drives it to the input of that
     buffer or of a buffer further up, never past a clock gate, and gains the delay between the
     two; buffers left without loads go. Of the moves that bring every port register below the
     cell within 30 ps, the one with the fewest registers below the cell is taken, and of those
     the one that mends the most late registers, up to 600 registers below the cell; where none
     fits, the one that brings the worst of them nearest the mean, if within 40 ps. An early register takes ``BUFx4`` delay buffers on its clock pin. Setup and
     hold are repaired after the moves.

Memories
========

.. list-table::
   :header-rows: 1

   * - use
     - count
     - macro
     - size (um)
   * - LLR ping-pong buffers, 256x64 single-port
     - 4
     - ``fakeram_256x64``
     - 16.72 x 42.00
   * - leaf profiles, 64x256 single-port
     - 1
     - ``fakeram7_64x256``
     - 33.25 x 46.80
   * - point statistics, 64x64 1R1W
     - 4
     - ``fakeregfile_64x64``
     - 8.36 x 28.00

Each macro is behind an RTL wrapper and has a simulation model of the project's own. Reads are
synchronous: data addressed at one edge is on the output after it and holds until the next read.
A 1R1W read of the address being written at the same edge returns the old contents. The macros
have typical-only timing views, so they carry a 10% derate and every figure that rests on them is
an estimate. Their pins are all on one face, so they are placed R0 or MY only.

Floorplan
=========

The outline is an L: a rectangle of 1.6:1 less its northeast notch, which is half the width and
60% of the height (30% of the box). The decoder's input stage fills the notch, so the notch has no
rows and carries a placement blockage and a routing blockage on every layer, and the abstract
marks it as outside the block. The routing blockages stand 0.1 um off the notch's edges, so that
wires can reach the LLR pins on them.

Sizing
   The L is sized so that the scan-swapped netlist and the macros start placement at 46% of its
   area. At the synthesis of record the cells take 11,098 um2 after the scan swap and the macros
   5,301 um2, so the L needs 35,650 um2 and the box 50,930 um2. Rounded to the row and site grid
   with a 1.08 um core margin, the die is 290.52 x 181.44 um and the notch starts at
   (145.26, 72.36). These values were fixed at RTL freeze and are stated in the floorplan
   script, so a later netlist changes the start utilization but never the outline. Scan, hold buffers at the macro inputs, the clock tree and repair are
   expected to take the final figure to about 55%, so every macro pin face keeps a channel of at
   least 6 um.

Placement of the units
   - The lanes run west to east in four stripes, so each input register and ``eq_err`` output
     register sits at its west-edge pins, lane 0 at the north. Each subcarrier's loop lies between
     its two lane stripes.
   - The statistics macros stand in a column at the east end of the lane stripes, pins facing west
     to their lane (R0).
   - The crossbar sits at the L's inner corner. Banks 0 and 1 are stacked along the notch's west
     edge with their pins facing east to the notch edge and its LLR pins (MY), and banks 2 and 3
     stand in the arm below the notch with their pins facing west to the corner (R0).
   - The profile macro, the profile engine and the AXI front end are in the arm, near the AXI pins
     on the arm's south edge.

Pins
   Equalizer ports on the west edge in lane order, ``llr_data[63:0]`` on the notch's west edge,
   ``llr_data[127:64]`` on its south edge, ``llr_valid``, ``llr_last`` and ``llr_ready`` at the inner
   corner, and AXI, clocks, resets and scan on the south edge, the clocks and resets near the
   corner's x.

Power grid
   M1 and M2 rails, M5 straps at 2.7 um, M6 straps at 5.4 um and M7 straps at 10.8 um, with the
   supply pins on M7. The statistics macros and the LLR banks get their own M5 straps at 1.08 um,
   which meet the macros' M4 rails and join the core's M6, and M7 straps at 2.72 um. M8 and M9 are
   left to the chip's grid. The IR analysis feeds the block where the chip's M8 straps, 20 um apart for
   each net, cross the block's M7 straps, and counts 6 mW for each 256x64 macro, 4 mW for the
   64x256 and 5 mW for each 64x64. The drop limit is 3% per rail.

Layers
   Signals use M1 to M7.

Design freeze
=============

The RTL is frozen at commit ``8c72190``, whose ``rtl/`` equals that of commit ``80c1308``, where
the crossbar's latency assertion was added to the RTL of run p5. Synthesis of the frozen RTL gives
77,571 cells (72,298 without buffers) with 11,145 flops and nine macros. The outline is the one of
the floorplan section: a die of 290.52 x 181.44 um with the notch from (145.26, 72.36) to the
northeast corner, on which the scan-swapped netlist and the macros start placement at 46% of the
L. From the freeze on, an RTL change needs a reason from a report, a review finding or a failing
test.
