===============================
IR estimate on the placed block
===============================

``signoff run signoff/dmp.toml --only power,ir -D stage=detail_place`` stopped on the placed
database of run p5:

.. code-block:: text

   ERROR power        0 of 1 items passed, 240 s
           error run: extraction found no routed net
   ERROR ir           0 of 1 items passed, 240 s
           error run: extraction found no routed net

Sign-off's analysis needs routed wires, so until the block is routed we estimate the drop with
``make ir-estimate`` (``scripts/ir_estimate.tcl``). It runs OpenROAD's static analysis on the
placed database with every net toggling at 0.2 of the clock, the macros at the specification's
6, 4 and 5 mW, and sources on the M7 straps.

.. code-block:: text

   Total                  2.36e-01   1.11e-02   2.09e-03   2.50e-01 100.0%
   Worstcase IR drop: 5.34e-02 V      (VDD, 8.48 %)
   Worstcase IR drop: 3.43e-02 V      (VSS, 5.45 %)

Both rails are over the 3% limit. Sequential internal power is 194 mW of the 250 mW, because a
uniform activity of 0.2 ignores the clock gates, so the figure overstates the workload's power.
The estimate does not use the 20 um feed points of ``signoff/dmp.toml``. It is not a sign-off
figure, and finding where the drop concentrates is the next step on the grid: the statistics
column and the banks are the expected places (review finding R7).
