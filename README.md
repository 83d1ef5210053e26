# Nzara-MRD

Nzara-MRD is the multi-read combining detector of an HDD read channel. When a sector fails, firmware
rereads it up to four times, and the block detects it again jointly from one 8-bit equalized sample
per read and bit position: a 4x4 whitening front end, 16 pattern-dependent branch metrics and an
8-state Viterbi detector with a 48-deep register exchange, at one position per 900 MHz core clock.
A noise estimator gives firmware the statistics for new whitening coefficients and targets. The
block is one flat level, `mrd`, on ASAP7 with four 256x64 SRAMs, two-level clock gating and
operand isolation of unused read lanes.

![Run v8, signed off: SRAM block in the south-west, detector region on the south edge, notch for the data converter in the north-east; signal wires on M2 to M7](doc/images/mrd_route.png)

## Status

Sign-off passes: `signoff run signoff/mrd.toml`, in full with both modes and every corner, gives
`SIGNOFF PASS` with 28 checks passing on run v8 (runs/signoff.rst, "Run v8"), under the
specification's limits as they now stand. v8 is the Makefile's default variant: `make signoff
SIGNOFF_ARGS=--record` at commit 98f5abc judged it, after the stages had been built from an empty
build folder at 14 threads, the count the Makefile fixes, as the commits up to 98f5abc landed
(runs/route.rst, "Run v8"). That `make signoff` found every stage's inputs unchanged and rebuilt
nothing. The commits after 98f5abc change records, documents and checks that are no stage's input.

Every part of that `make signoff` passed: the flow, the hand-off views with the three power reports (`make check-views`), the floorplan check, supply shorts (none on any layer), power (two reads 64.8% of four-read power, idle 4.7%), SLVT share (0.8%), scan shift and the sign-off command. `signoff/pending` is empty.

