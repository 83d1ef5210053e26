# Nzara-MRD

Nzara-MRD is the multi-read combining detector of an HDD read channel. When a sector fails, firmware
rereads it up to four times, and the block detects it again jointly from one 8-bit equalized sample
per read and bit position: a 4x4 whitening front end, 16 pattern-dependent branch metrics and an
8-state Viterbi detector with a 48-deep register exchange, at one position per 900 MHz core clock.
A noise estimator gives firmware the statistics for new whitening coefficients and targets. The
block is one flat level, `mrd`, on ASAP7 with four 256x64 SRAMs, two-level clock gating and
operand isolation of unused read lanes.

![Run v5 as routed: SRAM block in the south-west, detector region on the south edge, notch for the data converter in the north-east; signal wires on M2 to M7, the router's last markers as white crosses](doc/images/mrd_route.png)

## Status

The design is **not signed off**. The latest sign-off is that of run v5 (the flow of commit
a982a67, with the RTL frozen at 413f165 plus the estimator's registered read select listed under
RTL freeze in doc/plan.rst), which went through clock tree, global routing, four detailed-router
passes, GDS, the hand-off views and `make signoff` (runs/signoff.rst). On its routed and
extracted design timing is met at every corner (setup +10.0 ps at SS, hold +4.2 ps at FF), and the
clock slew, port-register skew, electrical limits and VDD drop pass. What fails is the route's
last violations (312 in the router's report, 225 in sign-off's recheck, 23 DRC markers, 23 LVS
shorts), the VSS drop at the centre of SRAM 0 (3.57% against 3%) and two-read power (65.6%
against 65%). `signoff/pending` lists each miss with its figure.

The v5 flow mends each miss of run v3 but the route and the drop: the M9 pair that the grid had
left out over the west SRAM column is drawn (runs/power-grid.rst), every scan input gets a buffer,
slew repair keeps a 20% margin, a late port register moves one level up the tree, the SRAMs of a
column stand 0.288 um apart (six M4 tracks, so that the upper one's pins stay on their tracks), and
the ECO stage extracts in a process of its own (extraction drops the router's patches, which is
why v3's GDS lacked 13 wires). Run v4 stopped in its first router pass on off-track SRAM pins with
a 0.27 um gap (runs/route.rst). The ECO's reroute of v5's last violations stopped on DRT-1231, so
sign-off ran with `ECO_ROUTE_REPAIR_LIMIT=0`. Two more levers for two-read power were tried outside
the main line and left out, since each saves only about 0.1 mW (runs/power-route.rst,
runs/clock-tree.rst). CI passed in full (6 of 6 steps) from a clean checkout of commit a982a67 with
an empty HOME, in 115 minutes at one thread (CI_JOBS=1) beside the route of v5; later commits
change the ECO stage's route limit and records only.

## Targets and results

Figures come from the runs named in the last column (records in runs/).

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1,111 ps at SS, 5% OCV | setup WNS +10.0 ps (extracted); -0.5 ps at global routing | sign-off on v5 |
| hold | non-negative at SS and FF | +14.1 ps at SS, +4.2 ps at FF (extracted) | sign-off on v5 |
| ring clock | 5 ns | met | sign-off on v5 |
| scan shift | 100 MHz, both corners | setup +933 ps, hold +4.2 ps | sign-off on v5 |
| clock slew | 60 ps at TT | 44.8 ps | sign-off on v5 |
| port-register skew | 5% of the period (55.6 ps) | 43.7 ps at SS | sign-off on v5 |
| electrical | Liberty slew and capacitance, buffered ports | worst slew 0.284 ns at SS (limit 0.32), every port buffered | sign-off on v5 |
| throughput | at most 36,000 cycles per 4 KiB sector | 33,340 cycles | sign-off bench |
| cells | about 50,000 placed (ceiling 100,000) | 56,012 synthesized; 58,851 placed; 8,168 um2 of cells | sign-off on v5 |
| starting utilization | 53% of the L less SRAMs and halos | 53.3% (side 151.9 um) | floorplan check, v5 |
| SLVT | at most 25% of cells | 0.4% | vt-share, v5 |
| idle power | at most 15% of four reads | 6.2% (routed, extracted parasitics) | make power on v5 |
| two-read power | at most 65% of four reads | 65.6% (routed, extracted parasitics; four reads 15.13 mW, two reads 9.92 mW): **missed** | make power on v5 |
| routing layers | signals M1 to M7, power M8 and M9 | M2 to M7 for signals, M8 and M9 straps | floorplan check, sign-off routing on v5 |
| detailed route | no violation | 312 after four router passes (225 in sign-off's recheck): **open** | v5, runs/route.rst |
| static IR drop | at most 3% per rail | VDD 1.93%; VSS 3.57%: **missed** | sign-off ir on v5 |
| coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; routing, drc, lvs and ir are open; of the own checks only make power fails | sign-off on v5 |

## Open work

In this order, each from the run records:

* Detailed routing (runs/route.rst): the ECO's reroute of the last violations must also take off
  the wires of nets whose pins lose their access point (DRT-1231), or the route needs more passes;
  the DRC markers cluster under the M9 strap at x = 76 um, where the rail stacks meet the noise
  estimator's and the register file's wires. Then the ECO's timing repair on the clean route.
* Static IR drop on VSS at the centre of SRAM 0 (runs/power-grid.rst): more cuts in the V5 level
  of the SRAM stacks, a via of our own.
* Two-read power (runs/power-route.rst): the read select, the half-rate survivor and smaller delay
  buffers together fall short of 65%; how the power script counts the clock pins of gated flops
  is to be checked first.
* CI takes up to 40 minutes at eight threads against the 20-minute aim.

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
| `make cts`, `make route`, `make final` | clock tree and repair; global route, detailed route and the ECO stage; fill, extraction and GDS |
| `make views` | hand-off views of the final database: GDS, LEF with the L outline, Liberty for the slow and the fast corner, netlist, SPEF, SDC per mode, and their check |
| `make signoff` | everything through GDS, the views, `signoff run signoff/mrd.toml` in full and the project's own checks; fails unless every part passes |
| `make power` | standard-cell power of the three bench runs on the final database with its SPEF, with the idle and two-read ratios and the power of each unit |
| `make vt-share` | SLVT share against 25% |
| `make scan-shift`, `make scan-shift-fault` | shift simulation through every scan chain of the final netlist, and the same with one chain opened, which must fail |
| `make bumps` | flip-chip feed points on the M9 straps for sign-off's IR analysis |
| `make check-floorplan` | floorplan, pin, keep-out, layer, utilization and scan-chain checks on the floorplan and placement |
| `scripts/xcheck.sh` | four-state Icarus run: no control output unknown after reset |
| `python3 model/check_model.py` | self-check of the reference model |
| `python3 model/gen_cases.py` | regenerates tests/cases |

build/ is best made a link to a folder outside the checkout, since a flow run fills several
gigabytes.
