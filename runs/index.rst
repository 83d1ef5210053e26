Runs
====

One line per run of the flow. Figures are at the slow corner (SS, 0.63 V, 100 C) with scan flops,
clock gates, 5% derates and 33 ps setup uncertainty. Before the clock tree, clocks are ideal.
Area is standard-cell area without taps, and cells are placed standard cells without taps and
end caps.

.. list-table::
   :header-rows: 1

   * - run
     - synthesis
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS slow / fast (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
   * - place-1 (18:01)
     - working tree, not committed as such
     - detailed placement
     - -591.3
     - -10,197
     - -1.5 (fast)
     - 0.099 (placement)
     - n/a
     - 7,482
     - 53,216
   * - place-2 (18:49)
     - working tree, not committed as such
     - detailed placement
     - +51.7
     - 0
     - -0.3 (fast)
     - 0.099 (placement)
     - n/a
     - 7,533
     - 53,730
   * - place-3 (19:14)
     - working tree of 18:15, not committed as such
     - detailed placement
     - +56.5
     - 0
     - 9.7 / -0.6
     - 0.099 (placement)
     - n/a
     - 7,542
     - 53,853
   * - place-4 (19:46)
     - as place-3
     - detailed placement
     - +60.2
     - 0
     - 9.7 / -0.6
     - 0.099 (placement)
     - n/a
     - 7,542
     - 53,853
   * - place-5 (clean-checkout CI)
     - commit 8e76ce2
     - detailed placement
     - -18.1
     - -18.1
     - 9.6 / -0.7
     - 0.100 (placement)
     - n/a
     - 7,678
     - 55,262
   * - trial-route
     - placement of place-1, detector region removed
     - global routing; detailed routing stopped in its first iteration
     - -844.0 (stock tree, no repair)
     - -84,282
     - -963 (slow, scan shift)
     - 0 (global route)
     - 10,688 at 30% of the first iteration
     - n/a
     - n/a
   * - cts3
     - placement of 20:16, commit 8e76ce2's RTL
     - global routing
     - -70.4
     - -1,503
     - -166.3 / -111.6 (not repaired)
     - 0 (global route)
     - n/a
     - n/a
     - n/a
   * - base of 413f165, global route
     - commit 413f165 (frozen RTL)
     - global routing after the tree and repair
     - +0.1 (global-route parasitics)
     - 0
     - 29.8 / 10.1
     - 0 (global route)
     - n/a
     - 8,116
     - 58,268
   * - base of 413f165, full route
     - commit 413f165
     - detailed routing stopped at 70% of its second pass
     - n/a
     - n/a
     - n/a
     - n/a
     - 25,109 after the first pass, 14,489 at 70% of the second
     - n/a
     - n/a
   * - base of 413f165, one-pass route
     - commit 413f165
     - GDS and a full sign-off run
     - -7.8 (extracted, sign-off)
     - -12.4
     - 25.2 / 7.6
     - 0 (global route)
     - 25,109 (router)
     - 8,116
     - 58,268
   * - v3 of this session, global route
     - RTL of 413f165 with the estimator's read select
     - global route
     - -2.2
     - -2.2
     - +19.9 / +10.1
     - 0
     - n/a
     - 
     - 
   * - v3, full route
     - the same
     - detailed route stopped in pass 7 (11 violations after pass 6)
     - 
     - 
     - 
     - 0
     - 11
     - 
     - 
   * - v3, one-pass route
     - the same
     - sign-off
     - +0.5 (extracted)
     - 0
     - +15.3 / +3.7 (extracted)
     - 0
     - 19,871
     - 8,131 (sign-off)
     - 56,012 synthesized
   * - v4 (88faecb)
     - the same
     - global route; the detailed route stopped in pass 0 (DRT-0255, upper SRAM pins off track)
     - -1.4
     - -1.4
     - +24.5 / +10.0
     - 0
     - n/a
     - 8,220 (design area less the SRAMs, global route)
     - 
   * - v5 (a982a67), global route
     - the same
     - global route
     - -0.5
     - -0.5
     - +16.0 / +10.0
     - 0
     - n/a
     - 8,246 (design area less the SRAMs)
     - 
   * - v5, four router passes
     - the same
     - sign-off
     - +10.0 (extracted)
     - 0
     - +14.1 / +4.2 (extracted)
     - 0
     - 312 (router), 225 (sign-off)
     - 8,168 (sign-off)
     - 58,851 placed (sign-off)
   * - v5, route ECO of the named nets (flow of 6570566), not finished
     - the same
     - detailed route of the ECO: first pass 4,153, second 2,236 violations
     - n/a
     - n/a
     - n/a
     - 0
     - 4,153 after the ECO's first router pass
     - n/a
     - n/a
   * - v5b: v5 with the grid ECO, route as the router left it (flow of 6570566)
     - the same
     - sign-off
     - +10.3 (extracted)
     - 0
     - +14.1 / +4.3 (extracted)
     - 0
     - 312 (router), 225 (sign-off)
     - 8,168 (sign-off)
     - 58,851 placed (sign-off)
   * - v6: V5 rows in the floorplan, cluster relief in global placement (flow of 93acda9)
     - the same
     - global route
     - -0.8
     - -0.8
     - +21.1 / +10.0
     - 0
     - n/a
     - n/a
     - n/a
   * - v6 routed and signed off (commit 85fec9e, seven router passes)
     - the same
     - sign-off
     - +3.3 (extracted)
     - 0
     - +17.5 / +6.8 (extracted)
     - 0
     - 1 (router), 1 plus one M8 short (sign-off)
     - 8,149 (sign-off)
     - n/a
   * - v6 with the grid and timing ECOs (commit b016842)
     - the same
     - sign-off
     - +2.9 (extracted)
     - 0
     - +20.1 / +5.2 (extracted)
     - 0
     - 1 (router, ECO reroute), 1 (sign-off)
     - 8,151 (sign-off)
     - n/a
   * - v7 global route (commit 90dfc20; notch band, raised port registers)
     - a new one, same inputs as v6
     - global route
     - +0.1
     - 0
     - +22.6 / +10.1
     - 0
     - n/a
     - n/a
     - n/a
   * - v7 with the timing ECO, signed off (commit 90dfc20)
     - the same
     - sign-off
     - -2.2 (extracted)
     - -2.2
     - +23.3 / +6.5 (extracted)
     - 0
     - 4 (router), 0 after the ECO's reroute, 0 (sign-off)
     - 8,161 (sign-off)
     - 58,786 (sign-off)
   * - v7 with the threshold-voltage ECO, signed off (commit bea1b0c): SIGNOFF PASS
     - the same
     - sign-off
     - +4.6 (extracted)
     - 0
     - +23.3 / +6.5 (extracted)
     - 0
     - 0 (sign-off)
     - 8,161 (sign-off)
     - 58,786 (sign-off)
   * - v8 global route (commit 2b2f7bd; tree power steps, grid in the floorplan)
     - a new one, same netlist as v7
     - global route
     - -5.0
     - -8.8
     - +11.1 / +10.3
     - 0 (1 on M6 before the M6 adjustment)
     - n/a
     - n/a
     - n/a
   * - v8 with the ECOs, signed off (commit 98f5abc): SIGNOFF PASS
     - the same
     - sign-off
     - +11.7 (extracted)
     - 0
     - +13.7 / +9.6 (extracted)
     - 0
     - 2 (router), 0 after the ECO's reroute, 0 (sign-off)
     - 7,985 (sign-off)
     - 58,112 (sign-off)
   * - release attempt at 746922a (v8's flow, from an empty build folder): stopped in the timing
       ECO by an out-of-memory kill
     - a new one, identical to v8's
     - timing ECO
     - n/a
     - n/a
     - n/a
     - 0
     - the same router markers as v8 at every pass
     - n/a
     - n/a
   * - v9 (commit e969cb0; SRAM stacks of six cut columns), signed off: SIGNOFF PASS
     - v8's, taken over by identical content
     - sign-off
     - +11.5 (extracted)
     - 0
     - +11.9 / +8.7 (extracted)
     - 0
     - 10 (router), 0 after the ECO's reroute, 0 (sign-off)
     - 7,982 (sign-off)
     - 58,058 (sign-off)
   * - release run (commit 775f9ff, from an empty build folder): SIGNOFF PASS, and SIGNOFF PASS
       at the release bars
     - a new one, identical to v8's
     - sign-off
     - +11.5 (extracted)
     - 0
     - +11.9 / +8.7 (extracted)
     - 0
     - 10 (router), 0 after the ECO's reroute, 0 (sign-off)
     - 7,982 (sign-off)
     - 58,058 (sign-off)
   * - release 1.1, the run at e2fb8d1 (from an empty build folder; both sets of M9 straps as
       pins), its own parts completed by ``make signoff`` at fd02a9e: SIGNOFF PASS, every part passed
     - a new one, identical in its figures to the release run's
     - sign-off
     - +11.5 (extracted)
     - 0
     - +11.9 / +8.7 (extracted)
     - 0
     - 10 (router), 0 after the ECO's reroute, 0 (sign-off)
     - 7,982 (sign-off)
     - 58,058 (sign-off)
   * - d9d3411, routed database before the timing ECO (power and drop at SS)
     - as release 1.1 (the same router markers at every pass)
     - detailed route and route ECO; the full run stopped in the timing ECO's reroute
     - -5.1 (extracted)
     - -5.1
     - +11.3 / -0.4
     - not read
     - 10 (router)
     - not read
     - not read
   * - the run at 9bf6b4a (the flow of d9d3411 from its timing ECO on, leakage recovery, power and
       drop at SS): SIGNOFF PASS, two-read power 65.3% at SS (missed)
     - as release 1.1
     - sign-off
     - +10.1 (extracted)
     - 0
     - +11.35 / +8.25 (extracted)
     - 0
     - 10 (router), 0 after the ECO's reroute, 0 (sign-off)
     - 7,982 (sign-off)
     - 58,058 (sign-off)
   * - the run at d2f4a64 (the run at 9bf6b4a with the clock power ECO, from that stage on):
       SIGNOFF PASS, two-read power 64.9% at SS
     - as release 1.1
     - sign-off
     - +8.97 (extracted)
     - 0
     - +15.61 / +4.92 (extracted)
     - 0
     - 0 after the clock power ECO's reroute, 0 (sign-off)
     - 7,974 (sign-off)
     - 58,058 (sign-off)
   * - the run at 63739a4 (d2f4a64's flow from an empty build folder, with the amended bench):
       SIGNOFF PASS, every part of ``make signoff`` passed, every figure equal to d2f4a64's
     - as release 1.1
     - sign-off
     - +8.97 (extracted)
     - 0
     - +15.61 / +4.92 (extracted)
     - 0
     - 0 after the clock power ECO's reroute, 0 (sign-off)
     - 7,974 (sign-off)
     - 58,058 (sign-off)

Area and cell figures of the runs from v3 on that are not marked "(sign-off)" come from ``make
report`` on the global-routed and the final database; the slack of that report uses placement
estimates of the wires and is not given here.

Records of the runs that decided something:

* ``first-synthesis.rst``: cell count and the number of trellis states
* ``placement.rst``: the placed design against the -55 ps budget
* ``power-placement.rst``: the three power runs at placement
* ``function.rst``: bench, coverage, mutants and gate-level simulation in the sign-off tool, and
  the faults at the ports that the bench let pass
* ``trial-route.rst``: the first pass through the stock clock tree and routing
* ``clock-tree.rst``: the first designed clock tree, with setup repair, and global routing
* ``review-faults.rst``: each high review finding's fix taken out, and the run that fails
* ``route.rst``: the full detailed route that was stopped, and the one-pass route that followed
* ``power-route.rst``: power after the clock tree, by unit, and the estimator's multiplexer, power and drop at SS with the leakage recovery, and the clock buffers made smaller on the routed database
* ``signoff.rst``: the first full sign-off run, on the one-pass route, those of runs v3 to v6,
  run v7, the first to pass, runs v8 and v9, with the limits as they now stand, the release
  run, and the runs at d2f4a64 and 63739a4
* ``power-grid.rst``: the causes of the IR drop and the grid that came of them
