Bench, coverage, mutants and gate-level simulation
==================================================

The sign-off tool ran the testbench's eleven runs on the RTL and on the synthesized netlist.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 17 s
   PASS  bench        15 of 15 items passed, 77 s
   figures: bench_sector_cycles=33340
   PASS  coverage     3 of 3 items passed, 125 s
   PASS  mutants      2 of 2 items passed, 542 s
   PASS  size         2 of 2 items passed, 33 s
   OPEN  gatesim      11 of 12 items passed, 238 s

One 32,768-position sector at four reads takes 33,340 core cycles from its first accepted beat to
its last decision beat, against the limit of 36,000.

Gate-level simulation
---------------------

The first gate-level run failed every run from a random start: the bench counted the ring reset as
active from the first edge, because its history of ``ring_rst_n`` started at zero, and a flop that
started at 1 then showed ``ring_out_valid`` high. The bench now counts reset edges from real
samples. All eleven runs then passed on the synthesized netlist. The twelfth item, the final
netlist, waits for the routed database.

Mutants
-------

The first draw left six survivors. Four got new tests (a counted estimator sector starting at a
store index with bit 2 set, zero-sample sectors that drop a lane used by the sector before, frames
longer than the ring node's byte counter, and a ring reset released in mid-frame). Two remain, and
each changes no output for any input:

* the (3,2) cross-product enable stuck at 1: an unused lane's residual register holds zero
  throughout a counted sector, so the product adds zero;
* the whitening row 0 gate stuck open: the extra loads happen only in sectors without lane 0, whose
  row sum is then always 64 and rounds to the zero already held.

After the new tests the tool caught 29 of 30 mutants over all modules and 19 of 20 in control logic.

Estimator lane gates on the control clock
-----------------------------------------

The estimator's lane gates now hang on the control clock, each with the enable of its pattern gate
ANDed into its own, instead of below the pattern gate. The change is meant to be cycle-equivalent,
so we ran the function checks and the four-state reset check on it with the bench unchanged:

::

   signoff run signoff/mrd.toml --only lock,design,bench,coverage,mutants --out build/verif2/signoff-fn -j 4
   XCHECK_OUT=build/verif2/xcheck scripts/xcheck.sh

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 20 s
   PASS  coverage     3 of 3 items passed, 154 s
   PASS  bench        15 of 15 items passed, 158 s
   PASS  mutants      2 of 2 items passed, 502 s
   XCHECK PASS 1223 checks

Coverage reached 795 of 795 lines and 322 of 322 branches. The mutant draw is the same as before,
with 29 of 30 caught over all modules and 19 of 20 in control logic, and its two survivors are the
two described above. The run took 8 min 25 s on four cores and the four-state check 1 s.

Core reset with the streams stopped
-----------------------------------

``core_reset`` has a third core reset in mid-sector. The decision stream is held until the sample
stream has been stopped for 200 cycles, which by the Decision stream section of the interface
specification means that the detector has stopped before it. The reset then comes, and sector 1
is sent after it and its decisions are compared with the model's. The check and the fault it was
written for are in ``review-faults.rst``. The same run then gave:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 15 s
   PASS  coverage     3 of 3 items passed, 132 s
   PASS  bench        15 of 15 items passed, 179 s
   PASS  mutants      2 of 2 items passed, 461 s

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - bench before
     - bench with the stopped reset
   * - ``core_reset`` simulated time
     - 181.2 us
     - 215.5 us
   * - ``core_reset`` checks
     - 3,840
     - 4,415
   * - all eleven runs, simulation time in the tool
     - 21.9 s
     - 20.0 s
   * - lines covered
     - 795 of 795
     - 795 of 795
   * - branches covered
     - 322 of 322
     - 322 of 322
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - whole run on four cores
     - 8 min 25 s
     - 7 min 43 s

The simulation times differ by less than the load on the machine moves them, and ``core_reset``
took 4.5 s against 4.4 s of wall time. Coverage already passed by a wide margin, so no test was
added for it, and CI now runs the coverage check with lock, design, bench and mutants. The checks
run side by side, and the whole run took about as long as the mutants alone. We have not timed a
CI run with it.

Lane gating
-----------

Sign-off's mutant run leaves two mutants alive (96.7% of all, 95% of control): the noise
estimator's cross-product pair (3,2) counting whatever lanes are used, and the whitening's row 0
output register clocked at every position. Both give the same outputs at the ports, because an unused
lane's operands are zero and the extra edges load the same values, yet both break the specified
clock gating of unused lanes. Sign-off's bench may not look inside the design (a probe of
``dut.u_whiten`` in ``tb/mrd_tb.sv`` failed its ``design`` check as ``bench/inside``), so the check
is a harness of its own around the unchanged bench, as the power and scan harnesses are:
``tb/harness/mrd_lane_gate_harness.sv``, built and run by ``scripts/lane_gating.sh``
(``make lane-gating``). It watches 122 lane and lane-pair clock gates in the input stream, window
buffer, whitening, branch metrics and noise estimator. From the first position of a sector that
leaves a lane unused until the next sector, each such gate may pass one edge (the load of zero at
the first position; none in the estimator after its clear), reset and clear edges aside. A run in
which no sector leaves a lane unused fails, since it checked nothing.

