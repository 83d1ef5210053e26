# Nzara-MRD

Nzara-MRD is the multi-read combining detector of an HDD read channel. When a sector fails, firmware
rereads it up to four times, and the block detects it again jointly from one 8-bit equalized sample
per read and bit position: a 4x4 whitening front end, 16 pattern-dependent branch metrics and an
8-state Viterbi detector with a 48-deep register exchange, at one position per 900 MHz core clock.
A noise estimator gives firmware the statistics for new whitening coefficients and targets. The
block is one flat level, `mrd`, on ASAP7 with four 256x64 SRAMs, two-level clock gating and
operand isolation of unused read lanes.

![The run at 63739a4: SRAM block in the south-west, detector region on the south edge, notch for the data converter in the north-east; signal wires on M2 to M7](doc/images/mrd_route.png)

## Status

**Every target met at SS: `make signoff` passed in full at commit 63739a4, with the current bench; the release bars were not run.**
The requirements set every target at SS, the power ratios and the static drop among them.
`make signoff SIGNOFF_ARGS=--record` at commit 63739a4 (runs/signoff.rst, "The run at 63739a4: the
amended bench on a rebuilt build folder") is the current layout. Its flow was built from an empty
build folder and is the flow of d2f4a64, whose clock power ECO made 59 of the tree builder's BUFx12
smaller within floors on clock slew, setup and hold and routed their 82 clock nets again
(runs/power-route.rst, "Clock buffers made smaller on the routed database"); every figure equals
that run's:

* `signoff run signoff/mrd.toml`: `SIGNOFF PASS` with 28 checks, setup +8.97 ps at SS, hold +4.92
  ps at FF and +15.61 ps at SS, static drop 2.57% on VSS and 2.34% on VDD at SS (limit 3%); its
  gate-level simulation ran the bench's twelve runs on the synthesized and on the final netlist,
  each from three random starts and from all ones, and all 24 items passed;
* `make power` at SS on its final database: two-read standard-cell power 64.9% of four-read power
  (limit 65%), idle 6.1% (limit 15%), four reads 10.715 mW, two reads 6.955 mW;
* every other part of `make signoff` passed: the flow, the hand-off views with their three power
  reports at SS, the floorplan check, supply shorts, SLVT share (0.3%), scan shift and the views'
  check.

The release bars (`signoff run signoff/mrd.toml --release`) were not run on this run, and no
release is tagged from it.

The bench checks each port against the Resets section of the interface specification: the stream
ports and `ring_out_valid` quiet from the fourth edge after their reset falls to the third (`tready`
the fourth) after it rises, and the ports' own rules, forwarding on the ring among them, in the
edges outside that window. `tests/faults/port_faults.sh`, which CI runs, applies five one-line
faults at the ports to copies of the RTL and requires each to fail its named runs
(runs/function.rst, "Faults at the ports that the bench let pass" and "Reset windows of the ring
monitor").

Release 1.1 is the run at commit e2fb8d1 (runs/signoff.rst, "The run at e2fb8d1: both sets of M9
straps as pins"). `make signoff` with no arguments from an empty build folder built the flow
through GDS and gave `SIGNOFF PASS` with 29 checks; the machine stopped before its last own parts
(scan shift, the views' check) had run. `make signoff` with no arguments, again at commit fd02a9e
on the same build folder, rebuilt nothing, since every stage's stamp matched its inputs, and every
part passed: the flow, the hand-off views with the three power reports, the floorplan check,
supply shorts, power, SLVT share, scan shift, and `signoff run signoff/mrd.toml` with `SIGNOFF
PASS`, 29 checks. `signoff run signoff/mrd.toml --release` on its results gave `SIGNOFF PASS` with
29 checks, the lock among them.

Its one change from release 1.0 (commit 775f9ff, runs/signoff.rst, "The release run at 775f9ff"):
both sets of M9 straps are supply pins (`-pins M9` on the mesh grid in `flow/pdn.tcl`), since the
drop analysis feeds both; release 1.0's LEF had only the first set. Every figure equals release
1.0's: the same router markers at every pass, setup, hold, drop, cells, wire and power. The
floorplan check requires every M9 strap to be a pin, and `make floorplan-faults` shows it failing
when one is not.

The grid is complete in the floorplan. The RTL is frozen at commit 413f165 (doc/plan.rst, "RTL
freeze"); no later run on the main line changed RTL.

Release 1.1 met every target at the corners it used, but took power and drop at TT. What remains
open is listed under Open work.

CI runs the flow through placement beside the function checks, and stops at placement. It passed
in full (7 of 7 steps) from a clean checkout of commit ece5fed with an empty HOME at CI_JOBS=4, in
20.5 minutes on an otherwise idle machine. At fd02a9e it passed 7 of 7 the same way in 2,405 s, at
a lower priority beside the second `make signoff` and the release bars, which is not a timing figure.
At cee5135, the commit of tag `v1.1`, it passed 7 of 7 the same way in 1,780 s (29.7 minutes), with
`make ci-flow`'s checks side by side, beside a sign-off DRC run on four cores for its first 17
minutes and a single-core rule-deck run throughout. At cbe5ac4 it passed 7 of 7 the same way in 1,840 s (30.7
minutes) on an otherwise idle machine: the flow through placement, the long pole, took 31 minutes
of it, ten more than at ece5fed, and where the difference lies was not examined. At ec4d9da it passed 7 of 7 the same way in
2,040 s, beside the tail of a detailed route, which is not a timing figure. At 5cd27e9 it passed 7 of 7 the same way in 2,014 s,
beside a flow run through the tree stage and a power analysis, which is not a timing figure either.
At e5910be, whose flow differs from d2f4a64's only in the clock power ECO's last line, it passed 7
of 7 the same way in 4,351 s at a lower priority beside a detailed route, which is not a timing
figure. At 97f4f99, with the port-fault step added, it passed 8 of 8 the same way in 3,587 s
at a lower priority beside a detailed route and with the flow's 14 threads of its own, which is not
a timing figure either. At 5ff29e5 it passed 8 of 8 from a clean checkout with an empty HOME at
CI_JOBS=8 in 1,045 s (17.4 minutes) on an otherwise idle machine, under the 20-minute aim. At 61dc450, with the
port-fault step's fourth and fifth faults, it passed 8 of 8 from a clean checkout with an empty HOME
at CI_JOBS=8 in 4,202 s, at a lower priority beside the clock power ECO's route, which is not a
timing figure. At 768e943 it passed 8 of 8 the same way in 1,351 s (22.5 minutes) on an otherwise
idle machine, over the 20-minute aim; the port-fault step now builds and runs five copies of the
design where it built three, and how the time divides between the steps was not measured.

Sign-off's DRC, on 20 further draws of its windows with `make drc-seeds`, passed every draw, and the
draws together checked all 178 windows that hold a transistor (runs/signoff.rst, "DRC on further
draws of windows, on release 1.1").

## Targets and results

Figures come from the run at commit 63739a4 (runs/signoff.rst, "The run at 63739a4: the amended
bench on a rebuilt build folder"), with power and drop at SS, unless the last column says otherwise.
They equal those of the run at d2f4a64, which had the same flow.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1,111 ps at SS, 5% OCV | setup WNS +8.97 ps (extracted); +10.1 ps before the clock power ECO, +11.5 ps before the leakage recovery | sign-off, 63739a4 |
| hold | non-negative at SS and FF | +4.92 ps at FF, +15.61 ps at SS (extracted) | sign-off, 63739a4 |
| ring clock | 5 ns | met | sign-off, 63739a4 |
| scan shift | 100 MHz, both corners | setup +912 ps | sign-off, 63739a4 |
| clock slew | 60 ps at TT | 41.2 ps | sign-off, 63739a4 |
| port-register skew | 5% of the period (55.6 ps) | 43.9 ps at SS | sign-off, 63739a4 |
| electrical | Liberty slew and capacitance, buffered ports | worst slew 0.290 ns at SS (limit 0.32), worst load 17.15 fF at FF (limit 23.04) | sign-off, 63739a4 |
| throughput | at most 36,000 cycles per 4 KiB sector | 33,340 cycles | sign-off bench, 63739a4 |
| cells | about 50,000 placed (ceiling 100,000) | 56,012 synthesized; 58,058 placed; 7,974 um2 of cells | sign-off, 63739a4 |
| outline | goal: die at most 23,100 um2 | 23,091 um2 (the L's bounding square, side 151.9 um) | sign-off goals, 63739a4 |
| starting utilization | 53% of the L less SRAMs and halos | 53.3% | floorplan check, release 1.1 |
| SLVT | at most 25% of cells | 0.3% | vt-share, 63739a4 |
| idle power | at most 15% of four reads, at SS | 6.1% (routed, extracted, propagated clocks) | make power, 63739a4 |
| two-read power | at most 65% of four reads, at SS | 64.9%: two reads 6.955 mW, four reads 10.715 mW; 65.3% before the clock power ECO, 66.6% before the leakage recovery | make power, 63739a4 |
| routing layers | signals M1 to M7, power M8 and M9 | M2 to M7 for signals, M8 and M9 straps | floorplan check, sign-off, 63739a4 |
| detailed route | no violation | 0: ten markers after seven router passes, none after the timing ECO's reroute and none after the clock power ECO's; 399,583 um of wire | sign-off, 63739a4, runs/route.rst |
| static IR drop | at most 3% per rail at SS, each SRAM at its Liberty power | 2.57% on VSS, 2.34% on VDD (16.2 and 14.8 mV of 0.63 V) | sign-off power and ir, 63739a4 |
| coverage | 90% of lines and branches | 100% and 100% (801 lines, 326 branches) | sign-off coverage, 63739a4 |
| mutants | 85% of all, 70% of control | 96.7% and 95%; the two survivors are caught by `make lane-gating` | sign-off mutants, 63739a4, runs/function.rst |
| sign-off | SIGNOFF PASS, and every target held | SIGNOFF PASS with 28 checks, every part of `make signoff` passed; release bars not run | sign-off and make signoff, 63739a4 |

## Release 1.1

| item | value |
|---|---|
| commit of the run | the flow ran from an empty build folder at e2fb8d1; the run's own parts and the release bars ran at fd02a9e on that build folder, whose stage stamps matched every input, so nothing was rebuilt. Between the two commits only documents and two targets that `make signoff` does not use (`make floorplan-faults`, `make drc-die`), with their scripts, changed. The tag `v1.1` is at the commit that records it, which also makes `make ci-flow` run its checks side by side; `make signoff` does not use that target |
| run | `make signoff` with no arguments from an empty build folder at e2fb8d1, 14 flow threads, 6.8 hours to the sign-off verdict (`SIGNOFF PASS`, 29 checks); the machine stopped before its scan shift and the views' check. `make signoff` with no arguments again at fd02a9e: every part passed in 66 minutes |
| its verdict | every part passed; `signoff run signoff/mrd.toml`: SIGNOFF PASS, 29 checks pass, the record 18 of 18 within bounds |
| release bars | `signoff run signoff/mrd.toml --release` on its results at fd02a9e: SIGNOFF PASS, 29 checks pass, lock and record included |
| hand-off views | `make check-views` passed: GDS, LEF with all 45 M9 straps as supply pins, Liberty at SS and FF, netlists, SPEF, SDC per mode and the three power reports at TT, all from `6_final.odb` |
| targets | every one met with power and drop at TT; the specification sets them at SS, where two-read power is open (Status) |
| change from 1.0 | both sets of M9 straps are supply pins; every figure equal to release 1.0's |

## Release 1.0

| item | value |
|---|---|
| commit of the run | started at 775f9ff; the tag `v1.0` is at the commit that records it. Between them, besides documents and CI, the Makefile gained two report targets that `make signoff` does not use, and runs/signoff.csv took v9's recorded figures before the run's sign-off stage, whose record check read them |
| run | `make signoff` with no arguments from an empty build folder, 14 flow threads, 4.1 hours |
| its verdict | every part passed; `signoff run signoff/mrd.toml`: SIGNOFF PASS, 29 checks pass (the record among them, against v9's recorded figures) |
| release bars | `signoff run signoff/mrd.toml --release` on its results: SIGNOFF PASS, 29 checks pass, lock and record included |
| hand-off views | `make check-views` passed: GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC per mode and the three power reports at TT, all from `6_final.odb` |
| targets | every one met with power and drop at TT; the specification sets them at SS, where two-read power is open (Status) |

What stays open, each with its reason, is listed under Open work. None of it is a row of
signoff/pending, which is empty, so the release bars had no open row to refuse.

## Open work

In this order, each from the run records:

* Two-read power at SS is 64.9% against 65%, 0.010 mW of two-read power under the limit: close enough that a placement change could cross it. The half-rate survivor columns on the branch `survivor-half-rate` (runs/power-route.rst, "Half-rate survivor columns at the tree stage") and the buffers below the clock gates that the clock power ECO leaves at BUFx12 are where more margin lies.
* The clock power ECO does not hold the port-register clock offset, as the timing ECO does (43.9 ps at SS on its run, limit 55.6 ps), and does not take the wires off nets split inside their own pins before its route, so its router stopped once on a pin without access point and routed the whole die a second time (runs/power-route.rst). A second leakage-recovery pass in it was taken out, since it left the timer without the parasitics of the swapped cells' nets; it would need the SPEF read again after each round, as the threshold-voltage ECO does.
* The release bars have not been run on the run at 63739a4, nor on that at d2f4a64, so no release is tagged from the current layout (Status).
* A full run from an empty build folder takes about eight hours. The detailed route took 3.2 of them (d9d3411) and the timing ECO 2.6 (9bf6b4a), although that ECO reroutes only about 180 nets: its router passes over the whole die again, from 2,801 markers down to none. The clock power ECO's router does the same for 82 clock nets: 2 h 28 min from 1,231 markers to none on d2f4a64's run, after a first attempt stopped at 40 minutes. A reroute confined to the changed nets would shorten every later run by four to five hours.
* The scan enable's fall before a capture edge is timed in neither signed-off mode, because the ring domain's 76 scan enables would need a `set_max_delay` above the specification's 1.111 ns bar in the shift mode (runs/signoff.rst, "Scan enable in the shift mode"). `make port-figures` times it on the views instead: +4,654.7 ps at SS to the last core pin and +4,491.7 ps to the last ring pin (doc/integration.rst).
* Sign-off's mutant figures still count two survivors, which only `make lane-gating` catches, since sign-off's bench may not look inside the design; that check covers all 122 lane gates (runs/function.rst, "A third run for lanes 0 and 1").
* Sign-off's DRC windows are drawn at random (52 of 256). On release 1.1, 20 further draws with `make drc-seeds` all passed, and with the full run's draw they checked every one of the 178 windows that hold a transistor (179 of 256 in all) (runs/signoff.rst, "DRC on further draws of windows, on release 1.1"). The SRAM block's squares are outside every draw; the kit's deck on the SRAM block alone leaves 132 M4.S.2 markers, from the SRAM abstract's pin placement (runs/power-grid.rst). The deck on the whole GDS at once (`make drc-die`) did not finish: its latch-up rule ran two hours on one core and 18 GB before it was stopped.
* CI took 20.5 minutes at CI_JOBS=4 on an idle machine here, just over the 20-minute aim; the CI service measured 1,158 s at commit 43fc0a2 and 2,304 s at fd02a9e. `make ci-flow` now runs its checks on the placed design side by side: on a placed build here they took 176 s, where one after another they had taken 12 minutes in the CI run at fd02a9e beside other work. With that change, CI took 1,840 s at cbe5ac4 on an otherwise idle machine here, over the aim: the flow through placement took 31 minutes, against about 20 at ece5fed, for a cause not yet found. At 5ff29e5 it took 1,045 s at CI_JOBS=8 on an otherwise idle machine here, under the aim; that run differs from the one at cbe5ac4 in CI_JOBS (8 against 4) and in the machine, and which of them made the difference was not examined. At 768e943, with five port faults, it took 1,351 s the same way, over the aim again.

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
| `bash .ci/run` | the CI test: model self-check, case regeneration, signoff lock, design, bench, coverage and mutants, four-state reset check and its deliberate faults, lane-gating check and its deliberate faults, the bench's faults at the ports (`tests/faults/port_faults.sh`), flow through placement with its checks and `signoff run --early` |
| `make place` | synthesis, floorplan and placement into build/flow |
| `make ci-flow` | `make place`, then side by side the flow's checks, the floorplan check and its planted fault (`make floorplan-faults`) and `signoff run --early`; fails if any fails |
| `make cts`, `make route`, `make final` | clock tree (dummy loads off, small inner delay buffers, leaf buffers sized down) and repair; global route, detailed route, the route ECO (the router's last violations, only on request), the timing ECO (slew, port-register skew, setup and hold to a margin of 10 and 8 ps, and the rerouting of the changed nets) and the threshold-voltage ECO (SLVT twins on the worst setup path, then RVT twins for LVT cells with setup slack at SS, no rerouting) and the clock power ECO (the tree builder's BUFx12 that run at every read count made smaller within clock slew, setup and hold floors, and their nets routed again); fill, extraction and GDS |
| `make views` | hand-off views of the final database: GDS, LEF with the L outline, Liberty for the slow and the fast corner, netlist, SPEF, SDC per mode, and their check, which leaves out the power reports |
| `make power` | standard-cell power at SS of the three bench runs on the final database with its SPEF, with the idle and two-read ratios and the power of each unit and each cell; writes the three power reports into the views folder (`POWER_ARGS=--reuse` takes the activity of an earlier call) |
| `make check-views` | the views and the three power reports, all from the same database |
| `make signoff` | everything through GDS, then `signoff run signoff/mrd.toml` in full beside the views, the project's own checks (floorplan, supply shorts, power, SLVT share, scan shift) and last `check-views`; fails unless every part passes |
| `make lane-gating` | no clock edge at an unused lane's gates, on the RTL, in a harness around the bench (`tests/faults/lane_gating_faults.sh` adds three planted faults that it must catch) |
| `make port-figures` | clock arrival at the port registers, worst slack of each interface's ports in the functional mode, and the scan enable's paths in the shift mode, timed on the hand-off views (the integration notes' figures) |
| `make route-image` | picture of the routed layout, as doc/images/mrd_route.png |
| `make vt-share` | SLVT share against 25% |
| `make scan-shift`, `make scan-shift-fault` | shift simulation through every scan chain of the final netlist, and the same with one chain opened, which must fail |
| `make bumps` | flip-chip feed points on the M9 straps for sign-off's IR analysis |
| `make check-supply` | VDD to VSS shorts on every metal layer of the final database (`CHECK_STAGE` names another) |
| `make check-floorplan` | floorplan, pin, keep-out, layer, utilization and scan-chain checks on the floorplan and placement |
| `make floorplan-faults` | the floorplan check on a copy of the floorplan database with one M9 strap's pin removed, which must fail, and on an unchanged copy, which must pass |
| `make drc-seeds DRC_SEEDS="1 2"` | sign-off's DRC alone (`signoff run --only drc --seed N`) on another random draw of the die's windows for each seed, each in build/signoff/drc.seedN |
| `make drc-windows` | map of the windows that the full sign-off run and those draws checked, with the squares that hold no transistor marked apart (scripts/drc_windows.py) |
| `make drc-die` | the flow's KLayout rule deck on the whole final GDS, markers by rule against those of the flow's stock design gcd (a record; only sign-off judges DRC). On this design it did not finish: the deck's latch-up rule ran over two hours |
| `tests/faults/port_faults.sh` | five one-line faults that change what the ports show, each on a copy of the RTL, with the bench runs that must fail on it (`registers`, `core_reset`, `noise`, `ring_reset`, and `core_reset` with `ring_reset`); fails unless every named run fails |
| `tests/faults/review_faults.sh` | the fixes of the design review's high findings taken out of copies of the RTL, each with the bench run that must fail (runs/review-faults.rst) |
| `scripts/xcheck.sh` | four-state Icarus run: no control output unknown after reset |
| `python3 model/check_model.py` | self-check of the reference model |
| `python3 model/gen_cases.py` | regenerates tests/cases |

build/ is best made a link to a folder outside the checkout, since a flow run fills several
gigabytes.
