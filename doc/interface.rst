==============================
Patuxent-DMP interface
==============================

This note specifies what is seen at the ports and registers of ``dmp``, fully enough to verify the
block from it. The arithmetic behind the values is in the block specification.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI clock, 500 MHz, divided from the core clock's source, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset, synchronous, active low, at least 8 cycles
   * - ``axi_rst_n``
     - in
     - 1
     - axi_clk
     - AXI reset, synchronous, active low, at least 4 cycles
   * - ``eq_sym_valid``
     - in
     - 1
     - clk
     - one symbol on every lane
   * - ``eq_sym_data``
     - in
     - 64
     - clk
     - lane ``l`` in bits ``16l+15..16l``, Q in the upper byte, I in the lower
   * - ``eq_err_valid``
     - out
     - 1
     - clk
     - decision error valid
   * - ``eq_err_data``
     - out
     - 64
     - clk
     - decision error of each lane in the equalizer's frame, same packing
   * - ``llr_data``
     - out
     - 128
     - clk
     - subcarrier 0's word in bits 63..0, subcarrier 1's in bits 127..64
   * - ``llr_valid``
     - out
     - 1
     - clk
     - word valid
   * - ``llr_last``
     - out
     - 1
     - clk
     - last word (255) of a frame
   * - ``llr_ready``
     - in
     - 1
     - clk
     - decoder accepts the word
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     -
     -
     - axi_clk
     - AXI4-Lite slave, 16-bit byte address, 32-bit data, no PROT
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs, chain 7 on ``axi_clk``
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

The AXI signals are ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[15:0]``, ``axi_wvalid``,
``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``,
``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_araddr[15:0]``, ``axi_rvalid``,
``axi_rready``, ``axi_rdata[31:0]`` and ``axi_rresp[1:0]``.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
   * - ``eq_sym_*``
     - 400 ps input delay
   * - ``eq_err_*``
     - 450 ps output delay
   * - ``llr_data``, ``llr_valid``, ``llr_last``
     - 350 ps output delay
   * - ``llr_ready``
     - 350 ps input delay
   * - ``axi_*``
     - 1.0 ns input and output delay
   * - resets, ``scan_*``
     - 50% of the clock's period

Every port is driven by a ``BUFx2_ASAP7_75t_R`` and every output sees 4 fF.

Equalizer interface
===================

A symbol is taken on every lane at each ``clk`` edge at which ``eq_sym_valid`` is 1, the core is out
of reset and ``rst_n`` is 1. There is no back-pressure. The decision error of the symbol taken at
edge ``t`` is on ``eq_err_data`` with ``eq_err_valid`` after edge ``t + 8``, with
``eq_err_valid`` 0 in every other cycle. The components of a subcarrier whose profile is invalid
are zero. The phasor produced by the symbol taken at edge ``t`` first derotates the symbol taken at
edge ``t + 9`` (the loop latency of 9 cycles).

Decoder interface
=================

``llr_data``, ``llr_valid`` and ``llr_last`` form a valid/ready stream. A word is transferred at
each edge at which ``llr_valid`` and ``llr_ready`` are both 1. Once ``llr_valid`` is 1 it and the
word hold until the transfer.

Each frame is 256 words in symbol order, and ``llr_last`` is 1 on word 255. Word ``n`` of a frame
holds the LLRs of the frame's symbol ``n``. In each half, slot ``j`` is in bits ``5j+4..5j`` and
bits 63..60 are zero. A half whose subcarrier's profile is invalid for the frame is zero.
``llr_data`` and ``llr_last`` are not specified while ``llr_valid`` is 0. Frames come out whole and
in order. A frame that completes while the other buffer half is still draining is dropped, counted
in ``DROPS`` and sets the overflow flag, so the frames on the port are the written frames less the
dropped ones. With ``llr_ready`` held at 1 no frame is dropped and
one word is sent in every cycle once the first frame is complete.

A frame completes, with its word 255 written, at edge ``t + 12`` for its last symbol taken at
edge ``t``. A read of the draining half is issued in each cycle in which the output register, the
two skid entries and the read in flight hold at most two words, and its word can be in the output
register at the next edge.

AXI4-Lite interface
===================

The front end serves one transfer at a time. The ready signals are registered.

- ``awready`` and ``wready`` are 1 while no write is held, ``arready`` while no read is held. Each
  channel is held on its own: ``awready`` falls at a write's address handshake and ``wready`` at
  its data handshake, and both rise at its response handshake. ``arready`` falls at a read's
  address handshake and rises at its response handshake.
- All three are 0 while the front end is in reset and after the first ``axi_clk`` edge at which
  the core reset has acted. A transfer taken at that edge is answered SLVERR and does nothing.
  Each reset acts two edges of its own clock behind its port.
- Address and data of a write may come in either order or together.
- Requests go to the core in the order in which they became complete (a write needs both
  channels). A write and a read that become complete at the same edge go in the order write, read.