Verilator, one thread, the bench tests ``masks`` and ``two_reads`` (about 5 minutes to build and
run both):

.. list-table::
   :header-rows: 1

   * - RTL
     - ``masks``
     - ``two_reads``
   * - as committed
     - pass, 34 gates checked, at most 1 edge in a sector
     - pass, 67 gates checked, at most 1 edge
   * - pair (3,2) enable held open
     - pass
     - **fail**: estimator product (3,2), 4,096 edges in a sector
   * - whitening row 0 gate held open
     - **fail**: row 0 output, 1,500 edges in a sector with lane 0 unused
     - pass

The bench itself passed in all four mutant runs. ``tests/faults/lane_gating_faults.sh`` plants both
mutants in copies of the RTL and requires the check to pass on the design and to fail on each; CI
runs it. Sign-off's own mutant figures are unchanged (the two still count as survivors there),
since its mutants are judged by its bench alone.

Not covered then: no test case leaves lane 0 or lane 1 unused in a counted sector, so the
estimator's 40 gates of those lanes were never in a window and were not checked.

A third run for lanes 0 and 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check now has a third run, ``upper_reads``: one counted sector of 8,192 positions read with
lanes 2 and 3 only (mask 1100), written by ``model/gen_cases.py --harness upper_reads`` into the
check's own folder and run there by the bench's ``two_reads`` test, which reads its case from
``tests/cases`` under the folder it runs in. It is not one of the bench's cases, so sign-off's bench,
coverage and mutants do not see it. The bench checks its decisions and estimator results against
the model as for any case. The check also passes only when each of the 122 gates was in an
unused-lane sector of at least one run, from the list of unchecked gates that every run prints.

Verilator, one thread, on the RTL of the release commit with the new scripts (about 4 minutes to
build, a few seconds per run):

.. list-table::
   :header-rows: 1

   * - RTL or case
     - ``masks``
     - ``two_reads``
     - ``upper_reads``
     - check
   * - as committed
     - pass, 34 gates checked
     - pass, 67 gates checked
     - pass, 67 gates checked
     - **pass**, all 122 gates checked in some run
   * - pair (3,2) enable held open
     - pass
     - fail
     - pass
     - **fail**: estimator product (3,2), edge 1 while its lane is unused
   * - whitening row 0 gate held open
     - fail
     - pass
     - fail
     - **fail**: whitening row 0 output, edge 2 while its lane is unused
   * - pair (1,0) enable held open
     - pass
     - pass
     - fail
     - **fail**: estimator product (1,0), edge 1 while its lane is unused
   * - as committed, with the ``upper_reads`` sector read with mask 0011 instead
     - pass
     - pass
     - pass
     - **fail**: 40 of the 122 gates not checked in any run

