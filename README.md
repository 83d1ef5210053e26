# Nzara-MRD

Nzara-MRD is the multi-read combining detector of an HDD read channel. When a sector fails, firmware
rereads it up to four times, and the block detects it again jointly from one 8-bit equalized sample
per read and bit position: a 4x4 whitening front end, 16 pattern-dependent branch metrics and an
8-state Viterbi detector with a 48-deep register exchange, at one position per 900 MHz core clock.
A noise estimator gives firmware the statistics for new whitening coefficients and targets. The
block is one flat level on ASAP7 with four 256x64 SRAMs, fine-grained clock gating and operand
isolation of unused read lanes.

Layout picture and results: not yet available; this section is filled from the first placed run.

## Status

Open: the flow stops at placement so far; scan stitching, clock tree, routing, GDS, sign-off and
the hand-off views are not built yet, so nothing is signed off.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module a file, top `mrd` |
| tb/ | self-checking testbench `mrd_tb`, four-state reset check, simulation models of the kit's clock gate and SRAM |
| model/ | bit-exact reference model, signal source and case generator |
| tests/cases/ | test inputs and expected outputs written by `model/gen_cases.py` |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | flow configuration and the floorplan, pin, power grid, scan and placement scripts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | plan, interface specification, design review |
| runs/ | table of runs and records of the decisive ones |

## Tools

The project needs OpenROAD with OpenROAD-flow-scripts, Yosys with read_slang, Verilator 5,
Icarus Verilog, Python 3 with NumPy, and the sign-off command `signoff`, which judges the design.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test: model self-check, case regeneration, signoff lock, design, bench and mutants, four-state reset check, flow through global placement with its checks |
| `make place` | synthesis, floorplan and placement into build/flow |
| `scripts/xcheck.sh` | four-state Icarus run: no control output unknown after reset |
| `python3 model/check_model.py` | self-check of the reference model |
| `python3 model/gen_cases.py` | regenerates tests/cases |
