# Nzara-MRD

Nzara-MRD is the multi-read combining detector of an HDD read channel. When a sector fails, firmware
rereads it up to four times, and the block detects it again jointly from one 8-bit equalized sample
per read and bit position: a 4x4 whitening front end, 16 pattern-dependent branch metrics and an
8-state Viterbi detector with a 48-deep register exchange, at one position per 900 MHz core clock.
A noise estimator gives firmware the statistics for new whitening coefficients and targets. The
block is one flat level, `mrd`, on ASAP7 with four 256x64 SRAMs, two-level clock gating and
operand isolation of unused read lanes.

![Placed design: SRAM block in the south-west, detector region on the south edge, notch for the data converter in the north-east](doc/images/mrd_placement.png)

## Status

The design is **not signed off**. The full design (RTL frozen at commit 413f165) is synthesized,
placed on its L-shaped floorplan, given its clock tree and globally routed at 1,111 ps with setup
and hold met at both corners. Detailed routing of that database is the open step: it is slow
(25,109 violations after the first of its passes, 55 minutes on 8 threads), so GDS, the hand-off
views of the routed design, the routed power figures and the full sign-off run are still open.
The bench, coverage and mutants pass on the frozen RTL, and CI passes from a clean checkout.
At global routing the two-read power is 68.1% of four-read power, over the specification's 65%;
the cause is found and an RTL fix is under test (runs/power-route.rst). `signoff/pending` lists
every sign-off item that cannot pass yet, with its reason.

## Targets and results

Figures come from the runs named in the last column (records in runs/). Run base of 413f165 is the
flow of commit 413f165 from synthesis to global routing; its RTL is the frozen RTL.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1,111 ps at SS, 5% OCV | setup WNS +0.1 ps at global routing (global-route parasitics, propagated clocks) | base of 413f165 |
| hold | non-negative at SS and FF | +29.8 ps SS, +10.1 ps FF at global routing | base of 413f165 |
| ring clock | 5 ns | met at global routing | base of 413f165 |
| throughput | at most 36,000 cycles per 4 KiB sector | 33,340 cycles | signoff bench on the RTL of 413f165 |
| cells | about 50,000 placed (ceiling 100,000) | 58,268 at global routing, with the clock tree and hold buffers; 8,116 um2 | base of 413f165 |
| starting utilization | 53% of the L less SRAMs and halos | 53.2% (side 151.9 um) | floorplan check, base of 413f165 |
| SLVT | at most 25% of cells | 0.3% at global routing | vt-share, base of 413f165 |
| idle power | at most 15% of four reads | 5.5% at global routing (wire estimates) | power, base of 413f165 |
| two-read power | at most 65% of four reads | 68.1% at global routing (wire estimates): **missed** | power, base of 413f165 |
| routing layers | signals M1 to M7, power M8 and M9 | floorplan check passes | base of 413f165 |
| static IR drop | at most 3% per rail | not measured: needs the routed database | open |
| coverage | 90% of lines and branches | 100% and 100% | signoff coverage on the RTL of 413f165 |
| sign-off | SIGNOFF PASS | lock, design, bench, coverage, mutants pass; the rest needs the routed database | signoff function runs |

## Open work

* Detailed routing of run base, then the scripted ECO on the routed database, fill, extraction,
  GDS, the hand-off views (`make views`) and the full sign-off run (`make signoff`).
* Two-read power: the estimator's sample-store and target multiplexers switch on every decision
  even while the estimator is idle (1.7 mW of 11.2 mW at two reads). The fix holds their selects
  while nothing is counted; it passes the bench, coverage and mutants in a work tree and is being
  measured in the flow before it is committed as an RTL change after the freeze.
* Static IR drop with the flip-chip feed points of `make bumps`, on the routed database.
* CI takes about 45 minutes against the 20-minute aim, most of it in the flow through placement.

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
| `bash .ci/run` | the CI test, about 45 minutes: model self-check, case regeneration, signoff lock, design, bench, coverage and mutants, four-state reset check and its deliberate faults, flow through placement with its checks and `signoff run --early` |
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
