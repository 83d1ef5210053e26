# Nzara-MRD

Nzara-MRD is the multi-read combining detector of an HDD read channel. When a sector fails, firmware
rereads it up to four times, and the block detects it again jointly from one 8-bit equalized sample
per read and bit position: a 4x4 whitening front end, 16 pattern-dependent branch metrics and an
8-state Viterbi detector with a 48-deep register exchange, at one position per 900 MHz core clock.
A noise estimator gives firmware the statistics for new whitening coefficients and targets. The
block is one flat level, `mrd`, on ASAP7 with four 256x64 SRAMs, two-level clock gating and
operand isolation of unused read lanes.

![Run v6 as routed: SRAM block in the south-west, detector region on the south edge, notch for the data converter in the north-east; signal wires on M2 to M7, the router's one last marker as a white cross at the notch's corner](doc/images/mrd_route.png)

## Status

The design is **not signed off**. The latest sign-off is that of run v6 (runs/signoff.rst), built
by `make signoff` from an empty build folder at commit 85fec9e: v6's floorplan and placement relief
for the clock-tree cluster of v5, seven detailed-router passes, the grid ECO, GDS and every check.
The router left one violation (v5: 312), DRC passes in every window, the static drop passes (VSS
2.81%, VDD 1.62%), and timing is met at every corner on extracted parasitics (setup +3.3 ps at SS,
hold +6.8 ps at FF). What is open:

* one M4 spacing between a signal wire and the notch's obstruction, and one VDD to VSS short on M8
  at x = 9.22 um, y = 95.58 um (routing, and the same short in LVS), already in the floorplan's grid;
* slew over 0.32 ns at up to 47 pins (worst 0.342 ns) and port-register skew of 62.1 ps at 9 of
  201 port registers at SS (limit 55.6 ps), because the timing ECO, which repairs both, runs only
  on a route without violations and was skipped;
* two-read power, 65.8% against 65%.

`signoff/pending` lists each miss with its figure. CI passed in full (6 of 6 steps) from a clean
checkout of commit 9d95818 with an empty HOME at one thread (CI_JOBS=1); later commits change the
route settings, which CI does not reach, and the records.

## Targets and results

Figures come from the runs named in the last column (records in runs/).

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1,111 ps at SS, 5% OCV | setup WNS +3.3 ps (extracted); -0.8 ps at global routing | sign-off on v6 |
| hold | non-negative at SS and FF | +17.5 ps at SS, +6.8 ps at FF (extracted) | sign-off on v6 |
| ring clock | 5 ns | met | sign-off on v6 |
| scan shift | 100 MHz, both corners | setup +922 ps, hold +6.8 ps | sign-off on v6 |
| clock slew | 60 ps at TT | 38.5 ps | sign-off on v6 |
| port-register skew | 5% of the period (55.6 ps) | 62.1 ps at SS, 9 of 201 registers over: **missed** (timing ECO skipped) | sign-off on v6 |
| electrical | Liberty slew and capacitance, buffered ports | worst slew 0.342 ns at SS (limit 0.32), 45 pins over: **missed** (timing ECO skipped) | sign-off on v6 |
| throughput | at most 36,000 cycles per 4 KiB sector | 33,340 cycles | sign-off bench |
| cells | about 50,000 placed (ceiling 100,000) | 56,012 synthesized; 8,149 um2 of cells | sign-off on v6 |
| starting utilization | 53% of the L less SRAMs and halos | 53.3% (side 151.9 um) | floorplan check, v6 |
| SLVT | at most 25% of cells | 0.7% | vt-share, v6 |
| idle power | at most 15% of four reads | 6.1% (routed, extracted parasitics, propagated clocks) | make power on v6 |
| two-read power | at most 65% of four reads | 65.8% (four reads 15.03 mW): **missed**; 65.5% on v5b | make power on v6 |
| routing layers | signals M1 to M7, power M8 and M9 | M2 to M7 for signals, M8 and M9 straps | floorplan check, sign-off routing on v6 |
| detailed route | no violation | 1 after seven router passes, and one M8 short in sign-off's trace: **open** | v6, runs/route.rst |
| static IR drop | at most 3% per rail | VDD 1.62%, VSS 2.81% | sign-off ir on v6 |
| coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass; routing and lvs open (one short), clocks and electrical fail (ECO skipped), drc failed only on its stale pending row (removed); of the own checks only make power fails | sign-off on v6 |