Setup has +11.7 ps at SS without the threshold-voltage ECO, which had nothing to do: the timing
ECO now repairs to 10 ps of setup and 8 ps of hold on its own estimate. The grid is complete in the
floorplan, where the supply-short and grid checks pass (runs/power-grid.rst, "The grid completed in
the floorplan").

The RTL is frozen at commit 413f165 (doc/plan.rst, "RTL freeze"): a later RTL change needs a reason
from a report, a review or a failing test, and the plan lists each one with it. Run v8 changed no
RTL.

No target of the requirements is missed; what remains open is listed under Open work.

CI passed in full (7 of 7 steps, the lane-gating check among them) from a clean checkout of commit
8a6ac46 with an empty HOME at CI_JOBS=4, in 28.5 minutes, part of it beside the release run; the
commits after 8a6ac46 change records and this README only. CI stops at placement, so it does not
reach the clock tree or the ECO stages.

## Targets and results

Figures come from run v8 at commit 98f5abc unless the last column says otherwise (records in
runs/).

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1,111 ps at SS, 5% OCV | setup WNS +11.7 ps (extracted), no threshold-voltage swap; -5.0 ps at global routing | sign-off on v8 |
| hold | non-negative at SS and FF | +9.6 ps at FF, +13.7 ps at SS (extracted) | sign-off on v8 |
| ring clock | 5 ns | met | sign-off on v8 |
| scan shift | 100 MHz, both corners | setup +919 ps | sign-off on v8 |
| clock slew | 60 ps at TT | 47.1 ps, none of 7,430 register clock pins over | sign-off on v8 |
| port-register skew | 5% of the period (55.6 ps) | 34.8 ps at SS, 26.7 ps at TT, 27.0 ps at FF | sign-off on v8 |
| electrical | Liberty slew and capacitance, buffered ports | worst slew 0.286 ns at SS (limit 0.32), worst load 17.3 fF (limit 23.0) | sign-off on v8 |
| throughput | at most 36,000 cycles per 4 KiB sector | 33,340 cycles | sign-off bench |
| cells | about 50,000 placed (ceiling 100,000) | 56,012 synthesized; 58,112 placed; 7,985 um2 of cells | sign-off on v8 |
| outline | goal: die at most 23,100 um2 | 23,091 um2 (the L's bounding square, side 151.9 um) | sign-off goals on v8 |
| starting utilization | 53% of the L less SRAMs and halos | 53.3% | floorplan check, v8 |
| SLVT | at most 25% of cells | 0.8% | vt-share on v8 |
| idle power | at most 15% of four reads | 4.7% (routed, extracted parasitics, propagated clocks); 6.2% on v7 | make power on v8 |
| two-read power | at most 65% of four reads | 64.8% (two reads 9.105 mW, four reads 14.044 mW); 65.9% on v7 | make power on v8 |
| routing layers | signals M1 to M7, power M8 and M9 | M2 to M7 for signals, M8 and M9 straps | floorplan check, sign-off on v8 |
| detailed route | no violation | 0: two markers after seven router passes, none after the timing ECO's reroute; 400,937 um of wire | sign-off on v8, runs/route.rst |
| static IR drop | at most 3% per rail, each SRAM at its Liberty power | VSS 2.27%, VDD 1.87% | sign-off on v8 |
| coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| mutants | 85% of all, 70% of control | 96.7% and 95%; the two survivors are caught by `make lane-gating` | sign-off mutants, runs/function.rst |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks pass | sign-off on v8 |

## Release 1.0

Release 1.0 is run v8 of this repository. What it was judged on and how:

| item | result |
|---|---|
| stages | built from an empty build folder at 14 threads as the commits up to 98f5abc landed (runs/route.rst, "Run v8") |
| `make signoff SIGNOFF_ARGS=--record` at 98f5abc | every part passes; rebuilt nothing, so the stamps tie the database to those commits (runs/signoff.rst, "Run v8") |
| `signoff run signoff/mrd.toml` | SIGNOFF PASS, 28 checks |
| `signoff run signoff/mrd.toml --release`, on the same results | SIGNOFF PASS, 29 checks (the record check too) (runs/signoff.rst, "Run v8 against the release bars") |
| hand-off views and power reports | `make check-views` passes: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode, and the three power reports, all of the same database |
| targets | all met (Targets and results above) |
| open | the items under Open work; none is a target of the requirements, and `signoff/pending` is empty |

The release does not yet rest on one uninterrupted `make signoff` from an empty build folder at the
release commit: v8 was built stage by stage while its commits landed, and such a run (about four
and a half hours at 14 threads) is the step left before the release can be tagged. CI's result at
the last commit is given under Status.

## Open work

In this order, each from the run records:

* Two-read power passes by 0.2 points (about 0.024 mW at two reads). What holds it near 65% is the work that both modes share, the survivor, the ACS and the pattern sums (runs/power-route.rst, "Where two-read power goes, on run v7"), so any change that adds power to both modes needs the ratio measured again.
* The scan enable's fall before a capture edge is timed in neither signed-off mode, since both hold `scan_en` by case analysis. Timed by hand on v7 it has over 4 ns to spare at 100 MHz, but the 76 scan pins of the ring domain would need a `set_max_delay` above the specification's 1.111 ns bar in the shift mode (runs/signoff.rst, "Scan enable in the shift mode"); the integration notes give the tester's budget instead.
* The lane-gating check never sees a counted sector with lane 0 or 1 unused, so 40 of the estimator's gates go unchecked (runs/function.rst, "Lane gating"). Sign-off's mutant figures still count its two survivors, which only that check catches.
* Only one of the two sets of M9 straps that the drop analysis feeds is a pin in the hand-off LEF; the other lies under the M9 obstruction (doc/integration.rst). Making the mesh's straps pins (`-pins M9` on the mesh grid in `flow/pdn.tcl`) needs a new floorplan and a full run.
* Clock-pin slew rose from 37.0 to 47.1 ps at TT with the smaller leaves, against 60 ps.
* Sign-off's DRC windows are drawn at random (52 of 256). The M4 markers by the SRAM columns come from the SRAM abstract's pin placement (runs/power-grid.rst, "The M4 markers by the SRAM columns"); the deck was not run on v8's SRAM block.
* Run v8 was built stage by stage as its commits landed, and `make signoff` at 98f5abc rebuilt nothing; one uninterrupted `make signoff` from an empty build folder at the closing commit has not been run (about four and a half hours at 14 threads).
* CI took 28.5 minutes at CI_JOBS=4 (and 31 at CI_JOBS=2, beside the layout run), against the 20-minute aim; its placement runs at the 14 threads that the Makefile fixes.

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
