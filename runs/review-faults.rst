Faults against the high review findings
=======================================

For each high finding of the design review that names a bench run, we took the fix out of a copy
of the RTL and ran the named run. The RTL, the bench and the cases were not changed. Each change
is a few lines, and ``tests/faults/review_faults.sh`` applies the five of the table to fresh
copies under ``build/faults/review``, builds them with Verilator, runs the named runs and fails
unless every one of them fails. It prints one line per finding and takes about 12 minutes, with
two builds of two threads at a time. R5 is covered by power runs and has no bench run.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 44

   * - finding
     - change made
     - run
     - failure line seen
   * - R1
     - The sequencer loads the reader's lane mask from the input stream's current beat instead of
       the mask kept with the buffer half.
     - ``masks``
     - ``case masks sector 7 decision beat 0 of 2: got tdata 55552aaa tlast 0, expected 55550000
       tlast 1``
   * - R2
     - The estimator's sample store is read 53 cycles after each write, which is the distance of a
       decision from its sample when no position waits, instead of once per decision.
     - ``stalls_long``
     - ``estimator loop: estimator block 0, register 0100 reads 3a, expected 5c``
   * - R3
     - The survivor flushes 48 bits after every sector's last step instead of ``min(N, 48)``.
     - ``lengths``
     - ``Assertion failed in ...u_sample_fifo.occupancy_within_entries``
   * - R4
     - The reset is taken out of the clock gate enable of the estimator's cross-product sums, so
       the sums keep their values through a core reset.
     - ``core_reset``
     - ``XPROD_0 cleared by core reset: register 0100 reads 79, expected 00``
   * - R10
     - A core reset clears the register file's acknowledge and read data and sets its refused
       flag.
     - ``core_reset``
     - ``read during core reset: status PENDING, expected REFUSED``

Notes on the failures:

* R2: the same copy passes ``workload`` and fails ``stalls`` (``register 0100 reads 04, expected
  5c``), so the fault shows only when positions wait, as the finding describes.
* R3: the first failure comes from an assertion in the RTL, whose occupancy limit the extra pops
  break. Built without assertions, the copy fails on the bench's own check: ``case lengths sector
  0 decision beat 0 of 1: got tdata 00000000 tlast 0, expected 00000001 tlast 1``.
* R1: sectors 0 to 6 of ``masks`` pass with this change. When the reader starts a long sector,
  the input stream still carries that sector, so the mask is right by chance. The first failure
  is sector 7, one of the 64-position sectors, which starts while a later sector's first beat
  already waits in the input stream.

Changes that the checks do not see
----------------------------------

We first took the reset out of the clock gate enables of the decision output, the bit counter of
the packer and the output register. ``core_reset``, ``workload`` and ``scripts/xcheck.sh`` all
pass on that copy.

* In both core resets of ``core_reset`` the decision stream is still moving. The bit counter held
  24 and 6 when the reset arrived, and a decision was valid in the first cycle of the reset. That
  cycle opens the gate while the reset is high, and the counter is cleared by chance. The bench
  would catch the fault with a core reset that comes after ``m_axis_tready`` has been low long
  enough (a few hundred cycles) for the credits to stop the reader and for the survivor to go
  quiet, so that the counter rests in mid-beat. The next sector's decisions are then compared as
  usual.
* In the four-state check an enable that is unknown before reset makes the gated clock go from 0
  to X, which the simulator takes as a rising edge, so the flop takes its reset branch without the
  reset in the enable. With a copy of the clock gate model that takes an unknown enable as closed
  (``(ENA === 1'b1) | (SE === 1'b1)``), the unchanged RTL passes (``XCHECK PASS 1223 checks``) and
  the copy fails (``XCHECK FAIL core reset: core control output unknown tready=0 tvalid=0
  tlast=x``). The simulation model of the clock gate now works that way, and
  ``tests/faults/xcheck_faults.sh`` shows the four-state check catching such a gate.

The bench check with a quiet survivor before the core reset is not written yet, so the bench alone
still misses this fault.

Two other changes pass every run we tried, and we hold both to be equivalent to the RTL:

* With the reset taken out of the clock gate enable of the path metrics, ``core_reset`` and
  ``scripts/xcheck.sh`` pass. The step registers of the add-compare-select array have no reset
  branch by design, so the reset only gave them a clock edge, and a sector's first step does not
  read the metrics.
* With the first tree stage of the survivor clocked on every cycle instead of on a step,
  ``stalls``, ``stalls_long`` and ``workload`` pass. The stage is one register deep and is read
  only in the cycle after a step, when it holds that step's values either way.