Sign-off adds the lock's 2.5 mW per SRAM (`macro_mw`) to each SRAM's Liberty power, so its IR
analysis takes each SRAM at 5.06 mW, twice the 2.5 mW of the requirements; the drop above is at
sign-off's figure. An own probe with the requirements' 2.5 mW gives 1.42% on VSS
(runs/power-grid.rst).

## Open work

In this order, each from the run records:

* The M8 short of run v6 at x = 9.22 um, y = 95.58 um is in the floorplan database already: the
  VSS rail stacks under the M9 strap at x = 9.22 um land on M8 inside the VDD M8 strap at y = 95.19
  to 96.79 um, which there does not give way around them as it should (`flow/pdn.tcl`). Find why
  pdngen leaves this strap whole, and mend it in the floorplan.
* The timing ECO (`flow/eco.tcl`) repairs only a route without violations, so v6's slew and
  port-skew misses were left. Either clear the last marker (keep wires off the notch's obstruction)
  or let the ECO repair when the violations left are few and away from what it touches.
* Two-read power (runs/power-route.rst): the read select, the half-rate survivor and smaller delay
  buffers together fall short of 65%; a saving that both modes share lowers the ratio by only 0.35
  times its share of four-read power, so what is left has to be cut in the two-read mode itself.
* CI takes 33 minutes at eight threads against the 20-minute aim.
* Sign-off's DRC windows have not covered the SRAM block. The kit's deck run on that block alone
  (v5 and v5b) shows M4.S.2 and M4.S.3 markers at the grid's stacks by the inner edges of the SRAM
  columns; the SRAMs have no GDS here, so whether they stand is not known (runs/power-grid.rst).
* The stage stamps hash the inputs' paths with their contents, so a new `FLOW_VARIANT` folder
  rebuilds from synthesis even when nothing changed (run v5b, runs/signoff.rst).

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module a file, top `mrd` |
| tb/ | self-checking testbench `mrd_tb`, four-state reset check, harnesses for power and scan, simulation models of the kit's clock gate and SRAM |
| model/ | bit-exact reference model, signal source and case generator |
| tests/cases/ | test inputs and expected outputs written by `model/gen_cases.py` |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | flow configuration and the floorplan, pin, power grid, scan and placement scripts |
| scripts/ | the project's own checks: floorplan, flow constraints, power, SLVT share, scan shift, four-state reset |
| signoff/ | sign-off configuration, the specification's limits and the open items |
| doc/ | plan, interface specification, design review |
| runs/ | table of runs and records of the decisive ones |

## Tools

The project needs OpenROAD with OpenROAD-flow-scripts, Yosys with read_slang, Verilator 5,
Icarus Verilog, ImageMagick, Python 3 with NumPy, and the sign-off command `signoff`, which judges
the design. Only `signoff run` giving SIGNOFF PASS signs the design off.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test, about 40 minutes: model self-check, case regeneration, signoff lock, design, bench, coverage and mutants, four-state reset check and its deliberate faults, flow through placement with its checks and `signoff run --early` |
| `make place` | synthesis, floorplan and placement into build/flow |
| `make ci-flow` | `make place`, the flow's checks, the floorplan check and `signoff run --early` |
| `make cts`, `make route`, `make final` | clock tree and repair; global route, detailed route, the route and grid ECO and the timing ECO (slew, port-register skew, hold, and the router's last violations); fill, extraction and GDS |
| `make views` | hand-off views of the final database: GDS, LEF with the L outline, Liberty for the slow and the fast corner, netlist, SPEF, SDC per mode, and their check |
| `make signoff` | everything through GDS, the views, `signoff run signoff/mrd.toml` in full and the project's own checks (floorplan, supply shorts, power, SLVT share, scan shift); fails unless every part passes |
| `make power` | standard-cell power of the three bench runs on the final database with its SPEF, with the idle and two-read ratios and the power of each unit |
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
