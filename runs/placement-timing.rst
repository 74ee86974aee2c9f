==========================================
Placement timing: from -261 ps to -2.7 ps
==========================================

The first placement of the full design missed 1.0 GHz at SS by 261 ps, with 942 failing
endpoints. We read the worst path of every endpoint group and found three causes. None was a
stage that held too much logic by the plan's budget.

Ripple adders from ABC
   Synthesis mapped with ``abc -D 1000``. ABC sees neither wires nor the macros' 240 ps
   clock-to-output, so at the full period it recovered area by turning adders into ripple chains.
   The statistics sum after the macro read was a chain of 15 ``MAJx2`` cells:

   .. code-block:: text

      240   240 ^ g_lane[3].u_stats.u_ram.u_macro/rdata_out[41] (fakeregfile_64x64)
       59   327 v _096847_/Y (AO22x1_ASAP7_75t_R)
       51   378 v _096848_/Y (MAJx2_ASAP7_75t_R)
      ...
       29   947 v _096860_/Y (MAJx2_ASAP7_75t_SL)
     1192        data arrival time         -245 slack (VIOLATED)

   Mapping at half the period kept the parallel adders. Before placement the worst slack went
   from -201 ps to -4 ps, with 3% fewer cells (74,648 against 76,833) and an SLVT share of 19.8%
   against 10.6%.

The port valid in the loop clear
   ``rst_n`` (500 ps input delay) and ``eq_sym_valid`` (400 ps) reached the phasor registers,
   theta, the integrator and two clock-gate enables through the commit decision:

   .. code-block:: text

      500   500 ^ input external delay
        3   503 ^ rst_n (in)
      ...
      206  1176 v _103177_/Y (OA211x2_ASAP7_75t_SL)
     1177        u_derotator.phasor[7] D          -230 slack (VIOLATED)

   The symbol path now forms the commit and clear conditions a cycle ahead in registers, so the
   port's valid meets one AND gate and one mux level. No clock-gate enable depends on a port.
   The level errors of the statistics are computed for all eight levels beside the compares and
   selected by the decision, which took the error off the decision path (-219 ps).

Weak drivers after placement
   With the two fixes above the worst paths were weak cells on long placed nets (an ``INVx1``
   at 110 ps, an ``OR3x1`` at 187 ps). The detailed-placement stage now runs ``repair_timing``
   after ``repair_design``:

   .. code-block:: text

      [INFO RSZ-0039] Resized 123 instances.
      [INFO RSZ-0038] Inserted 725 buffers in 289 nets.
      [INFO RSZ-0051] Resized 165 instances: 69 up, 1 up match, 0 down, 95 VT

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
   * - p1
     - first placement
     - -261.4
     - -89.6
     - 942
   * - p2
     - ABC at half the period
     - -344.6
     - -40.4
     - 237
   * - p3
     - setup repair at placement
     - -7.5
     - -0.014
     - 4
   * - p4
     - symbol path fixes
     - -2.7
     - -0.003
     - 2

The worst slack of p2 is worse than p1 because the port paths to the phasor registers remained
while the datapath improved. Global placement is not timing-driven: it took 14 minutes
against 1 minute, and the repair after it closed the gap. Hold was +17.6 ps at SS with ideal
clocks in every run. Hold at FF, the clock tree and routing have not been run.
