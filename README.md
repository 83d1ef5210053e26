# Nzara-MRD

Nzara-MRD is the multi-read combining detector of an HDD read channel. When a sector fails, firmware
rereads it up to four times, and the block detects it again jointly from one 8-bit equalized sample
per read and bit position: a 4x4 whitening front end, 16 pattern-dependent branch metrics and an
8-state Viterbi detector with a 48-deep register exchange, at one position per 900 MHz core clock.
A noise estimator gives firmware the statistics for new whitening coefficients and targets. The
block is one flat level, `mrd`, on ASAP7 with four 256x64 SRAMs, two-level clock gating and
operand isolation of unused read lanes.

![Run v7 with the threshold-voltage ECO, signed off: SRAM block in the south-west, detector region on the south edge, notch for the data converter in the north-east; signal wires on M2 to M7](doc/images/mrd_route.png)

## Status

Sign-off passes: `signoff run signoff/mrd.toml`, in full with both modes and every corner, gives
`SIGNOFF PASS` with 28 checks passing on run v7 with the threshold-voltage ECO
(runs/signoff.rst). That run was built from an empty build folder by `make signoff FLOW_VARIANT=v7
NUM_CORES=14 SIGNOFF_ARGS=--record`, first at commit 90dfc20 (sign-off then failed on setup, -2.2
ps at SS) and then, for the ECO stage and the stages after it, at commit bea1b0c; stage inputs are
hashed by content, so one `make signoff` at bea1b0c or later rebuilds it.

Since run v7 the specification's limits changed (the outline became a goal of at most 23,100 um2,
and static IR drop takes each SRAM at its Liberty power alone), and the clock tree, the grid and the
timing ECO changed (runs/power-route.rst, runs/route.rst). Run v8, the Makefile's default variant,
carries those changes; until its record lands, the figures here are v7's, judged under the earlier
limits.

The RTL is frozen at commit 413f165 (doc/plan.rst, "RTL freeze"): a later RTL change needs a reason
from a report, a review or a failing test, and the plan lists each one with it. This run changed no
RTL.

The block still misses one target of the requirements, which sign-off does not judge. What is open:

* two-read power, 65.9% of four-read power against 65% on v7 (`make power`, the project's own
  check, which fails; a listed miss in `signoff/pending`). The same `make signoff` passed its other
  parts: views, floorplan check, supply shorts, SLVT share and scan shift;
* the items under Open work.

CI passed in full (6 of 6 steps) from a clean checkout of commit 29521e7 with an empty HOME at eight
threads (CI_JOBS=8, about 19 minutes), and of commit 1437ae5 at one thread (about 38 minutes); the
commits after 29521e7 change records only. CI stops at placement, so it does not reach the ECO
stages.

## Targets and results

Figures come from the runs named in the last column (records in runs/).

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1,111 ps at SS, 5% OCV | setup WNS +4.6 ps (extracted); -2.2 ps before the threshold-voltage ECO; +0.1 ps at global routing | sign-off on v7 with the ECOs |
| hold | non-negative at SS and FF | +6.5 ps at FF, +23.3 ps at SS (extracted) | sign-off on v7 with the ECOs |
| ring clock | 5 ns | met | sign-off on v7 with the ECOs |
| scan shift | 100 MHz, both corners | setup +925 ps | sign-off on v7 with the ECOs |
| clock slew | 60 ps at TT | 37.0 ps, none of 7,430 register clock pins over | sign-off on v7 with the ECOs |
| port-register skew | 5% of the period (55.6 ps) | 37.6 ps at SS, 25.6 ps at TT, 20.4 ps at FF | sign-off on v7 with the ECOs |
| electrical | Liberty slew and capacitance, buffered ports | worst slew 0.309 ns at SS (limit 0.32), worst load 17.6 fF (limit 23.0) | sign-off on v7 with the ECOs |
| throughput | at most 36,000 cycles per 4 KiB sector | 33,340 cycles | sign-off bench |
| cells | about 50,000 placed (ceiling 100,000) | 56,012 synthesized; 58,786 placed; 8,161 um2 of cells | sign-off on v7 with the ECOs |
| starting utilization | 53% of the L less SRAMs and halos | 53.3% (side 151.9 um) | floorplan check, v7 |
| SLVT | at most 25% of cells | 0.6% (361 of 58,786 cells) | vt-share, v7 with the ECOs |
| idle power | at most 15% of four reads | 6.2% (routed, extracted parasitics, propagated clocks) | make power on v7 with the ECOs |
| two-read power | at most 65% of four reads | 65.9% (four reads 15.06 mW): **missed**; 65.8% on v6 | make power on v7 with the ECOs |
| routing layers | signals M1 to M7, power M8 and M9 | M2 to M7 for signals, M8 and M9 straps | floorplan check, sign-off on v7 with the ECOs |
| detailed route | no violation | 0: four markers against a VDD stack after seven router passes, none after the timing ECO's reroute; 402,005 um of wire | sign-off on v7 with the ECOs, runs/route.rst |
| static IR drop | at most 3% per rail | VDD 1.85%, VSS 2.94% | sign-off on v7 with the ECOs |
| coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks pass | sign-off on v7 with the ECOs |

Sign-off adds the lock's 2.5 mW per SRAM (`macro_mw`) to each SRAM's Liberty power, so its IR
analysis takes each SRAM at 5.06 mW, twice the 2.5 mW of the requirements; the drop above is at
sign-off's figure. An own probe with the requirements' 2.5 mW gives 1.42% on VSS
(runs/power-grid.rst).

