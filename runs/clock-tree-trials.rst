=========================
Clock tree trials t3-t15
=========================

Run r3's tree failed sign-off's clocks check: 164.5 ps of clock-pin slew at TT against 60 ps, and
39 port registers of ``clk`` more than 50 ps from the mean arrival at SS (worst 58.9 ps). Reading
its clock nets on the final database with the extracted parasitics showed the causes.

- The builder clusters the 114 clock gates of ``clk`` in groups of up to four over 94 um, and the
  251 ungated registers in clusters of 30 over 50 um, so the upper nets of both trees ran up to
  207 um (HPWL) and their pins saw up to 223 ps at SS.
- The SRAM clock buffers hung on those upper nets with 24 to 107 um of wire each, four of them on
  one net.
- The ports drive 83 to 88 um of wire to the roots at the centre of the sinks (187 ps at SS).
- The groups of registers below the clock gates arrived from 321 to 410 ps at SS. The builder's
  balance of gated subtrees against the rest is coarse, and the port registers of ``eq_err`` sat
  in the latest groups.

Each trial ran the clock tree stage on run r4's placement (commit 148f61c, the same outline and
grid as now) and read the tree at SS on placement estimates with a scratch script: the spread of
register arrivals, the worst port register against the mean (port registers found from timing paths
to and from the ports, 298 of them, fewer than sign-off's 490), and the slew at every clock pin.
These estimates matched run r3's extracted slews within 10% on the nets compared.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - mean (ps)
     - skew (ps)
     - worst port register (ps)
     - pins over 60 ps
     - worst slew (ps)
   * - t3
     - stock settings of run r3 (``-balance_levels`` changed nothing)
     - 383.3
     - 140.0
     - 76.5 (36 over 50)
     - 168
     - 238.1
   * - t4
     - clusters of 16 within 30 um, gate clusters of 4 within 30 um
     - 381.8
     - 169.7
     - 92.0 (81)
     - 190
     - 391.4
   * - t6
     - clusters of 12 within 20 um, gates 2 within 20 um, BUFx12f leaves
     - 399.1
     - 117.4
     - 53.1 (3)
     - 397
     - 303.3
   * - t7
     - repeaters every 25 um
     - 411.1
     - 156.3
     - 51.5 (1)
     - 124
     - 186.8
   * - t9
     - repeaters every 40 um
     - 387.9
     - 118.4
     - 50.9 (1)
     - 179
     - 192.1
   * - t11
     - t9, then slew repair by a buffer for the far half of each slow net, and one delay
       buffer a round for early groups
     - 504.1
     - 261.0
     - 152.6 (29)
     - 54
     - 187.7
   * - t12
     - t11 with port buffers, more rounds and several delay buffers at once
     - 439.4
     - 208.8
     - 128.4 (20)
     - 7
     - 76.2
   * - t13
     - copies of a slow net's driver in place of the far-half buffer
     - 426.3
     - 160.0
     - 54.1 (1)
     - 29
     - 207.5
   * - t14
     - t13 with repeaters from the ports to the roots, larger clock gates, and a far-half buffer
       only below a gate
     - 392.5
     - 145.3
     - 41.3 (0)
     - 8
     - 87.4
   * - t15
     - t14, then far-half buffers for the nets still slow after eight rounds
     - 393.5
     - 164.0
     - 73.4 (19)
     - 5
     - 75.2

Trials t5 (t4 with ``-balance_levels``), t8 and t10 (repeaters with small clusters) gave no better
figures and are left out of the table. Three trials stopped in the script: one with
``EST-0104 inconsistent parasitics state`` after ``insert_buffer`` on a port net between parasitic
estimates, one on a clock gate's output pin, which has no ``A`` input, and one with ``EST-0104``
after ``replace_cell`` of a clock gate. The stage now swaps masters and makes copies in the
database, and puts the port buffers in before the first estimate. A trial that put a buffer in
front of the far half on every net above the leaves reached a mean insertion of 581 ps and was
stopped.

Trial t14 is the stage as committed. A buffer in front of part of a net's sinks makes those sinks
one stage late, which no delay at the other groups can take back within the port budget (t11,
t12, t15), while a copy of the driver keeps every sink at its depth. The nets still over 45 ps in
t14 are upper nets whose copies moved the long wire to the net above: the ungated registers' root
(192 um, 87.4 ps) and two copies on it, and the root of the LLR buffer's output gate (101 um,
60.2 ps). At about three quarters of these figures at TT, as in run r3, a few pins may still be
over sign-off's 60 ps, and the closing run reads them on extracted wires.
