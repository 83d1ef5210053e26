# Nzara-MRD

Nzara-MRD is the multi-read combining detector of an HDD read channel. When a sector fails, firmware
rereads it up to four times, and the block detects it again jointly from one 8-bit equalized sample
per read and bit position: a 4x4 whitening front end, 16 pattern-dependent branch metrics and an
8-state Viterbi detector with a 48-deep register exchange, at one position per 900 MHz core clock.
A noise estimator gives firmware the statistics for new whitening coefficients and targets. The
block is one flat level, `mrd`, on ASAP7 with four 256x64 SRAMs, two-level clock gating and
operand isolation of unused read lanes.

![Run v6 with the grid and timing ECOs: SRAM block in the south-west, detector region on the south edge, notch for the data converter in the north-east; signal wires on M2 to M7, the router's one last marker as a white cross at the notch's west edge](doc/images/mrd_route.png)

## Status

The design is **not signed off**. The latest sign-off is that of run v6 with the grid and timing
ECOs (runs/signoff.rst). It was rebuilt from an empty build folder, stage by stage at the commits
that the record names, and signed off by `make signoff` at commit b016842, whose stage inputs are
those same files, so one `make signoff` there rebuilds it. It gives `SIGNOFF FAIL` with 24 checks passing. LVS, electrical, DRC, IR drop,
timing at every corner and port-register skew pass, and so do the project's own checks but
`make power`. What is open:

* one M4 spacing between a signal wire and the notch's obstruction, which the router left after its
  own route and again after the ECO routed the net afresh (routing);
* clock-pin slew of 66.8 ps at TT (limit 60) at 9 pins, where the ECO moved nine `u_stream_out`
  port registers above their leaf buffers to mend their port skew (clocks);
* two-read power, 65.8% against 65%.

`signoff/pending` lists each miss with its figure. CI passed in full (6 of 6 steps) from a clean
checkout of commit 553bf01 with an empty HOME at one thread (CI_JOBS=1, 33 minutes); the commit
after it changes records only.

## Targets and results

Figures come from the runs named in the last column (records in runs/).

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1,111 ps at SS, 5% OCV | setup WNS +2.9 ps (extracted); -0.8 ps at global routing | sign-off on v6 with the ECOs |
| hold | non-negative at SS and FF | +5.2 ps at FF (extracted; the ECO read +20.1 ps at SS) | sign-off on v6 with the ECOs |
| ring clock | 5 ns | met | sign-off on v6 with the ECOs |
| scan shift | 100 MHz, both corners | setup +922 ps | sign-off on v6 with the ECOs |
| clock slew | 60 ps at TT | 66.8 ps at 9 pins (u_stream_out port registers moved by the ECO): **missed**; 38.5 ps on v6 | sign-off on v6 with the ECOs |
| port-register skew | 5% of the period (55.6 ps) | 47.8 ps at SS, 34.8 ps at TT, 26.9 ps at FF (v6 without the ECO: 62.1 ps) | sign-off on v6 with the ECOs |
| electrical | Liberty slew and capacitance, buffered ports | worst slew 0.283 ns at SS (limit 0.32), worst load 17.2 fF (limit 23.0) | sign-off on v6 with the ECOs |
| throughput | at most 36,000 cycles per 4 KiB sector | 33,340 cycles | sign-off bench |
| cells | about 50,000 placed (ceiling 100,000) | 56,012 synthesized; 8,151 um2 of cells | sign-off on v6 with the ECOs |
| starting utilization | 53% of the L less SRAMs and halos | 53.3% (side 151.9 um) | floorplan check, v6 |
| SLVT | at most 25% of cells | 0.7% | vt-share, v6 with the ECOs |
| idle power | at most 15% of four reads | 6.1% (routed, extracted parasitics, propagated clocks) | make power on v6 with the ECOs |
| two-read power | at most 65% of four reads | 65.8% (four reads 15.03 mW): **missed**; 65.5% on v5b | make power on v6 with the ECOs |
| routing layers | signals M1 to M7, power M8 and M9 | M2 to M7 for signals, M8 and M9 straps | floorplan check, sign-off on v6 with the ECOs |
| detailed route | no violation | 1 (M4 spacing at the notch's edge) after seven router passes and again after the ECO's reroute: **open** | sign-off on v6 with the ECOs, runs/route.rst |
| static IR drop | at most 3% per rail | VDD 1.76%, VSS 2.94% | sign-off on v6 with the ECOs |
| coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; routing (one marker) and clocks (clock-pin slew) open; lvs and electrical failed only on their stale pending rows (removed) | sign-off on v6 with the ECOs |

Sign-off adds the lock's 2.5 mW per SRAM (`macro_mw`) to each SRAM's Liberty power, so its IR
analysis takes each SRAM at 5.06 mW, twice the 2.5 mW of the requirements; the drop above is at
sign-off's figure. An own probe with the requirements' 2.5 mW gives 1.42% on VSS
(runs/power-grid.rst).

## Open work

In this order, each from the run records:

* The last router marker lies at the notch's west edge, where the router puts `net4527` beside
  the notch's obstruction, once after its own route and once after the ECO routed the net afresh.
  A band of routing blockage along the notch's edges in the floorplan should keep wires off it.
* The tree stage (`flow/post_cts.tcl`) measures port registers against the mean of the port
  registers alone, which on v6 lay 36 ps later than the mean of all registers that sign-off uses,
  so it let nine `u_stream_out` registers through at 62 ps. The timing ECO mended their skew by
  moving them above their leaf buffers, which raised their clock slew to 66.8 ps at TT. The tree
  stage should take sign-off's mean, and the ECO should give moved registers a leaf of their own.
* The M8 cut around the other net's stacks (`flow/grid_split.tcl`) and the removal of the islands
  that it leaves (`flow/grid_islands.tcl`) run on the routed database. Both belong in the
  floorplan's grid (`flow/pdn.tcl`), where the cut should also keep the mesh's edge straps joined.
* The ECO's router goes over the whole die in each pass (about 12 minutes a pass for 88 nets) and
  can stop on DRT-1231 at a pin that it did not touch, which costs a full attempt.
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
