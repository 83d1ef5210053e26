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

The design is **not signed off**. The full design, with its RTL frozen at commit 413f165, has been
taken through clock tree, global routing, one pass of the detailed router, GDS, the hand-off views
and a full sign-off run (`make signoff`, recorded in runs/signoff.rst). Setup and hold were met at
global routing. The detailed route is not clean: a full route was stopped in its second pass after
two hours, and the route that went on to GDS had one router pass, so routing, DRC and LVS fail on
its 25,109 violations. The other open items are setup short by 7.8 ps on three endpoints, the clock
slew and one port register's skew, static IR drop around the SRAM block (28% on VDD against 3%),
and two-read power (68.3% against 65%), whose cause is found (runs/power-route.rst).
`signoff/pending` lists each with its figure. CI passed from a clean checkout of commit cf4d2c0
(6 of 6 steps, 38 minutes).

Since commit 11ab3d9 the flow and one RTL unit have changed: the estimator's registered read
select (listed under RTL freeze in doc/plan.rst), a spread placement with a global-route reserve on
M2 and M3 (runs/route.rst), a new power grid for the SRAM block (runs/power-grid.rst), split clock
leaves and delayed early port registers (runs/clock-tree.rst), a per-corner extraction in the ECO
stage, and an ECO that reroutes the nets of the router's last violations. Their run, v3, reached
global routing with no overflow, setup -2.2 ps and hold +19.9 / +10.1 ps. Its full detailed route
converged from 19,871 violations after the first pass to 11 after the seventh, where the route of
413f165 could not finish its second, but two of the last violations come from the floorplan (the
first output pin of each upper SRAM stands 48 nm above the SRAM below it, which abuts), so the
router could not end and the route was stopped; it wrote nothing (runs/route.rst). The next run
needs a gap between the stacked SRAMs and a bounded number of router passes. At global routing
two-read power fell from 68.1% to 65.7% (runs/power-route.rst). The figures in the table below are
still those of run base of 413f165; a one-pass route of v3 is being taken through sign-off to judge
the new grid, clock tree and power.

## Targets and results

Figures come from the runs named in the last column (records in runs/). Run base of 413f165 is the
flow of commit 413f165 (its RTL is the frozen RTL) with the changes to the flow, checks and records
that later commits made; the routed figures are from its one-pass route.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1,111 ps at SS, 5% OCV | setup WNS -7.8 ps, 3 endpoints (extracted); +0.1 ps at global routing | sign-off on base of 413f165 |
| hold | non-negative at SS and FF | +25.2 ps at SS, +7.6 ps at FF (extracted) | sign-off on base of 413f165 |
| ring clock | 5 ns | met | sign-off on base of 413f165 |
| scan shift | 100 MHz, both corners | setup +917 ps, hold +7.6 ps | sign-off on base of 413f165 |
| throughput | at most 36,000 cycles per 4 KiB sector | 33,340 cycles | sign-off bench |
| cells | about 50,000 placed (ceiling 100,000) | 58,268 with the clock tree and hold buffers; 8,116 um2 | base of 413f165 |
| starting utilization | 53% of the L less SRAMs and halos | 53.2% (side 151.9 um) | floorplan check, base of 413f165 |
| SLVT | at most 25% of cells | 0.3% | vt-share, base of 413f165 |
| idle power | at most 15% of four reads | 5.4% (routed, extracted parasitics) | make power on base of 413f165 |
| two-read power | at most 65% of four reads | 68.3% (routed, extracted parasitics; four reads 16.57 mW): **missed** | make power on base of 413f165 |
| routing layers | signals M1 to M7, power M8 and M9 | M2 to M7 for signals, M8 and M9 straps | floorplan check, sign-off routing |
| detailed route | no violation | 25,109 after one router pass: **open** | base of 413f165, runs/route.rst |
| static IR drop | at most 3% per rail | VDD 27.96%, VSS 7.88%: **missed** | sign-off ir on base of 413f165 |
| coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass, crossings passes after a fix to its configuration, and slack, clocks, routing, drc, lvs and ir are open | sign-off on base of 413f165 |

## Open work

In this order, each from the run records:

* Detailed routing (runs/route.rst). The spread placement and route reserve made the full route
  converge; what is left is a gap between the two SRAMs of each column for the upper SRAM's first
  pin, a bounded number of router passes, and the ECO stage's reroute of the last violations.
* Static IR drop (runs/power-grid.rst). The new grid estimates 1.5% and 2.1%; sign-off's figure on
  a routed v3 is to come.
* Two-read power (runs/power-route.rst): 65.7% at global routing with the read select. The clock
  tree's fixed share (its 65 delay buffers take 0.37 mW) or the half-rate survivor columns must
  still come down.
* Clock tree: the slew limit and port-register skew are handled in the flow for v3 (runs/clock-tree.rst);
  sign-off's figures on a routed v3 are to come.
* The ECO stage on a clean route for the last setup paths, then `make signoff` again.
* CI takes about 40 minutes against the 20-minute aim, most of it in the flow through placement.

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
