First synthesis and the number of states
========================================

We synthesized the full RTL at ``STATES = 8`` to count cells before choosing the trellis size.
A quick flat Yosys run with LVT logic gave 42,842 cells, 7,100 flops and 264 clock gates. The
flow's own synthesis of the later RTL, with the units kept as modules and the adder map left
empty, gave these figures (``build/flow/reports/asap7/mrd/base/synth_stat.txt``):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - ``mrd_noise_estimator`` without its store
     - 14,779
     - 1,969
   * - ``mrd_branch_metric``
     - 11,721
     - 1,388
   * - ``mrd_whiten``
     - 7,294
     - 849
   * - ``mrd_sample_fifo``
     - 6,722
     - 1,073
   * - ``mrd_registers``
     - 6,702
     - 799
   * - ``mrd_acs``
     - 2,399
     - 284
   * - ``mrd_survivor``
     - 1,931
     - 273

The whole design came to 54,328 cells, of which 2,637 were synthesis buffers, and 7,460 flops.
A trial with ``STATES = 4`` on a scratch copy of the RTL gave 42,147 cells and 5,573 flops.

Eight states give 53,853 placed cells, 3,900 above the estimate of 50,000 in the requirements.
Four states would place at about 42,000, 8,000 below. We keep eight states, which is nearer and is
also the planned size.

The estimator is the largest unit. Its sample store replaced the plan's shift line, which would
have had 1,728 flops clocked on every position, and each cross-product is kept in carry-save form
across a stage to meet the clock. The register file is large because of the read multiplexer over
the 420 bytes of results.
