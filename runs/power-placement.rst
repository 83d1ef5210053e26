Power at placement
==================

``scripts/power/power.sh`` ran on the first placed database (place-1's ``3_place.odb``) with
placement estimates of the wires, at the typical corner. Each run simulates the placed netlist in
Verilator and dumps activity over one sector period of 32,826 core cycles, from the first decision
beat of sector 0 to that of sector 1, so that one estimator pass falls in the window. Idle uses a
window of the same length after reset.

.. list-table::
   :header-rows: 1

   * - run
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - standard cells (mW)
     - ratio
     - target
   * - ``workload``, four reads
     - 6.973
     - 6.492
     - 0.046
     - 13.512
     -
     -
   * - ``two_reads``
     - 4.459
     - 4.201
     - 0.052
     - 8.712
     - 64.5%
     - at most 65%
   * - ``idle``
     - 0.084
     - 0.000
     - 0.061
     - 0.145
     - 1.1%
     - at most 15%

Every pin was annotated (199,534). The SRAMs add 10.2 mW from their Liberty, the same in every run,
and are left out of the ratios.

The two-read ratio passes by half a point. Without a clock tree the clock net's own power falls in
no cell, so idle is understated here, and the routed database is the one that counts. A quick flat
netlist without parasitics gave 66.4%, which would fail. The remaining levers in the plan are the
half-rate update of the older survivor columns and more gating of control registers.

The script was seen to fail on a bad input: with the four-read activity given as the two-read run it
reported 100% and ``POWER FAIL``, and with a wrong scope it annotated no pin and failed.
