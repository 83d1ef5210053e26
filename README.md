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

The design is **not signed off**. The full design is synthesized and placed on its L-shaped
floorplan at 1,111 ps and meets the placement budget. The bench passes on the RTL and on the
synthesized netlist, coverage and mutants pass, and CI passes from a clean checkout. Scan chains
are stitched at placement. Clock tree, routing, GDS, the hand-off views and the full sign-off run
are open; trials of the clock tree and of global routing are recorded in runs/. `signoff/pending`
lists every sign-off item that cannot pass yet, with its reason.

## Targets and results

Figures come from the runs named in the last column (records in runs/). place-5 is the flow step
of a CI run from a clean checkout of commit 8e76ce2, whose RTL is the RTL of this commit.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1,111 ps at SS, 5% OCV | setup WNS -18.1 ps at placement, ideal clocks | place-5 |
| placement budget | WNS at least -55 ps | -18.1 ps | place-5 |
| hold | non-negative at SS and FF | not judged before the clock tree | open |
| ring clock | 5 ns | met at placement | place-5 |
| throughput | at most 36,000 cycles per 4 KiB sector | 33,340 cycles | signoff bench, commit 8e76ce2 |
| cells | about 50,000 placed (ceiling 100,000) | 55,262 | place-5 |
| starting utilization | 53% of the L less SRAMs and halos | 54.4% (side 150.4 um; 151.9 um would give 53%) | place-5 |
| SLVT | at most 25% of cells | 0% | place-5 |
| idle power | at most 15% of four reads | 1.1% (placement estimate, earlier RTL) | power at placement |
| two-read power | at most 65% of four reads | 64.5% (placement estimate, earlier RTL) | power at placement |
| routing layers | signals M1 to M7, power M8 and M9 | floorplan check passes | place-5 |
| static IR drop | at most 3% per rail | not measured | open |
| sign-off | SIGNOFF PASS | lock, design, bench, coverage, mutants, size pass; gatesim passes on the synthesized netlist; the rest is open | signoff function runs |

## Open work

* Clock tree: add the setup false path from `scan_en` to the flow's constraints (both sign-off
  modes hold it constant), stitch scan chains within one unit or gate domain so that hold repair
  converges, and make the estimator's gate hierarchy shallower (runs/clock-tree.rst).
* Hold repair, detailed routing, fill, extraction, GDS, the hand-off views (GDS, LEF with the L
  outline, Liberty, netlist, SPEF, SDC) and a full `make signoff` run.
* Power and IR drop on the routed database; SLVT share and scan shift on the final netlist.
* Die side 151.9 um to bring the starting utilization back to 53%.
* RTL timing margin: the whitening isolation enables are decoded from the window buffer's
  sector-first flag in the same cycle, and the survivor's first tree stage does two of three
  compare levels.
* A bench check with the survivor quiet before a core reset (runs/review-faults.rst).
* Coverage joins CI at RTL freeze, which is not declared yet. CI takes about 45 minutes against
  the 20-minute aim, most of it in the flow through placement.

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
| `bash .ci/run` | the CI test, about 45 minutes: model self-check, case regeneration, signoff lock, design, bench and mutants, four-state reset check and its deliberate faults, flow through placement with its checks and `signoff run --early` |
| `make place` | synthesis, floorplan and placement into build/flow |
| `make ci-flow` | `make place`, the flow's checks, the floorplan check and `signoff run --early` |
| `scripts/power/power.sh DB` | power of the three bench runs on a database, with the idle and two-read ratios |
| `scripts/vt_share.sh DB` | SLVT share against 25% |
| `scripts/scan_shift.sh DB` | shift simulation through every scan chain |
| `scripts/xcheck.sh` | four-state Icarus run: no control output unknown after reset |
| `python3 model/check_model.py` | self-check of the reference model |
| `python3 model/gen_cases.py` | regenerates tests/cases |

build/ is best made a link to a folder outside the checkout, since a flow run fills several
gigabytes.