The first four rows are ``tests/faults/lane_gating_faults.sh`` (CI's lane-gating step); the pair
(1,0) fault is new there and only the new run catches it. The last row was run once by hand on a
copy of the repository, to see the census fail.

Faults at the ports that the bench let pass
-------------------------------------------

Three one-line faults passed every run of the bench at commit af2a59f, and so every CI step that
runs it. Each was applied to a copy of the RTL and the eleven runs of that commit were run on it,
with ``tests/faults/port_faults.sh`` on a checkout of af2a59f and every run named: all eleven
passed on each copy. The RTL was not changed; the bench and the cases now have a test for each.

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - fault
     - change
     - why no run failed
     - new test
   * - P1
     - ``rtl/mrd_ring_node.sv``: ``if (slot_rdata)`` before the status load becomes
       ``if (!(slot_rdata))``, so byte 9 reports the outcome one ring cycle before the one that
       byte 8 took
     - with the core clock running the core acknowledges by cycle 7 (Register ring section of the
       interface specification), long before byte 8, so both cycles see the same outcome
     - ``registers``: 79 reads of ID with the core clock stopped from before byte 0 until a start
       0.7 ns later each time, from 10 to 65 ns after byte 0. Each must be DONE with ID's value or
       PENDING with 0, no DONE may follow a PENDING, and both must be seen. A write reported PENDING
       must still be performed
   * - P2
     - ``rtl/mrd_stream_out.sv``: the port reset's clear of the output's ``out_valid`` removed, so
       ``m_axis_tvalid`` stays up until the synchronized reset clears it one edge later
     - the port monitor checked ``tvalid`` and ``tready`` from the fifth core edge after
       ``core_rst_n`` falls; the Resets section allows a transfer only up to the third
     - the monitor checks both low from the fourth edge after the fall, and after the rise
       ``tvalid`` through the third edge and ``tready`` through the fourth (a beat can be taken from
       the fifth). Where the port changes at a clock edge, the window starts one edge later and
       ends one earlier, since the synchronizer may have seen either first
   * - P3
     - ``rtl/mrd_survivor.sv``: a node of the best-state tree whose right child wins takes the
       decision bit of node ``2k - 1`` instead of ``2k + 1``
     - in the cases the paths into all eight states hold the same bit at the decision depth, so
       any state's bit is the best state's
     - case and run ``noise``: a sector of 4,096 positions at four reads and one of 2,048 at two, of
       the channel's noise alone with no written signal, as read from an erased part of the track.
       At 3,295 of the first sector's 4,048 decisions from the best state's path, and 1,254 of the
       second's 2,000, some other state's path holds the other bit (``tests/cases/noise/meta.txt``).
       ``model/gen_cases.py`` fails the case if that share falls below 10% in a sector

The census check was seen to fail on a case without that property: a probe (a script outside the
repository) gave it the ``workload`` case through ``write_case``, and it stopped with ``workload case:
sector 0 has 0 of 32720 decisions where the states' paths disagree``.

For P3, a probe on the model (a script outside the repository) counted the same thing over the
seven other cases: the paths agreed at every emitted decision except 80 of ``masks``, in its
zero-sample sectors, and the fault changed none of them.

``tests/faults/port_faults.sh`` now applies the three faults to copies of the RTL, builds each with
Verilator and requires the named run to fail; CI runs it. Its engine is shared with
``tests/faults/review_faults.sh`` in ``tests/faults/fault_runs.sh``. At commit ba8ad1a it printed,
in 3 min 9 s with the three side by side::

   P1   FAILED registers: ... read of 0000 with status PENDING returned data 4d, expected 0;
   P2   FAILED core_reset: ... m_axis_tvalid is 1 at core cycle 14910, edge 4 after core_rst_n fell;
   P3   FAILED noise: ... case noise sector 0 decision beat 0 of 128: got tdata 44180018 tlast 0, expected 45555555 tla;

On the RTL as committed, ``registers`` saw 26 reads DONE (the last with the clock started 27.5 ns
after byte 0) and 53 PENDING (the first at 28.2 ns), and all twelve runs passed.
``signoff run signoff/mrd.toml --only lock,design,bench,coverage,mutants -j 6`` at ba8ad1a:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 86 s
   PASS  coverage     3 of 3 items passed, 88 s
   PASS  mutants      2 of 2 items passed, 256 s

``signoff run signoff/mrd.toml --only gatesim -j 2`` at ba8ad1a, on the synthesized netlist that
this machine's flow had just rebuilt from the same RTL, passed 12 of its 13 items: each of the twelve
runs on that netlist from three random starts and from all ones. The thirteenth, the final netlist,
ended as ``ERROR`` with ``files.odb: there is no file
build/flow/results/asap7/mrd/base/6_final.odb``, since the flow had not reached it.

Coverage reached 801 of 801 lines and 326 of 326 branches, as at af2a59f. The mutant draw and its two
survivors are the same as on the bench before, 29 of 30 caught over all modules and 19 of 20 in
control logic. The twelve runs took 17.5 s of simulation in the tool, against 14.3 s for the eleven
before (the new ones beside a flow run, the earlier ones not): ``registers`` 3.0 s (2.2), ``core_reset`` 3.4 s (2.9) and ``noise`` 0.5 s.

The same weakness on the ring side, found by reasoning and shown by a probe: the ring monitor also
starts its reset check at the fifth ring edge after ``ring_rst_n`` falls. With ``& ~rst_port`` taken
out of ``ring_out_valid``'s load in ``rtl/mrd_ring_node.sv``, ``ring_reset``, ``core_reset`` and
``registers`` all passed; the same fault on ``s_axis_tready`` in ``rtl/mrd_stream_in.sv`` fails
``core_reset`` at edge 4, as P2 does. The next section mends the ring monitor.

Reset windows of the ring monitor
---------------------------------

The ring monitor set its reset window only from the fifth ring edge that saw ``ring_rst_n`` low and
ended it at the rise, and it checked forwarding only where the last seven edges had all seen the
port high, so from the seventh edge after the rise and never in the edges before the reset acts. The
core monitor's protocol checks (a held beat stays unchanged, no unknown control output) were off
from the first edge that saw ``core_rst_n`` low, although the logic is not in reset until the third.
The RTL was not changed; the bench now has:

* ``ring_out_valid`` low at every edge from the fourth after ``ring_rst_n`` falls up to the third
  after it rises (Resets section of the interface specification), with the core monitor's slack of
  one edge at each end where the port changes at a clock edge;
* the forwarding check wherever neither load behind the sampled value was in reset: up to the third
  edge after the fall and from the fourth after the rise, once a first ring reset has run its course.
  Bytes taken in reset and the rest of their frames are expected dropped, as before;
* the core monitor's held-beat and unknown-output checks up to the third edge after ``core_rst_n``
  falls (the second where it fell at an edge), and from the first edge after the rise;
* in ``ring_reset``, a check that each of the six resets cut in mid-frame began its window right
  after an edge that saw ``ring_out_valid`` high, so that the cut case stays exercised.

Two faults were added to ``tests/faults/port_faults.sh``. P4 is the probe above: in
``rtl/mrd_ring_node.sv``, ``ring_out_valid <= forward_valid & ~rst_port;`` becomes
``ring_out_valid <= forward_valid;``. P5 takes the port reset from the synchronizer's first stage
(``rst_port = ~stage1 & ~test_mode`` in ``rtl/mrd_reset_sync.sv``), so that every port flop is
cleared one edge before the logic may stop a transfer. Before the change, on a copy of the tree at
6069078 with the new script, P4 ran ``SURVIVED ring_reset: BENCH PASS``; P5, built by a probe script
outside the repository with the same copy's bench, passed ``ring_reset`` and ``core_reset``. After it, the script printed, with the
five side by side::

   P1   FAILED registers: ... read of 0000 with status PENDING returned data 4d, expected 0;
   P2   FAILED core_reset: ... m_axis_tvalid is 1 at core cycle 14910, edge 4 after core_rst_n fell;
   P3   FAILED noise: ... case noise sector 0 decision beat 0 of 128: got tdata 44180018 tlast 0, expected 45555555 tla;
   P4   FAILED ring_reset: ... ring_out_valid is 1 at ring cycle 2418, edge 4 after ring_rst_n fell;
   P5   FAILED core_reset: ... m_axis_tvalid withdrawn without tready at core cycle 14909;
        ring_reset: ... ring_out_valid 0 at ring cycle 2417, ring_in_valid two cycles before was 1 ...

On the RTL as committed, ``signoff run signoff/mrd.toml --only lock,design,bench,coverage,mutants
-j 4`` with the amended bench, beside the flow's clock power ECO:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 14 s
   PASS  coverage     3 of 3 items passed, 159 s
   PASS  bench        16 of 16 items passed, 159 s
   PASS  mutants      2 of 2 items passed, 357 s

Coverage stayed at 801 of 801 lines and 326 of 326 branches, and the mutants at 29 of 30 over all
modules and 19 of 20 in control logic, with the same two survivors.

The full sign-off at 63739a4 ran the amended bench with the rest of the flow: its gate-level
simulation passed all twelve runs on the synthesized and on the final netlist, each from three random
starts and from all ones (runs/signoff.rst, "The run at 63739a4: the amended bench on a rebuilt
build folder").
