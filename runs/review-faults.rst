Faults against the high review findings
=======================================

For each high finding of the design review that names a bench run, we took the fix out of a copy
of the RTL and ran the named run. The RTL, the bench and the cases were not changed. Each change
is a few lines, and ``tests/faults/review_faults.sh`` applies the six of the table to fresh
copies under ``build/faults/review``, builds them with Verilator, runs the named runs and fails
unless every one of them fails. Findings named as arguments are checked alone. It prints one line
per finding and takes about 13 minutes, with two builds of two threads at a time. R5 is covered by
power runs and has no bench run. R4b is a second fault against R4, found by the search described
below.

The script shares its build and run steps with ``tests/faults/port_faults.sh`` through
``tests/faults/fault_runs.sh``. At commits ba8ad1a and 97f4f99 it printed ``FAILED`` for all six
findings with the failure lines of the table, in two calls (the five others, then R2 alone).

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
   * - R4b
     - The reset is taken out of the clock gate enables of the decision packer's bit counter and
       bytes and of the decision output register.
     - ``core_reset``
     - ``case resets sector 1 decision beat 0 of 128: got tdata 8300b1be tlast 0, expected
       f5d58300 tlast 0``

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

We first took the reset out of the clock gate enables of the packer's bytes, the bit counter of
the packer and the output register, which is fault R4b above. ``core_reset``, ``workload`` and
``scripts/xcheck.sh`` all passed on that copy.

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

The bench check is now written. ``core_reset`` holds ``m_axis_tready`` low in mid-sector until
``s_axis_tready`` has stayed low for 200 cycles with a beat offered. The Decision stream section
of the interface specification says that backpressure stops the detector before the sample stream,
so nothing moves inside the block when the core reset comes. Sector 1 follows the reset, and its
decisions are compared with the model's. In our runs the streams stopped after 652 cycles of
``m_axis_tready`` low. On the R4b copy the first beat of sector 1 fails as in the table: its low
16 bits are left over from sector 0 and its high 16 bits are sector 1's first 16 decisions, so the
bit counter rested at 16. The unchanged bench had passed on the same copy (``R4b SURVIVED
core_reset: BENCH PASS``). The new check adds 34 us of simulated time to ``core_reset`` and needs no
estimator readout, because the two earlier resets of the run cover the estimator.

Only the bit counter's gate shows at the ports. A copy with the reset taken out of the byte and
output register gates alone passes ``core_reset`` with the new check. The stale bytes are
overwritten before their beat is complete, and the output register is reloaded before
``m_axis_tvalid`` rises again. The four-state check catches the output register's gate.

Two other changes pass every run we tried, and we hold both to be equivalent to the RTL:

* With the reset taken out of the clock gate enable of the path metrics, ``core_reset`` and
  ``scripts/xcheck.sh`` pass. The step registers of the add-compare-select array have no reset
  branch by design, so the reset only gave them a clock edge, and a sector's first step does not
  read the metrics.
* With the first tree stage of the survivor clocked on every cycle instead of on a step,
  ``stalls``, ``stalls_long`` and ``workload`` pass. The stage is one register deep and is read
  only in the cycle after a step, when it holds that step's values either way.