## Open work

In this order, each from the run records:

* Two-read power (runs/power-route.rst): the read select, the half-rate survivor and smaller delay
  buffers together fall short of 65%; a saving that both modes share lowers the ratio by only 0.35
  times its share of four-read power, so what is left has to be cut in the two-read mode itself.
* The timing ECO's repair ends at or above zero on its own estimate, and the route that follows
  takes a few picoseconds back (v7: -2.2 ps at SS), which the threshold-voltage ECO then mends.
  The repair should aim at a margin of a few picoseconds instead.
* The ECO's router goes over the whole die in each pass (11 to 15 minutes a pass on v7) and stops
  on DRT-1231 at `u_noise_estimator/g_row[2].g_column[1].product_register[4]/SI`, a pin that it did
  not touch, on both v6 and v7, which costs a full attempt (about 35 minutes). That net should lose
  its wires before the first attempt.
* The M8 cut around the other net's stacks (`flow/grid_split.tcl`) and the removal of the islands
  that it leaves (`flow/grid_islands.tcl`) run on the routed database. Both belong in the
  floorplan's grid (`flow/pdn.tcl`), where the cut should also keep the mesh's edge straps joined.
* CI took 19 minutes at eight threads on this machine and 38 at one, against the 20-minute aim.
* Sign-off's DRC windows have not covered the SRAM block. The kit's deck run on that block alone
  (v5 and v5b) shows M4.S.2 and M4.S.3 markers at the grid's stacks by the inner edges of the SRAM
  columns; the SRAMs have no GDS here, so whether they stand is not known (runs/power-grid.rst).
* The stage stamps hash the inputs' paths with their contents, so a new `FLOW_VARIANT` folder
  rebuilds from synthesis even when nothing changed (run v5b, runs/signoff.rst).

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module a file, top `mrd` |
| tb/ | self-checking testbench `mrd_tb`, four-state reset check, harnesses for power, scan and lane gating, simulation models of the kit's clock gate and SRAM |
| model/ | bit-exact reference model, signal source and case generator |
| tests/cases/ | test inputs and expected outputs written by `model/gen_cases.py` |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | flow configuration and the floorplan, pin, power grid, scan and placement scripts |
| scripts/ | the project's own checks: floorplan, flow constraints, power and its breakdown, SLVT share, scan shift, lane gating, four-state reset |
| signoff/ | sign-off configuration, the specification's limits and the open items |
| doc/ | plan, interface specification, integration notes, design review |
| runs/ | table of runs and records of the decisive ones |

## Tools

The project needs OpenROAD with OpenROAD-flow-scripts, Yosys with read_slang, Verilator 5,
Icarus Verilog, ImageMagick, Python 3 with NumPy, and the sign-off command `signoff`, which judges
the design. Only `signoff run` giving SIGNOFF PASS signs the design off.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test: model self-check, case regeneration, signoff lock, design, bench, coverage and mutants, four-state reset check and its deliberate faults, lane-gating check and its deliberate faults, flow through placement with its checks and `signoff run --early` |
| `make place` | synthesis, floorplan and placement into build/flow |
| `make ci-flow` | `make place`, the flow's checks, the floorplan check and `signoff run --early` |
| `make cts`, `make route`, `make final` | clock tree (dummy loads off, small inner delay buffers, leaf buffers sized down) and repair; global route, detailed route, the route ECO (the router's last violations, only on request), the timing ECO (slew, port-register skew, setup and hold to a margin of 10 and 8 ps, and the rerouting of the changed nets) and the threshold-voltage ECO (SLVT twins on the worst setup path, no rerouting); fill, extraction and GDS |
| `make views` | hand-off views of the final database: GDS, LEF with the L outline, Liberty for the slow and the fast corner, netlist, SPEF, SDC per mode, and their check, which leaves out the power reports |
| `make power` | standard-cell power of the three bench runs on the final database with its SPEF, with the idle and two-read ratios and the power of each unit and each cell; writes the three power reports into the views folder (`POWER_ARGS=--reuse` takes the activity of an earlier call) |
| `make check-views` | the views and the three power reports, all from the same database |
| `make signoff` | everything through GDS, then `signoff run signoff/mrd.toml` in full beside the views, the project's own checks (floorplan, supply shorts, power, SLVT share, scan shift) and last `check-views`; fails unless every part passes |
| `make lane-gating` | no clock edge at an unused lane's gates, on the RTL, in a harness around the bench (`tests/faults/lane_gating_faults.sh` adds two planted faults that it must catch) |
| `make vt-share` | SLVT share against 25% |
| `make scan-shift`, `make scan-shift-fault` | shift simulation through every scan chain of the final netlist, and the same with one chain opened, which must fail |
| `make bumps` | flip-chip feed points on the M9 straps for sign-off's IR analysis |
| `make check-supply` | VDD to VSS shorts on every metal layer of the final database (`CHECK_STAGE` names another) |
| `make check-floorplan` | floorplan, pin, keep-out, layer, utilization and scan-chain checks on the floorplan and placement |
| `scripts/xcheck.sh` | four-state Icarus run: no control output unknown after reset |
| `python3 model/check_model.py` | self-check of the reference model |
| `python3 model/gen_cases.py` | regenerates tests/cases |

build/ is best made a link to a folder outside the checkout, since a flow run fills several
gigabytes.
