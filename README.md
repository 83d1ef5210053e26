# Nzara-MRD

Nzara-MRD is the multi-read combining detector of an HDD read channel. When a sector fails, firmware
rereads it up to four times, and the block detects it again jointly from one 8-bit equalized sample
per read and bit position: a 4x4 whitening front end, 16 pattern-dependent branch metrics and an
8-state Viterbi detector with a 48-deep register exchange, at one position per 900 MHz core clock.
A noise estimator gives firmware the statistics for new whitening coefficients and targets. The
block is one flat level, `mrd`, on ASAP7 with four 256x64 SRAMs, two-level clock gating and
operand isolation of unused read lanes.

![Routed design: SRAM block in the south-west, detector region on the south edge, notch for the data converter in the north-east; signal wires on M3 to M7](doc/images/mrd_route.png)

## Status

The design is **not signed off**. The latest sign-off figures are those of run v3 (the flow of
commit cc8b128 for the stages through global routing, with the RTL frozen at 413f165 plus the
estimator's registered read select listed under RTL freeze in doc/plan.rst), whose one-pass route
went through GDS, the hand-off views and a full `make signoff` (runs/signoff.rst). On that routed
and extracted design timing is met at every corner (setup +0.5 ps at SS, hold +3.7 ps at FF), the
clock slew and the VDD drop pass, and the checks that fail are the route's (routing, DRC, LVS),
the VSS drop at the centre of SRAM 0 (4.13% against 3%), one port register's skew (57.1 ps against
55.6 ps), and max slew on 17 pins with one unbuffered scan input (electrical). Two-read power is
the other open target (65.9% against 65%, runs/power-route.rst). `signoff/pending` lists each miss
with its figure.

Since then the flow has changed for each of those misses: the M9 pair that the grid had left out
over the west SRAM column is drawn (runs/power-grid.rst), every scan input gets a buffer, slew
repair keeps a 20% margin, a late port register moves one level up the tree, and the ECO stage
repairs slew, extracts in a process of its own (extraction drops the router's patches) and can
reroute the nets of the router's last violations. Run v4 stopped in its first router pass because
its 0.27 um SRAM gap put the upper SRAMs' pins off the M4 tracks (runs/route.rst); the gap is now
0.288 um and the floorplan check holds SRAM pins to their tracks. Run v5 (the flow of commit
a982a67) routed with four router passes to 312 violations, where v3's one-pass route had 19,871;
on its extracted parasitics setup is +10.0 ps at SS and hold +14.1 / +4.2 ps at SS / FF. The ECO's
reroute of those nets stopped on DRT-1231, so v5 goes to GDS with the router's own route, and its
`make signoff` is running. Two further levers for two-read power were tried outside the main line
and left out, since each saves only about 0.1 mW (runs/power-route.rst, runs/clock-tree.rst). CI
passed in full (6 of 6 steps) from a clean checkout of commit a982a67 with an empty HOME, in 115
minutes at one thread (CI_JOBS=1) beside the route of v5.

## Targets and results

Figures come from the runs named in the last column (records in runs/). Run v3 is this session's
run; its routed figures are from the one-pass route that went to sign-off.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1,111 ps at SS, 5% OCV | setup WNS +0.5 ps (extracted); -2.2 ps at global routing | sign-off on v3 |
| hold | non-negative at SS and FF | +15.3 ps at SS, +3.7 ps at FF (extracted) | sign-off on v3 |
| ring clock | 5 ns | met | sign-off on v3 |
| scan shift | 100 MHz, both corners | setup +914 ps, hold +15.3 ps | sign-off on v3 |
| clock slew | 60 ps at TT | 45.3 ps | sign-off on v3 |
| port-register skew | 5% of the period (55.6 ps) | 57.1 ps at SS, one of 201 registers: **missed** | sign-off on v3 |
| throughput | at most 36,000 cycles per 4 KiB sector | 33,340 cycles | sign-off bench |
| cells | about 50,000 placed (ceiling 100,000) | 56,012 synthesized; 8,131 um2 of cells routed | sign-off on v3 |
| starting utilization | 53% of the L less SRAMs and halos | 53.2% (side 151.9 um) | floorplan check, v3 |
| SLVT | at most 25% of cells | 0.4% | vt-share, v3 |
| idle power | at most 15% of four reads | 6.5% (routed, extracted parasitics) | make power on v3 |
| two-read power | at most 65% of four reads | 65.9% (routed, extracted parasitics; four reads 15.11 mW): **missed** | make power on v3 |
| routing layers | signals M1 to M7, power M8 and M9 | M2 to M7 for signals, M8 and M9 straps | floorplan check, sign-off routing |
| detailed route | no violation | full route: 11 after 7 passes, stopped (two from the floorplan); one pass: 19,871: **open** | v3, runs/route.rst |
| static IR drop | at most 3% per rail | VDD 2.30%; VSS 4.13%: **missed** | sign-off ir on v3 |
| coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass; routing, drc, lvs, ir, clocks and electrical are open | sign-off on v3 |

## Open work

In this order, each from the run records:

* Detailed routing (runs/route.rst): run v5's route ends its fourth pass with 312 violations. The
  ECO's reroute of their nets must also take off the wires of nets whose pins lose their access
  point (DRT-1231), or the route needs more passes; then the ECO's timing repair on the clean route.
* Static IR drop (runs/power-grid.rst): the figure of v5 with the west SRAM column's M9 pair; more
  cuts in the SRAM stacks' V5 level if VSS still misses.
* Two-read power (runs/power-route.rst): the estimator's read select, the half-rate survivor and
  smaller delay buffers together fall short of 65%; how the power script counts the clock pins of
  gated flops is to be checked first.
* The electrical and port-skew figures of v5.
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
