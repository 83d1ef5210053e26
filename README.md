# Nzara-MRD

Nzara-MRD is the multi-read combining detector of an HDD read channel. When a sector fails, firmware
rereads it up to four times, and the block detects it again jointly from one 8-bit equalized sample
per read and bit position: a 4x4 whitening front end, 16 pattern-dependent branch metrics and an
8-state Viterbi detector with a 48-deep register exchange, at one position per 900 MHz core clock.
A noise estimator gives firmware the statistics for new whitening coefficients and targets. The
block is one flat level, `mrd`, on ASAP7 with four 256x64 SRAMs, two-level clock gating and
operand isolation of unused read lanes.

![Run v5b as routed (v5's route with the grid ECO): SRAM block in the south-west, detector region on the south edge, notch for the data converter in the north-east; signal wires on M2 to M7, the router's last markers as white crosses](doc/images/mrd_route.png)

## Status

The design is **not signed off**. The latest sign-off is that of run v5b (runs/signoff.rst): run
v5's placement and route (the RTL frozen at 413f165 plus the estimator's registered read select,
listed under RTL freeze in doc/plan.rst) with the route and grid ECO of commit 6570566, which widens
the M9 straps to 2.0 um and gives the SRAM stacks rows of V5 cuts, run with
`ECO_ROUTE_REPAIR_LIMIT=0` so that the route is the router's own after four passes. On its routed
and extracted design timing is met at every corner (setup +10.3 ps at SS, hold +4.3 ps at FF), and
clock slew, port-register skew, electrical limits and now the static drop pass (VSS 2.81%, VDD
1.56%). What is open is the route's last violations: 312 in the router's report, 225 in sign-off's
recheck, 23 DRC markers and 23 LVS shorts, nearly all in one cluster where the noise estimator and
the register file meet under the M9 strap at x = 76 um. Two-read power misses its target (65.5%
against 65%). `signoff/pending` lists each miss with its figure.

The route ECO that is to clear the cluster (`flow/eco_route.tcl`) now gets past DRT-1231: it runs
the router in a process of its own, stops it at the first pin without access point, takes that
net's wires off too and runs it again. But rerouting even the 183 nets that the markers name left
4,153 violations after the router's first pass and 2,236 after its second; in the third pass the
router met DRT-1231 on another untouched pin, which costs the whole run, and with each pass over
the die taking 25 to 45 minutes the ECO was stopped (runs/route.rst). CI
passed in full (6 of 6 steps) from a clean checkout of commit 5172c3d with an empty HOME, in 33
minutes at eight threads (CI_JOBS=8); it passed again on commit db5c0fd, which has run
v6's changes to the floorplan and placement scripts, in 40 minutes at four threads (CI_JOBS=4);
later commits change the README and run records only.

## Targets and results

Figures come from the runs named in the last column (records in runs/).

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1,111 ps at SS, 5% OCV | setup WNS +10.3 ps (extracted); -0.5 ps at global routing | sign-off on v5b |
| hold | non-negative at SS and FF | +14.1 ps at SS, +4.3 ps at FF (extracted) | sign-off on v5b |
| ring clock | 5 ns | met | sign-off on v5b |
| scan shift | 100 MHz, both corners | setup +933 ps, hold +4.3 ps | sign-off on v5b |
| clock slew | 60 ps at TT | 44.8 ps | sign-off on v5b |
| port-register skew | 5% of the period (55.6 ps) | 43.8 ps at SS | sign-off on v5b |
| electrical | Liberty slew and capacitance, buffered ports | worst slew 0.284 ns at SS (limit 0.32), every port buffered | sign-off on v5b |
| throughput | at most 36,000 cycles per 4 KiB sector | 33,340 cycles | sign-off bench |
| cells | about 50,000 placed (ceiling 100,000) | 56,012 synthesized; 58,851 placed; 8,168 um2 of cells | sign-off on v5b |
| starting utilization | 53% of the L less SRAMs and halos | 53.3% (side 151.9 um) | floorplan check, v5b |
| SLVT | at most 25% of cells | 0.4% | vt-share, v5b |
| idle power | at most 15% of four reads | 6.2% (routed, extracted parasitics, propagated clocks) | make power on v5b |
| two-read power | at most 65% of four reads | 65.5% (four reads 15.04 mW, two reads 9.85 mW): **missed** | make power on v5b |
| routing layers | signals M1 to M7, power M8 and M9 | M2 to M7 for signals, M8 and M9 straps | floorplan check, sign-off routing on v5b |
| detailed route | no violation | 312 after four router passes (225 in sign-off's recheck): **open** | v5 and v5b, runs/route.rst |
| static IR drop | at most 3% per rail | VDD 1.56%, VSS 2.81% | sign-off ir on v5b |
| coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass, ir failed only on its stale pending row (removed); routing, drc and lvs are open; of the own checks only make power fails | sign-off on v5b |

Sign-off adds the lock's 2.5 mW per SRAM (`macro_mw`) to each SRAM's Liberty power, so its IR
analysis takes each SRAM at 5.06 mW, twice the 2.5 mW of the requirements; the drop above is at
sign-off's figure. An own probe with the requirements' 2.5 mW gives 1.42% on VSS
(runs/power-grid.rst).

## Open work

In this order, each from the run records:

* Detailed routing (runs/route.rst): the cluster at x = 76 um, y = 91 to 98 um. It is made by the
  clock tree on top of the placement: its 10 um bin holds 52.9% cell area after placement and
  71.8% after the tree, which puts the 48 BUFx12 roots of the noise estimator's gated lane clocks
  and 28 of their lane gates there, and the markers name those roots' nets. Run v6 (flow of
  commit 93acda9: V5 rows in the floorplan, a partial placement blockage there during global
  placement) took the bin to 21.9% after placement and 34.7% after the tree, with no overflow and
  setup -0.8 ps at global routing. Next: route v6 in full (about 2.7 hours for four passes), then
  the route and grid ECO, the timing ECO and `make signoff`. Rerouting v5's named nets by ECO
  costs two hours or more a try at this size and is not the way.
* Two-read power (runs/power-route.rst): the read select, the half-rate survivor and smaller delay
  buffers together fall short of 65%; a saving that both modes share lowers the ratio by only 0.35
  times its share of four-read power, so what is left has to be cut in the two-read mode itself.
* CI takes 33 minutes at eight threads against the 20-minute aim.
* Sign-off's DRC windows have not covered the SRAM block in v5 or v5b. The kit's deck run on that
  block alone shows M4.S.2 and M4.S.3 markers at the grid's stacks by the inner edges of the SRAM
  columns, in both runs; the SRAMs have no GDS here, so whether they stand is not known
  (runs/power-grid.rst).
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
| `make cts`, `make route`, `make final` | clock tree and repair; global route, detailed route, the route and grid ECO and the timing ECO; fill, extraction and GDS |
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