- ``bresp`` and ``rresp`` are OKAY (0) or SLVERR (2). ``rdata`` is 0 with SLVERR.
- A write with ``wstrb`` other than ``4'b1111`` is answered with SLVERR and does nothing.
- Address bits 1..0 are ignored.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 64

   * - address
     - name
     - access
     - contents
   * - 0x0000
     - ``ID``
     - R
     - 0x444D5001
   * - 0x0004
     - ``STATUS``
     - R
     - [0] subcarrier 0 profile valid, [1] subcarrier 1 profile valid, [2] subcarrier 0 switch
       pending, [3] subcarrier 1 switch pending, [4] overflow, [11:8] window open (lane 0 in bit
       8), [15:12] window done. Bits 3..0 change at edge ``t + 1`` of a commit whose first symbol
       is taken at edge ``t``.
   * - 0x0008
     - ``DROPS``
     - R, W
     - [15:0] dropped frames (saturating), [16] overflow flag. Any write clears both. A drop at
       the clearing edge is counted after the clear.
   * - 0x000C
     - ``FRAMES``
     - R
     - [15:0] frames started in S0 since reset (wraps). Every frame is counted, also one with no
       valid profile, at the edge at which its first symbol is taken.
   * - 0x0010, 0x0014
     - ``SWITCH0``, ``SWITCH1``
     - R, W
     - write [5:0] leaf: request a switch. Read [5:0] last requested leaf, [8] switch pending
       (requested and not yet committed)
   * - 0x0018, 0x001C
     - ``ACTIVE0``, ``ACTIVE1``
     - R
     - [5:0] active leaf, [8] profile valid, [31:16] the ``FRAMES`` count, that frame included, of
       the frame whose first symbol started the active profile's commit. Changes at edge ``t + 1``
       of a commit whose first symbol is taken at edge ``t``.
   * - 0x0020
     - ``COMMIT``
     - R, W
     - write [5:0] leaf: write the staging register into that leaf. Read [5:0] last committed leaf
   * - 0x0040 to 0x005C
     - ``STAGE0`` to ``STAGE7``
     - R, W
     - staging register, word ``k`` holds profile bits ``32k+31..32k``
   * - 0x0080 to 0x008C
     - ``WINDOW0`` to ``WINDOW3``
     - R, W
     - write [7:0] length ``N``: start lane's window. Read [7:0] ``N``, [8] open, [9] done. A window
       is done at edge ``t + 10`` for its last symbol taken at edge ``t``.
   * - 0x1000 to 0x17FC
     - ``PROFILE``
     - R
     - leaf ``L`` word ``k`` at ``0x1000 + 32 L + 4 k``, read from the profile macro
   * - 0x8000 to 0x87FC
     - ``STATS``
     - R
     - lane ``l``, point ``p``: bits 31..0 of the entry at ``0x8000 + 0x200 l + 8 p``, bits 63..32 at
       ``+ 4``. SLVERR while the lane's window is not done

Any other address, and a write to a read-only register, is answered with SLVERR and does nothing.
Bits that the table does not name read 0 and are ignored when written.
Registers and counters other than the staging register are cleared by the core reset. After reset
every window is done and empty, ``FRAMES`` is 0, both profiles are invalid and ``ACTIVE`` reads 0.
At ``LANES = 2``, ``SWITCH1``, ``ACTIVE1``, ``WINDOW2``, ``WINDOW3`` and the ``STATS`` of lanes 2 and
3 are answered with SLVERR, and the ``STATUS`` bits of subcarrier 1 and of lanes 2 and 3 read 0, so
``STATUS`` is 0x3000 after reset.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - profile macro: copy, commit and read-back in one cycle
     - one access per cycle in the order copy (subcarrier 0 first), commit, read-back. A waiting
       access goes in a later cycle.
   * - commit to leaf ``L`` and a switch to leaf ``L``
     - the copy sees the commit only if the commit's write came first. Waiting for the commit's
       response before requesting the switch always copies the new profile.
   * - second switch request before the first commits
     - a later request that the core performs at edge ``t - 2`` or earlier, for a commit at ``t``,
       replaces the pending one and restarts the copy.
   * - switch request that the core performs at edges ``t - 1`` to ``t + 9`` of a commit that
       starts at ``t``
     - held, copied at edge ``t + 11``, its pending set complete at edge ``t + 29``. The committing
       frame is wholly the earlier leaf.
   * - switch request against the frame boundary
     - takes effect at the first frame boundary after its pending set is complete, never within a
       frame. The core performs the ``SWITCH`` write two ``clk`` cycles before ``bvalid`` rises,
       and the set is complete at the edge 20 cycles after that write, so the switch takes the
       first frame whose first symbol is taken at least 19 cycles after ``bvalid`` rises.
       ``ACTIVE`` gives the frame.
   * - switch to the active leaf
     - the profile's fields are refreshed at the boundary and the loop keeps its state.
   * - window start while updates are in flight
     - no update of the earlier window writes or forwards into the new one. A symbol in S6 in the
       cycle of the start belongs to neither window. The new window takes the next ``N``
       qualifying symbols that reach S6.
   * - statistics read while the window is open
     - SLVERR, no macro access.
   * - statistics update and AXI read on the macro's read port
     - cannot meet, because reads need a done window.
   * - core reset during an AXI transfer
     - a request that the core had performed is answered OKAY (its effect may then be cleared by
       the reset). A request that it had not performed is answered SLVERR and had no effect. A
       transfer is never answered SLVERR after it was performed.
   * - AXI reset during a transfer
     - the response is dropped. A request that the core had already taken completes in the core,
       one not yet handed over is dropped.
   * - transfer in the first cycle after a reset ends
     - accepted as soon as the ready signal is 1. The front end's ready signals rise at the first
       ``axi_clk`` edge after the front end and the core are both out of reset.
   * - symbol in the first cycles after the core reset
     - with ``r`` the first edge at which ``rst_n`` is sampled 1, the first symbol taken is the one at
       edge ``r + 2``.
