===============================
Design review of the block plan
===============================

The plan was reviewed against the requirements before design work began, by working concrete
cases through it: area and pins against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each fault below was shown
with a failing case and the plan was fixed. A second reading of the plan added case R18. The
last column names the bench run (``+test=NAME``) or the flow run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The decision error went back in the derotated frame. Locked at 180 degrees the equalizer
       got the negated error and its LMS update diverged, and with a frequency offset the error
       turned a full circle every few hundred symbols.
     - serious
     - The error is ``x - a(d) conj(p)`` with the phasor that derotated the same symbol, rounded
       half up and saturated.
     - ``phase``: static 120 degrees and a frequency offset, ``eq_err`` against the model
   * - R2
     - Levels at 16 to 112 put the corner point at radius 158. Turned by 45 degrees it clipped
       at the input and was decided wrongly in both dimensions with no noise.
     - serious
     - Levels at plus and minus 12, 36, 60 and 84, corner radius 118.8.
     - ``phase``: noiseless corner points over a full turn
   * - R3
     - A flooring integrator settled where the mean error is about ``2^(ki-1)``, a standing
       offset of several degrees.
     - serious
     - Both loop shifts round half up and the integrator keeps ``ki`` fraction bits.
     - ``loop``: fixed phase at ``ki = 15``, mean residual below 1 degree, bit-exact
   * - R4
     - A switch requested in the last cycles of a frame could not be atomic, because the copy
       and the constants end 20 cycles after the core performs the request (block
       specification, Leaf switches).
     - serious
     - Pending set, complete only after the copy and the constants, committed at the next frame
       boundary after that. A later request replaces a pending one. A status bit shows it.
     - ``switch``: a request in each of the last 40 cycles of a frame, one and both
       subcarriers
   * - R5
     - After a core reset alone the block ran traffic on empty profiles: tied metrics, full-scale
       ``eq_err``, an unstable loop and frames of zero LLRs.
     - serious
     - A profile-valid bit per subcarrier. While it is clear, ``eq_err`` is zero, the loop is held
       and the half-word is zero. No frames while neither subcarrier is valid.
     - ``core_reset``: reset in mid-traffic, traffic with no switch, then a switch on one
       subcarrier
   * - R6
     - A synchronous reset behind a closed clock gate was lost with AXI idle and no symbols.
     - serious
     - The internal reset is ORed into the enable of every clock gate whose group holds reset
       registers.
     - ``core_reset`` with traffic stopped and AXI idle, and the four-state reset check
       (``make check-reset-x``)
   * - R7
     - Feeding the IR analysis over every M7 pin hid the drop. The statistics column draws 20 mW
       in a narrow strip, and one strap fed every 50 um dropped 8.4% there.
     - serious
     - Feed points where the chip's M8 straps cross the block's M7 straps at 20 um or less, as
       the integration notes state. Denser M7 straps over the macro columns, M5 straps at
       1.08 um that meet the statistics macros' and banks' M4 rails, and core M5 straps at 2.7 um.
     - ``signoff`` ir with those sources from the first placed database on
   * - R8
     - The stage budget counted 850 ps of logic, ignoring the scan flop's clock-to-output and
       setup.
     - minor
     - About 790 ps per stage, 650 ps after a macro.
     - placed timing at SS
   * - R9
     - Sizing the outline from the plain netlist started placement near 50% once scan and the
       macro hold buffers were added.
     - minor
     - The outline is sized from the scan-swapped netlist, with channels of at least 6 um at the
       macro pin faces.
     - floorplan check on the placed database
   * - R10
     - Separate trees for ``clk`` and ``axi_clk`` differed by about 230 ps of insertion, so the
       handshake bits needed hold chains.
     - minor
     - The ``axi_clk`` tree gets a trunk matched to the mean insertion of the ``clk`` tree.
     - skew script and hold at FF on the routed database
   * - R11
     - An AXI read of a statistics entry with no hit in the window returned the previous
       window's sums.
     - minor
     - Entry valid bits apply on the AXI path too.
     - ``stats``: window with unhit points
   * - R12
     - If "drained" meant the last word accepted, back-to-back frames with ``llr_ready`` high
       dropped every other frame.
     - minor
     - A half is drained once all 256 reads are issued, the current cycle's included.
     - ``workload``: zero drops at 24 LLRs per cycle
   * - R13
     - Absolute crossbar selects tied a profile to one subcarrier.
     - minor
     - A select ``s`` of subcarrier ``c`` names input ``(s + 12c) mod 24``.
     - ``workload``: one leaf's profile on both subcarriers
   * - R14
     - A phasor of +1.0 is +128, which wraps to -128 at ``theta = 0``.
     - minor
     - The table is scaled to plus and minus 127.
     - ``phase``: the four quadrant points
   * - R15
     - A core reset could answer SLVERR for a write that had been performed.
     - minor
     - The core reports its acknowledge and its reset state together, and its acknowledge is
       not cleared while the request is up.
     - ``axi_reset``: core reset in each cycle of a write's hand-off
   * - R16
     - Refreshing a running leaf's profile cleared a locked loop, which could relock in another
       quadrant.
     - minor
     - The loop is cleared only when the leaf number changes.
     - ``loop``: same-leaf switch during lock
   * - R17
     - A window started while updates were in flight inherited old sums through the last writes
       and the forwarding.
     - minor
     - A window epoch travels with each update.
     - ``stats``: restart with the same point hit around it
   * - R18
     - A new request for the same subcarrier during the staged commit (weight at ``t + 2``,
       constants at ``t + 3``, shifts at ``t + 7``, selects at ``t + 9``) overwrote the pending set,
       so the frame got one leaf's weight and constants and another's shifts and selects.
     - serious
     - The pending set is locked from the commit's start to its last group. A request that the
       lock holds is copied afterwards (block specification, Leaf switches, gives the edges).
     - ``switch_window``: requests from 12 cycles before to 15 cycles after a commit's start
