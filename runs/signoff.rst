First full sign-off run
=======================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran on the routed pass of run base of commit
413f165 (one router iteration, runs/route.rst), with the database, GDS and netlist already built
(``make final`` had nothing to do). ``signoff run signoff/mrd.toml`` ran in full, both modes and
every corner, in 33 minutes beside the views and the project's own checks.

Verdict: ``SIGNOFF FAIL``. Every check ran. Fifteen checks failed only because their rows in
``signoff/pending`` were still there although nothing failed under them; those rows are removed.
What failed on the design itself:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - slack
     - setup -7.8 ps at SS in func, 3 of 15,407 endpoints; hold +7.6 ps worst (FF)
     - window buffer samples into the whitening products; no ECO on a route with violations
   * - clocks
     - port skew 69.7 ps at one of 201 port registers (limit 55.6 ps); clock slew up to 113 ps at
       TT on 34 of 7,424 clock pins (limit 60 ps)
     - the tree is built for skew, not yet for the slew limit
   * - routing
     - 42 of 46 items fail, spacing and shorts on M1 to M6
     - one router pass
   * - drc
     - 22 of 24 items fail in the sampled windows; 20 M2 wires of the database missing from the GDS
     - one router pass; the missing wires are not yet explained
   * - lvs
     - 1,157 shorts; the same 20 missing wires
     - one router pass
   * - ir
     - VDD 27.96% (196 mV, cells in the SRAM channel), VSS 7.88% (SRAM 2), limit 3%
     - the SRAM block and its channel reach the M9 straps through too few connections
   * - crossings
     - the static entry for ``core_rst_n`` and ``ring_rst_n`` in mode shift matched nothing, since
       sign-off does not search mode shift
     - configuration; the entry is removed and ``--only crossings`` then passed

Checks that passed on the routed design: lock, design, bench, coverage, mutants, gatesim (the final
netlist from three random starts and all ones), size, equiv, rtl, structure, placement, macros,
grid, antenna (the kit has no antenna rules), power, corners, parasitics, electrical, sdc,
constrained, exceptions and goals (``bench_sector_cycles`` 33,340). Not applicable: frozen,
rebuilt, levels, faults. ``--record`` wrote ``runs/signoff.csv``.

Slack by mode and corner, from the run's figures (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup TT
     - hold TT
     - setup FF
     - hold FF
   * - func
     - -0.0078
     - +0.0252
     - +0.2316
     - +0.0156
     - +0.3285
     - +0.0076
   * - shift
     - +0.9168
     - +0.0252
     - +0.9809
     - +0.0156
     - +1.0161
     - +0.0076

The power check gave 36.68 mW at TT on the four-read workload, of which 20.25 mW in the SRAMs'
Liberty and the stated 2.5 mW each, so 16.43 mW of standard cells (clock 2.97 mW).

The views (``make views``) were built and their check passed; ``make check-floorplan`` passed.

The project's own checks on the routed database, in the same run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make power`` (SPEF of the final database, TT)
     - four reads 16.572 mW, two reads 11.316 mW (68.3%, fails the limit of 65%), idle 0.894 mW
       (5.4%)
   * - ``make vt-share``
     - SLVT 0.3% of cells, passes
   * - ``make scan-shift``
     - eight chains of 74 to 1,052 flops, 1,308 shifts, every chain delivered every bit, passes
   * - ``make scan-shift-fault`` (after the run)
     - chain 3 opened in the simulated final netlist: the shift failed on that chain alone, as it
       must

``make signoff`` ended with its summary and exit status 2:

::

   SUMMARY
   PASS  make final
   PASS  make views
   PASS  make check-floorplan
   FAIL  make power
   PASS  make vt-share
   PASS  make scan-shift
   FAIL  signoff run signoff/mrd.toml (verdict FAIL, exit 1, log build/signoff/mrd.log)

Hand-off views
--------------

``make views`` wrote into ``build/flow/views/base/``: ``mrd.gds`` (98 MB), ``mrd.lef``,
``mrd.v`` and ``mrd_power.v`` (with supply pins), ``mrd_slow.spef`` and ``mrd_fast.spef`` (one
extraction, since the kit has one set of RC rules), ``mrd_func.sdc`` and ``mrd_shift.sdc``
(self-contained), and ``mrd_slow.lib`` (0.63 V, 100 C) and ``mrd_fast.lib`` (0.77 V, 0 C), each
written in a session with only its corner loaded. Their check passed. The LEF gives the L as its
outline:

::

   MACRO mrd
     FOREIGN mrd 0 0 ;
     CLASS BLOCK ;
     SIZE 151.902 BY 152.01 ;
   ...
       LAYER OVERLAP ;
        POLYGON 0 0 151.902 0 151.902 83.7 91.152 83.7 91.152 152.01 0 152.01 ;

Sign-off of run v3, one router pass
===================================

``make signoff FLOW_VARIANT=v3 NUM_CORES=12 SIGNOFF_ARGS=--record`` ran on run v3
with the route redone in one router pass (runs/route.rst), so that the new power grid, clock tree
and timing could be judged on a routed, extracted design. The ECO stage, now with a per-corner
extraction, read setup +0.5 ps and hold +15.3 / +3.7 ps at SS / FF, and left the database
unchanged because the route had 19,871 violations. The final report gave the same figures.

Verdict: ``SIGNOFF FAIL``, 21 checks passed; failed: slack (only because its pending row had
nothing left under it; the row is removed) and electrical; open (each under its pending row):
routing, drc, lvs, ir and clocks.

.. list-table::
   :header-rows: 1

   * - check
     - run base of 413f165
     - run v3, one router pass
   * - slack
     - setup -7.8 ps at SS, 3 endpoints; hold +7.6 ps (FF)
     - **passes**: setup +0.5 ps at SS (window buffer sample into the whitening products), hold
       +15.3 ps at SS and +3.7 ps at FF, scan shift setup +914 ps
   * - clocks
     - clock slew 113 ps at TT on 34 pins; port skew 69.7 ps
     - clock slew **passes** (45.3 ps at TT, none over 60 ps); port skew 57.1 ps at SS against
       55.6 ps, one register late (``u_registers/gen_target[6].gen_lane[1].value[6]``)
   * - ir
     - VDD 27.96%, VSS 7.88%
     - VDD **passes** at 2.30% (16.1 mV at the centre of SRAM 1); VSS 4.13% (28.9 mV at the centre
       of SRAM 0), limit 3%
   * - electrical
     - passed
     - max slew 0.353 ns at SS on 17 pins of ``u_registers`` (limit 0.32 ns), and ``scan_in[7]``
       meets logic with no buffer between; not yet diagnosed
   * - routing, drc, lvs
     - one router pass, 25,109 violations; 1,157 shorts; 20 M2 wires missing from the GDS
     - one router pass, 19,871 violations; 783 shorts; 13 M2 wires missing from the GDS

The own IR estimate of runs/power-grid.rst had given 1.5% and 2.1%; sign-off's drop is higher on
VSS, at the same SRAM centre that the estimate named, with per-cell power from its own activity.

Checks that passed: lock, placement, size, structure, design, coverage, bench, crossings, grid,
equiv, macros, parasitics, corners, rtl, constrained, exceptions, sdc, gatesim, mutants, power and
goals. ``--record`` wrote ``runs/signoff.csv``.

Sign-off of run v5
==================

``make signoff FLOW_VARIANT=v5 NUM_CORES=12 SIGNOFF_ARGS=--record ECO_ROUTE_REPAIR_LIMIT=0`` ran on
run v5 (commit a982a67; its route and the ECO's failed reroute are in runs/route.rst), so the route
that went to GDS is the router's own after four passes. The ECO stage read setup +10.0 ps and hold
+14.1 / +4.2 ps at SS / FF and left the database as it was.

Verdict: ``SIGNOFF FAIL``, 22 checks passed; failed: clocks and electrical, both only because
their pending rows had nothing left under them (the rows are removed); open: routing, drc, lvs and
ir.

.. list-table::
   :header-rows: 1

   * - check
     - run v3, one router pass
     - run v5, four router passes
   * - slack
     - setup +0.5 ps at SS; hold +15.3 / +3.7 ps
     - setup +10.0 ps at SS, +229 ps at TT; hold +14.1 ps at SS, +4.2 ps at FF; shift setup +933 ps
   * - clocks
     - slew 45.3 ps; port skew 57.1 ps (one register late)
     - **passes**: slew 44.8 ps at TT (limit 60); port skew 43.7 ps at SS (limit 55.6), no register
       over
   * - electrical
     - max slew 0.353 ns on 17 pins; ``scan_in[7]`` unbuffered
     - **passes**: worst slew 0.284 ns at SS (limit 0.32), every port buffered
   * - ir
     - VDD 2.30%, VSS 4.13%
     - VDD **passes** at 1.93% (13.5 mV, SRAM 1); VSS 3.57% (25.0 mV at the centre of SRAM 0)
   * - routing
     - 19,871 router violations
     - 312 in the router's report, 225 in sign-off's recheck; 54 shorts in its trace; no opens
   * - drc
     - 22 of 24 items failed; 13 M2 wires missing from the GDS
     - 8 rules at 23 places, nearly all at x = 76 um, y = 91 to 98 um; no wire missing from the GDS
   * - lvs
     - 783 shorts
     - 23 shorts (one joins VDD and VSS through two signal nets); no opens

The 13 M2 wires that the GDS of v3 lacked were the router's patches, which extract_parasitics drops
from the database that it reads: the ECO stage of v3 wrote its database after extracting. It now
extracts in a process of its own on a copy. The DRC markers sit where the noise estimator and the
register file meet under the M9 strap at x = 76 um, in the picture in the README.

The two electrical misses of v3 were put right in the flow of run v4 (commit 88faecb), which v5
inherits. On v3 the extracted slew of the 17 register-file pins had reached 0.353 ns at SS,
although the global-route estimate had met the 0.32 ns limit, so slew repair now aims 20% under
each pin's limit (``SLEW_MARGIN``) in placement, after the tree and at global route. ``scan_in[7]``
had met its chain's first flop unbuffered, because ``buffer_ports`` skips an input that drives
nothing yet, so the scan stitching now gives such an input a buffer of its own at the port.

Checks that passed: lock, size, placement, structure, design, grid, coverage, bench, macros, equiv,
parasitics, crossings, slack, corners, exceptions, constrained, sdc, rtl, gatesim, mutants, power
and goals. ``--record`` wrote ``runs/signoff.csv``.

The project's own parts of ``make signoff`` on v5:

::

   SUMMARY
   PASS  make final
   PASS  make views
   PASS  make check-floorplan
   FAIL  make power
   PASS  make vt-share
   PASS  make scan-shift

``make power`` fails on the two-read ratio, 65.6% (four reads 15.129 mW, two reads 9.921 mW, idle
6.2%); SLVT is 0.4% of cells, and the scan shift passed through the eight chains (74 to 1,053
flops, 1,309 shifts).

Sign-off of run v5b: the grid ECO on v5's route
===============================================

Run v5b is run v5 with the route and grid ECO of commit 6570566 and ``ECO_ROUTE_REPAIR_LIMIT=0``,
so that the route is the router's own after four passes while the ECO of the named nets ran beside
it (runs/route.rst). Its stamps were written for its own folder: synthesis, floorplan and placement
were run again by make and came out byte for byte the same as v5's (``1_2_yosys.v``,
``1_synth.odb``, ``2_floorplan.odb``, ``3_place.odb``, ``scan_chains.txt``); the clock tree, global
route and detailed route are v5's databases, copied, since their inputs are the same files. The
command was ``make signoff FLOW_VARIANT=v5b NUM_CORES=12 SIGNOFF_ARGS=--record
ECO_ROUTE_REPAIR_LIMIT=0``. The route ECO widened 44 M9 straps and gave the 1,248 SRAM stacks rows
of V5 cuts (14,560 cuts); the timing ECO read setup +10.3 ps and hold +14.1 / +4.3 ps at SS / FF
and, with the route's 312 violations, left the database as it was.

Verdict: ``SIGNOFF FAIL``, 24 checks passed; failed: ir, only because its pending row had nothing
left under it (the row is removed); open: routing, drc and lvs, with the same items as on v5.

.. list-table::
   :header-rows: 1

   * - check
     - run v5
     - run v5b
   * - ir
     - VDD 1.93%; VSS 3.57% (25.0 mV at the centre of SRAM 0)
     - **passes**: VSS 2.81% (19.7 mV at SRAM 0; the own probe on v5 gave 19.72 mV), VDD 1.56%
       (10.9 mV at SRAM 1)
   * - slack
     - setup +10.0 ps at SS; hold +14.1 / +4.2 ps
     - setup +10.3 ps at SS; hold +14.1 / +4.3 ps; shift setup +933 ps
   * - clocks
     - slew 44.8 ps, port skew 43.7 ps
     - slew 44.8 ps, port skew 43.8 ps
   * - routing, drc, lvs
     - 312 / 225 violations, 8 rules at 23 places, 23 shorts
     - the same route and the same items
   * - drc, grid ECO
     - 
     - none of the deck's 52 windows holds the new V5 cuts over the SRAM block; the kit's deck on
       that block alone differs from v5 only in V5.M6.AUX.2, a rule that stock blocks break too
       (runs/power-grid.rst)

Checks that passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, power, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions and goals. ``--record`` wrote ``runs/signoff.csv``.

Run v6
------

``make signoff FLOW_VARIANT=v6 NUM_CORES=14 SIGNOFF_ARGS=--record`` ran from an empty build folder
at commit 85fec9e: synthesis, the route of runs/route.rst (one router violation left), the grid ECO
(44 of 45 M9 straps widened to 2.0 um), the timing ECO, GDS, then the command in full beside the
views and the project's own checks. The timing ECO read setup +3.3 ps and hold +17.5 / +6.1 ps at
SS / FF on extracted parasitics and then left the database unchanged, because it repairs only a
route without violations.

Verdict: ``SIGNOFF FAIL``, 23 checks pass. The SRAM-block cluster of v5 is gone, and DRC passes in
every window, so its pending row failed as stale and is removed.

.. list-table::
   :header-rows: 1

   * - check
     - v5b
     - v6
   * - slack
     - setup +10.3 ps, hold +4.3 ps
     - pass: setup +3.3 ps at SS, hold +6.8 ps at FF
   * - routing
     - 225 in the recheck
     - open: one M4 spacing to the notch's obstruction at (91.12, 93.08) um, one VDD to VSS short
       on M8 at (9.22, 95.58) um
   * - drc
     - 8 rules at 23 places
     - pass (the row failed as stale)
   * - lvs
     - 23 shorts
     - open: the one VDD to VSS short
   * - ir
     - VSS 2.81%, VDD 1.56%
     - pass: VSS 2.81%, VDD 1.62%
   * - clocks
     - pass, port skew 43.8 ps
     - fail: port skew 62.1 ps at SS at 9 of 201 port registers (limit 55.6); clock slew 38.5 ps
   * - electrical
     - pass, worst slew 0.284 ns
     - fail: 41 to 47 pins over 0.32 ns, worst 0.342 ns on ``u_registers/_10897_/C``

Own checks: views, floorplan check, SLVT share (0.7%) and scan shift pass; ``make power`` fails on
two reads, 65.8% of the four-read 15.03 mW (idle 6.1%).

The new slew and skew misses come from the timing ECO being skipped: on v5b the same ECO did not
run either, but v5b's route left slew within limits. Two things are next. The M8 short is in v6's
floorplan database already, so the grid ECO is not its cause: the VSS rail stacks under the M9 strap
at x = 9.22 um land on M8 (0.19 x 0.04 um pads at y = 94.48 to 96.68 um) inside the VDD M8 strap at
y = 95.19 to 96.79 um, which runs whole from x = 4.34 to 86.13 um instead of giving way around them.
Why pdngen leaves this strap whole has not been found. Second, with one router violation left the
timing ECO should still repair slew and skew, so its condition is to be relaxed to the violations
that it would touch, or the last marker cleared by keeping routing off the notch's edge.

Run v6 with the grid and timing ECOs
------------------------------------

Run v6 was rebuilt from an empty build folder (runs/route.rst, "Run v6 again, with the timing ECO")
and carried through the ECO stages of commits b262976 (M8 cut), 1f3902d (timing ECO) and b016842
(supply islands). Sign-off ran in ``make signoff FLOW_VARIANT=v6 NUM_CORES=14 SIGNOFF_ARGS=--record``
at commit b016842. Stage inputs are hashed by content, so that command rebuilds the same result
from a clean checkout of b016842.

Verdict: ``SIGNOFF FAIL``, 24 checks pass. lvs and electrical failed only because their pending
rows had nothing left under them, and those rows are removed. Routing and clocks stay open.

.. list-table::
   :header-rows: 1

   * - check
     - v6
     - v6 with the ECOs
   * - lvs
     - one VDD to VSS short (M8)
     - **passes**: no short, none of 58,468 nets open
   * - routing
     - the M4 marker at the notch and the M8 short
     - open: one M4 spacing between ``net4527`` and the notch's obstruction at (91.12, 94.72) um
   * - electrical
     - 41 to 47 pins over 0.32 ns, worst 0.342 ns
     - **passes**: worst slew 0.283 ns at SS, worst load 17.2 fF at FF (limit 23.0)
   * - clocks
     - port skew 62.1 ps at SS (limit 55.6); clock slew 38.5 ps
     - port skew passes, 47.8 ps at SS, 34.8 ps at TT, 26.9 ps at FF. Clock-pin slew fails, 66.8 ps
       at TT (limit 60) at 9 pins, worst ``u_stream_out/head[1]``
   * - slack
     - setup +3.3 ps at SS, hold +6.8 ps at FF
     - setup +2.9 ps at SS, hold +5.2 ps at FF; shift setup +922 ps
   * - ir
     - VSS 2.81%, VDD 1.62%
     - VSS 2.94% (20.6 mV at SRAM 0), VDD 1.76%, both within 3%
   * - drc
     - passes
     - passes

The new clock-slew miss comes from the port-skew repair. The nine ``u_stream_out`` port registers
that hung on ``leaf_split_4`` and ``leaf_split_5`` now take their clock from the net above those
leaves, so that net drives them over a longer wire. The number of pins over the limit is the same
nine, but the report names only the worst, and the other eight were not listed here. A leaf buffer
of their own, fed from that net, would keep both the earlier arrival and the slew. The M8 cut
raised the VSS drop from 2.81% to 2.94%, since the M8 straps no longer run across the opposite
net's M9 straps.

Cell area is 8,151.2 um2 and wire length 402,770 um (sign-off's figures).

Own checks in the same ``make signoff``: views, floorplan check, supply shorts (none on any layer
of ``6_final``), SLVT share (0.7%) and scan shift (eight chains of 74 to 1,053 flops) pass.
``make power`` fails on two reads, 65.8% of the four-read 15.027 mW (idle 6.1%), as on v6. The
supply-shorts check took about 20 minutes on the final database, since it compares every VDD shape
with every VSS shape on each layer.

Run v7
------

Run v7 is the flow of commits a4af9c3 and 90dfc20 (the notch band and the raised port registers,
runs/route.rst and runs/clock-tree.rst), built from an empty build folder by ``make signoff
FLOW_VARIANT=v7 NUM_CORES=14 SIGNOFF_ARGS=--record`` at commit 90dfc20, with the records committed
on top of it while it ran (the stage inputs are those of 90dfc20). The views and the own checks of
that command were stopped in the supply-shorts check, once the sign-off verdict showed the setup
miss, so that the threshold-voltage ECO could go in.

Verdict: ``SIGNOFF FAIL``, 26 checks pass. The routing check's items all pass (no router violation,
no short, none of 58,626 signal nets open) and it failed only on its pending row, which had nothing
left under it. The one miss on the design is setup at SS, -2.2 ps at one of 15,420 endpoints.

.. list-table::
   :header-rows: 1

   * - check
     - v6 with the ECOs
     - v7
   * - routing
     - one M4 spacing against the notch's obstruction
     - **passes** on the design: 0 router violations, 0 shorts, 0 opens; 402,005 um of wire
   * - clocks
     - clock-pin slew 66.8 ps at TT at 9 pins; port skew 47.8 ps at SS
     - **passes**: clock-pin slew 37.0 ps at TT (limit 60), port skew 37.6 ps at SS, 25.6 ps at TT,
       20.4 ps at FF (limit 55.6); ring_clk 13.5 ps
   * - slack
     - setup +2.9 ps at SS, hold +5.2 ps at FF
     - setup **-2.2 ps** at SS (``u_window_buffer/gen_lane[0].sample[4]`` into
       ``u_whiten/g_row[2].g_column[0].value[16]``); hold +23.3 ps at SS, +6.5 ps at FF; shift setup
       +925 ps
   * - electrical
     - worst slew 0.283 ns at SS
     - passes: worst slew 0.309 ns at SS, 0.317 ns at FF (limit 0.32); worst load 17.6 fF
   * - ir
     - VSS 2.94%, VDD 1.76%
     - VSS 2.94% (20.6 mV at SRAM 0), VDD 1.85%
   * - lvs, drc, grid, placement
     - pass
     - pass; DRC ran 258 rules on 52 of 256 windows with no marker judged

Cell area 8,160.8 um2, 58,786 placed cells, utilization 50.7% (sign-off's figures); power 35.27 mW
at TT on the workload, with the SRAMs.

Run v7 with the threshold-voltage ECO
-------------------------------------

The threshold-voltage ECO of commit bea1b0c (``flow/eco_vt.tcl``, runs/route.rst) took two cells of
the failing path to SLVT on v7's routed database; the supply-islands stage and the final stage then
ran again from it, and sign-off ran in ``make signoff FLOW_VARIANT=v7 NUM_CORES=14
SIGNOFF_ARGS=--record`` at commit bea1b0c (later commits change records only).

Verdict: ``SIGNOFF PASS``, 28 checks pass; frozen, antenna, rebuilt, levels, faults and record are
not applicable. Against run v7 before this ECO only the slack changed: setup +4.6 ps at SS
(``u_window_buffer/gen_lane[0].sample[4]`` into ``u_whiten/g_row[1].g_column[0].value[16]``), +274
ps at TT and +367 ps at FF; hold +23.3 ps at SS, +12.8 ps at TT and +6.5 ps at FF; shift setup +925
ps. Routing (0 violations, 0 shorts, 0 of 58,626 signal nets open), LVS, DRC (258 rules on 52 of
256 windows), grid, IR (VSS 2.94%, VDD 1.85%), clocks (clock-pin slew 37.0 ps at TT, port skew
37.6 ps at SS) and electrical (worst slew 0.309 ns at SS, load 17.6 fF at FF) are as above. Cell
area 8,160.8 um2 (two cells changed threshold voltage, not size), wire 402,005 um, 641,980 vias,
power 35.27 mW at TT on the workload with the SRAMs. runs/signoff.csv holds the recorded figures.

Own checks in the same ``make signoff``: views, floorplan check, supply shorts (none on any layer of
``6_final``), SLVT share (0.6%, 361 of 58,786 cells) and scan shift (eight chains of 74 to 1,053
flops, 1,309 shifts) pass. ``make power`` fails on two reads, 65.9% of the four-read 15.064 mW
(idle 6.2%, limit 15%), against 65.8% on v6; it is the one part of the command that fails, and it
stays in ``signoff/pending``.

Scan enable in the shift mode
-----------------------------

Both modes hold ``scan_en`` by case analysis (0 in ``func``, 1 in ``shift``), so its fall before a
capture edge, through its buffer tree to about 7,400 scan-mux select pins and 268 clock-gate test
enables, is timed in neither. It was timed by hand with OpenSTA (one thread) on v7's
``6_final.odb`` with ``6_final.spef``, using a copy of ``constraints/mrd_shift.sdc`` without the case
analysis on ``scan_en`` and with an input delay on it of 3,000 ps (the scan inputs' budget) against
the mean clock arrival:

* 7,698 new endpoints (7,430 flops, 76 of them on ``ring_clk``, and 268 clock-gate enables);
* setup +4,616 ps at SS and +5,554 ps at FF to the ``core_clk`` pins; hold +55.9 ps at SS and
  +17.8 ps at FF; the tree from the port to the last pin takes about 2.0 ns at SS;
* every other shift-mode figure unchanged (setup +925.2 ps at SS, hold +6.5 ps at FF), no endpoint
  lost, no existing slack worse by more than 3.8 ps.

The copy cannot be the signed-off SDC. The 76 ``ring_clk`` pins then fall under the crossing bound
from ``core_clk`` to ``ring_clk`` (``set_max_delay 1111`` in ``constraints/mrd_common.sdc``), which
they miss by 4,016 ps at SS, and the exception that would give them the test period
(``set_max_delay 10000 -from scan_en -to ring_clk``, +4,270 ps at SS) breaks the specification's bar
of at most 1.111 ns on any ``set_max_delay`` in the shift mode (``signoff run --only timing`` on v7:
``limits/shift: set_max_delay: 10 (at most 1.111)``). A ``set_false_path`` there leaves the crossing
unbounded, which sign-off's ``constrained`` check rejects. So the constraint stays as it was, and
what the tester must meet is written in the integration notes: ``scan_en`` settled within 3,000 ps
of the clock edge leaves the block more than 4 ns before the next edge at 100 MHz.

Run v8
------

``make signoff SIGNOFF_ARGS=--record`` at commit 98f5abc, on run v8 (the Makefile's default variant
``base``, 14 threads; runs/route.rst, "Run v8: the tree's power, the grid in the floorplan and the
ECO's margins"), with the limits of the specification as they now stand: the outline as a goal of
at most 23,100 um2 and static IR drop with each SRAM at its Liberty power alone. ``make final``
found every stage up to date, so the command judged the database as the flow left it.

Verdict: ``SIGNOFF PASS``, 28 checks pass; frozen, antenna, rebuilt, levels, faults and record are
not applicable (record: the 16 figures were written to runs/signoff.csv, since the limits changed).

.. list-table::
   :header-rows: 1

   * - figure
     - v7 with the threshold-voltage ECO (bea1b0c)
     - v8 (98f5abc)
   * - setup at SS / TT / FF
     - +4.6 / +274 / +367 ps
     - +11.7 / +270.5 / +357.8 ps
   * - hold at SS / TT / FF
     - +23.3 / +12.8 / +6.5 ps
     - +13.7 / +14.8 / +9.6 ps
   * - shift setup at SS
     - +925 ps
     - +918.7 ps
   * - worst setup path at SS
     - ``u_window_buffer/gen_lane[0].sample[4]`` to ``u_whiten/g_row[1].g_column[0].value[16]``
     - ``u_registers/gen_target[8].gen_lane[1].value[1]`` to ``u_branch_metric/g_lane[1].terms[57]``
   * - clock-pin slew at TT (limit 60 ps)
     - 37.0 ps
     - 47.1 ps (``u_noise_estimator/g_pattern[5].g_lane[1].sum_register[0]``)
   * - port skew at SS (limit 55.6 ps)
     - 37.6 ps
     - 34.8 ps
   * - electrical: worst slew at SS, worst load
     - 0.309 ns, 17.6 fF
     - 0.286 ns, 17.3 fF (FF)
   * - IR drop VSS / VDD (limit 3%)
     - 2.94% / 1.85% (SRAMs at 5.06 mW)
     - 2.27% / 1.87% (SRAMs at their Liberty power)
   * - routing: violations, shorts, opens
     - 0, 0, 0
     - 0, 0, 0 of 58,470 signal nets
   * - die area (goal at most 23,100 um2)
     - 23,091 um2
     - 23,091 um2
   * - placed cells, cell area, utilization
     - 58,786, 8,160.8 um2, 50.7%
     - 58,112, 7,984.6 um2, 49.9%
   * - wire, vias
     - 402,005 um, 641,980
     - 400,937 um, 640,102
   * - power at TT on the workload, with the SRAMs
     - 35.27 mW (SRAMs at Liberty plus 2.5 mW each)
     - 24.26 mW (SRAMs 10.26 mW)
   * - mutants, all and control
     - 96.7%, 95%
     - 96.7%, 95%

DRC ran the kit's deck (258 rules) on 52 of the die's 256 windows, as before; which windows it drew
was not looked at for this run. Equivalence proved 7,430 of 7,430 registers' next states equal to
the synthesized netlist, and the gate-level simulations of both netlists passed every bench test.

Own checks in the same ``make signoff``, every one passing (its SUMMARY):

.. code-block:: text

   PASS  make final
   PASS  make views
   PASS  make check-floorplan
   PASS  make check-supply
   PASS  make power
   PASS  make vt-share
   PASS  make scan-shift
   PASS  make check-views
   PASS  signoff run signoff/mrd.toml (verdict PASS, exit 0, log build/signoff/mrd.log)

Supply shorts: none on any layer of ``6_final``. Power: two reads 64.8% of the four-read 14.044 mW,
idle 4.7% (runs/power-route.rst, "Run v8, routed"), and the three hand-off power reports agree with
the views' database. SLVT share 0.8%. Scan shift: eight chains of 74 to 1,053 flops, 1,309 shifts,
every chain delivered every bit. With nothing left failing, ``signoff/pending`` is empty.

Run v8 against the release bars
-------------------------------

``signoff run signoff/mrd.toml --release --out build/signoff/mrd.release -j 12``, started at commit
4871396 (the pending list emptied) on v8's results as ``make signoff`` had left them: ``SIGNOFF
PASS``, 29 checks pass; frozen, antenna, rebuilt, levels and faults not applicable. The record
check, not applicable in the recording run, passed with 18 of 18 figures within their bounds of
runs/signoff.csv. Every other figure equals that run's (setup +11.7 ps at SS, hold +9.6 ps at FF,
power 24.26 mW at TT on the workload). The project lists no ``[[fault]]``, so the release bars added
no planted fault.

The release run at 746922a, stopped by an out-of-memory kill
-------------------------------------------------------------

``make signoff`` with no arguments was started at commit 746922a from an empty build folder (the
stage-by-stage build of v8 moved aside) at 07:28. It did not complete, through a fault of the work
around it, not of the flow: at 09:41 the kernel's out-of-memory killer stopped the timing ECO's
router (23 GB resident), because a second flow's detailed route (24 GB, the SRAM-stack probe of
runs/power-grid.rst, "The kit's deck on v8's SRAM block") had been started beside it on the same
47 GB machine. The ECO stage then failed as it should ("the router stopped without a result or a
DRT-1231"), and so did every later part that needs ``6_final``: the SUMMARY gave PASS for the
floorplan check only, and ``signoff run`` gave SIGNOFF FAIL on the missing database.

What the run did show is that the flow repeats from an empty folder at 14 threads. Against v8's own
stage-by-stage databases:

.. list-table::
   :header-rows: 1

   * - result
     - against v8
   * - ``1_2_yosys.v``, ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``, ``route.guide``
     - identical files (md5)
   * - detailed route, violations after each pass
     - 19,483, 2,986, 1,949, 113, 11, 5, 2 in both; 400,824 um of wire in both
   * - parasitics of the routed design before the timing ECO (``5_4_eco_before.spef``)
     - identical apart from the date in the header

The databases from global routing on differ as files but not in these results. Stages took 11 min
to placement, 6 for the tree, 6 for global routing and 84 for the detailed route (beside the probe
at the lowest priority). No two detailed routes may run side by side on this machine; the next
release run is to have the machine to itself.

CI passed 7 of 7 on a clean clone of 746922a with an empty HOME (CI_JOBS=4) during the same run, at
the lowest priority, in 1,646 s.

Run v9
------

Run v9 is v8 with the SRAM stacks of six cut columns (commit e969cb0; runs/power-grid.rst, "The
kit's deck on v8's SRAM block"). It was built stage by stage in a work folder of its own, at 14
threads: synthesis taken over from v8 (the same content by its stamp), then the floorplan, placement,
tree and global route beside the release run at the lowest priority, and the rest after that run had
stopped. ``make signoff`` with no arguments then found every stage up to date and passed every part:

.. code-block:: text

   PASS  make final
   PASS  make views
   PASS  make check-floorplan
   PASS  make check-supply
   PASS  make power
   PASS  make vt-share
   PASS  make scan-shift
   PASS  make check-views
   PASS  signoff run signoff/mrd.toml (verdict PASS, exit 0, log build/signoff/mrd.log)

Verdict: ``SIGNOFF PASS``, 28 checks pass.

.. list-table::
   :header-rows: 1

   * - figure
     - v8 (98f5abc)
     - v9 (e969cb0)
   * - setup at SS / TT / FF
     - +11.7 / +270.5 / +357.8 ps
     - +11.5 / +273.6 / +357.7 ps
   * - hold at SS / FF
     - +13.7 / +9.6 ps
     - +11.9 / +8.7 ps
   * - shift setup at SS
     - +918.7 ps
     - +920.7 ps
   * - threshold-voltage ECO
     - no swap
     - no swap (the timing ECO's estimate +12.7 ps, after its reroute +11.5 ps)
   * - detailed route: markers after each pass, after the timing ECO's reroute
     - 19,483 ... 2; 0
     - 20,343, 2,954, 2,100, 220, 93, 21, 10; 0
   * - IR drop, worst rail (limit 3%)
     - 2.27% (15.9 mV)
     - 2.66% (18.6 mV)
   * - clock-pin slew, port skew at SS
     - 47.1 ps, 34.8 ps
     - 41.1 ps, 31.0 ps
   * - placed cells, cell area, utilization
     - 58,112, 7,984.6 um2, 49.9%
     - 58,058, 7,982.1 um2, 49.9%
   * - wire, vias
     - 400,937 um, 640,102
     - 399,591 um, 640,664
   * - DRC markers of stock rules in sign-off's windows
     - 18,509
     - 18,881
   * - power at TT on the workload (SRAMs)
     - 24.26 mW (10.26)
     - 24.26 mW (10.26)
   * - make power: four reads, two reads, idle
     - 14.044 mW, 9.105 mW (64.8%), 4.7%
     - 14.045 mW, 9.107 mW (64.8%), 4.9%
   * - SLVT share
     - 0.8%
     - 0.3%

The drop rose by 0.39 points with the fewer cuts in the SRAM stacks, as estimated. The kit's deck
on the SRAM block of v9's ``6_final.gds`` (clipped as for v8) finds no M7.W.2 marker; of the rules
that sign-off judges, only M4.S.2 is left inside the block (132, the SRAM abstract's pin placement).
v9 was not built by one ``make signoff`` from an empty folder, so it is not a release.

Its figures were then recorded for the release run to be compared against: ``signoff run
signoff/mrd.toml --record --out build/signoff/mrd.record -j 4`` on v9's results, from a checkout of
commit 775f9ff in the same work folder, gave ``SIGNOFF PASS`` with 27 checks and wrote the 16
figures to runs/signoff.csv (setup +11.518 ps, hold +8.72 ps, power 24.259 mW, wire 399,591 um).
In that folder the lock check had nothing to compare and was not applicable; it passes in every
run from the project's own place.

The release run at 775f9ff
--------------------------

``make signoff`` with no arguments at commit 775f9ff, from an empty build folder, with the machine
to itself apart from CI and sign-off runs at low priority (14 flow threads, 14:56 to 19:04, 4.1
hours). While it ran, three commits landed in the same checkout: two report targets in the
Makefile (``port-figures``, ``route-image``) and their script, which ``make signoff`` does not use;
runs/signoff.csv with v9's figures, written by ``--record`` before the run reached its sign-off
stage, so that the run's record check compared against them; and CI. No stage input of the flow
changed, so every stage ran on 775f9ff's content. Every part passed:

.. code-block:: text

   PASS  make final
   PASS  make views
   PASS  make check-floorplan
   PASS  make check-supply
   PASS  make power
   PASS  make vt-share
   PASS  make scan-shift
   PASS  make check-views
   PASS  signoff run signoff/mrd.toml (verdict PASS, exit 0, log build/signoff/mrd.log)

Sign-off: ``SIGNOFF PASS mrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``. The record check passed, with the figures that ``--record`` had written from v9. The own
checks gave ``POWER PASS: four reads 14.045 mW, two reads 64.8% (limit 65%), idle 4.9% (limit
15%)``, ``VT SHARE PASS: SLVT 0.3% of cells``, ``SCAN SHIFT PASS: 8 chains of 74 to 1053 flops,
1309 shifts``, no supply short on any layer, and ``views: all checks passed`` with the three power
reports made from the views' database.

Then ``signoff run signoff/mrd.toml --release --out build/signoff/mrd.release -j 8`` on those
results: ``SIGNOFF PASS mrd: 29 passed``, with the same checks not applicable, the lock passed and
the record 18 of 18 items within their bounds. The pending list is empty, so the release bars had
no open row to refuse.

The run repeated v9 exactly. Synthesis equals v8's and v9's netlist, the floorplan and tree
databases are byte for byte v9's, the router gave the same markers at every pass (20,343, 2,954,
2,100, 220, 93, 21, 10, and the timing ECO's reroute 2,801 down to 0), and the final netlist, DEF,
LEF, Liberty, SDC and scan chains equal v9's. The SPEF and GDS differ from v9's only in their
dates. Every figure of the table under "Run v9" therefore stands for the release run: setup
+11.5 / +273.6 / +357.7 ps at SS / TT / FF, hold +11.9 ps at SS and +8.7 ps at FF, drop 2.66% on
VSS and 2.49% on VDD, 58,058 cells, 399,591 um of wire, 24.26 mW at TT with the SRAMs.

``make port-figures`` on the release run's views gave the integration notes' clock arrival, port
slack and scan-enable figures, the same lines as on v9's views. ``make route-image`` gave
doc/images/mrd_route.png.

CI at the recording commit ece5fed, from a clean checkout with an empty HOME at CI_JOBS=4 on an
otherwise idle machine: ``7 passed, 0 failed`` in 1,230 s, with the flow through placement beside
the function checks. At 775f9ff, with the steps one after another and at the lowest priority beside
the release run, CI passed 7 of 7 in 5,287 s.

The run at e2fb8d1: both sets of M9 straps as pins
--------------------------------------------------

``make signoff`` with no arguments at commit e2fb8d1, from an empty build folder on a new machine
(14 flow threads, started 20:34, sign-off verdict at 03:23 the next day, 6.8 hours; the detailed
route and the timing ECO's reroute took most of it). The one flow change from the release run is
``-pins M9`` on the mesh grid in ``flow/pdn.tcl``, so that the second set of M9 straps, which the
drop analysis feeds as well, becomes supply pins. While the run went on, commits landed in the same
checkout that change no stage input: ``make floorplan-faults`` and ``make drc-die`` with their
scripts, the floorplan check's strap-pin line (read by ``make check-floorplan`` after the flow), and
documents.

The run repeated the release run: global route -1.3 ps of setup at SS, the router's markers 20,343,
2,954, 2,100, 220, 93, 21 and 10 at its seven passes, the timing ECO's reroute from 2,801 to 0, and
the final report's setup +11.5 ps and hold +11.9 ps at SS. ``signoff run signoff/mrd.toml``:
``SIGNOFF PASS mrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, the
record check 18 of 18 within bounds, with the same figures as v9 and the release run (setup
+11.518 ps, hold +8.72 ps, 24.258 mW, 399,591 um of wire, 56,012 synthesized cells), drop 2.66% on
VSS and 2.49% on VDD, and 18,881 markers of the 17 rules that stock blocks break in its 52 DRC
windows.

The floorplan check found all 45 M9 straps pins of their nets (22 on VDD, 23 on VSS), and the
hand-off LEF ``mrd.lef`` has 22 M9 pin rectangles on VDD and 23 on VSS, at the positions that the
integration notes list; the release run's LEF had 11 on each.

Of the project's own parts, ``make final``, ``make views`` (``views: all checks passed``), ``make
check-floorplan``, ``make check-supply`` (no VDD to VSS short on any layer), ``make power``
(``POWER PASS: four reads 14.045 mW, two reads 64.8% (limit 65%), idle 4.9% (limit 15%)``) and
``make vt-share`` (SLVT 0.3%) passed. ``make scan-shift`` and ``make check-views`` had not finished
when the machine stopped, so that first ``make signoff`` ended without its summary.
``signoff run signoff/mrd.toml --release --out build/signoff/mrd.release -j 8`` on its results gave
``SIGNOFF PASS mrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.
``make drc-die`` on its GDS had not finished after 55 minutes (the deck's hierarchical mode on one
core), so DRC over the whole die was not obtained.

``make signoff`` with no arguments, again, at commit fd02a9e on the same build folder: every stage's
stamp matched its inputs, so ``make final`` rebuilt nothing, and the parts ran on the same
``6_final.odb`` in 66 minutes (the sign-off command, beside them, took 27). Its summary::

   PASS  make final
   PASS  make views
   PASS  make check-floorplan
   PASS  make check-supply
   PASS  make power
   PASS  make vt-share
   PASS  make scan-shift
   PASS  make check-views
   PASS  signoff run signoff/mrd.toml (verdict PASS, exit 0, log build/signoff/mrd.log)

with ``SIGNOFF PASS mrd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, the
record 18 of 18 within bounds and the same figures as above, and of the own parts:

.. list-table::
   :header-rows: 1

   * - part
     - result
   * - power at TT, extracted parasitics
     - four reads 14.045 mW of cells (7.858 internal, 6.135 switching, 0.052 leakage), two reads
       9.107 mW (64.8%), idle 0.691 mW (4.9%); SRAMs 10.212 mW, an estimate from their
       typical-only model
   * - SLVT share
     - 190 of 58,058 cells, 0.3%
   * - scan shift on the final netlist
     - 7,430 scan flops in 8 chains (seven of 1,048 to 1,053 flops, one of 74), 1,309 shifts, no
       bit lost
   * - hand-off views with the power reports
     - ``views: all checks passed``, every view and report from this ``6_final.odb``

Sign-off's electrical check on this run: worst slew 0.281 ns at SS (``u_registers/_08230_/A2``,
limit 0.32 ns) and worst load 17.15 fF at FF (``u_noise_estimator/_15415_/Y``, limit 23.04 fF). The
README's targets table had carried run v8's 0.286 ns and 17.3 fF under the release run's name; it
now gives these.

``signoff run signoff/mrd.toml --release --out build/signoff/mrd.release -j 8`` at fd02a9e on the
same results, after that ``make signoff``: ``SIGNOFF PASS mrd: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``, lock and record passed, in 35 minutes. With every part of
``make signoff`` passed and the release bars passed, this run is release 1.1.

At 3d36e90, ``make ci-flow`` runs its checks on the placed design (the three constraint checks, the
floorplan check, its planted fault and the flow report) side by side with ``make -k -j 8
--output-sync=target``, and ``signoff run --early`` beside them, and fails if any fails. On the
placed build of a CI clone, beside the release bars, the whole target took 176 s and passed; in the
CI run at fd02a9e the same checks one after another had taken 12 minutes beside other work. It was
seen to fail twice on bad inputs in that clone: with the floorplan check's utilization target moved
to 63% (``FAIL  starting utilization 53.3%``, exit 2, the other checks still ran and passed), and
with ``NUM_CORES=abc``, which stops the early sign-off run (exit 2).

CI from clean clones with an empty HOME at CI_JOBS=4: at fd02a9e ``7 passed, 0 failed`` in 2,405 s,
at a lower priority beside the second ``make signoff`` and the release bars; at cee5135, the commit
of tag ``v1.1``, ``7 passed, 0 failed`` in 1,780 s, beside a four-core ``signoff run --only drc``
for its first 17 minutes and the single-core ``make drc-die`` throughout. Global placement took
453 s of it; ``make ci-flow``'s checks after placement, side by side, took about two minutes (3_place.odb written at 06:58:24, the flow step's result at 07:00:31).

At cbe5ac4, on an otherwise idle machine, CI passed ``7 passed, 0 failed`` in 1,840 s: the function
steps ended after about 21 minutes (mutants 635 s at four cores), and the flow through placement
with its checks took 31 minutes (ABC 185 s, global placement 432 s), ten more than at ece5fed; the
cause was not examined.

DRC on further draws of windows, on release 1.1
-----------------------------------------------

Sign-off's DRC runs the kit's deck on 52 of the die's 256 windows of about 9.5 um, drawn at random,
and ``--seed`` draws others. On release 1.1's final GDS, ``make drc-seeds`` ran ``signoff run
signoff/mrd.toml --only drc --seed N`` for the seeds 1 to 20, three or four at a time on three or four
cores each (813 to 1,147 s a seed). Every draw gave ``PASS  drc  3 of 3 items passed``: the GDS
matches the database, and no marker in a rule that stock blocks do not break. The stock markers
per draw ranged from 16,941 to 20,614, in 16 to 21 rules; over all draws they fall in 21 rules,
the most in V5.M6.AUX.2, V7.M8.AUX.2, M1.S.2, V2.M3.AUX.2, LIG.S.4-5 and M8.W.2.

``make drc-windows`` (scripts/drc_windows.py) places each window that the draws wrote on the
16 x 16 grid, by the grid square holding most of the clip's via area, and marks the squares in
which the final GDS has no cell with a transistor gate. With the full run's draw and the 20
further draws, 179 of the 256 squares were checked at least once, among them all 178 squares that
hold a transistor. The squares without a transistor are the notch and the SRAM block, whose SRAMs
have no layout here; the draws reach none of them but one square on the SRAM block's north edge.
The map (``#`` checked, ``-`` never checked and without a transistor, north up, written by ``make
drc-windows`` to ``drc_windows.txt`` in the reports folder)::

   y 15 ##########------
   y 14 ##########------
   y 13 ##########------
   y 12 ##########------
   y 11 ##########------
   y 10 ##########------
   y  9 ##########------
   y  8 --#-############
   y  7 --#--###########
   y  6 --#--###########
   y  5 --#--###########
   y  4 --#--###########
   y  3 --#--###########
   y  2 --#--###########
   y  1 --#--###########
   y  0 --#--###########

The script was seen to fail on a copy of a report without the DRC check, on a folder with one
window GDS too few, and on a "window" that was the whole final GDS (two squares with nearly the same
via area). A window with no via at all cannot be placed and counts as not checked; two windows of
seed 13, with only a sliver of one cell by the notch, are such.

``make drc-die``, the deck on the whole GDS at once, was stopped after 2 hours 15 minutes on one
core at 18 GB: the deck's hierarchical mode spent its last two hours in the latch-up rule
ACTIVE.LUP.1, which grows every device's active area by 30 um. A flat run in tiles was tried on
the flow's stock gcd (the deck's three settings changed in a copy): 232 s on four threads against
130 s hierarchical, most of it in GATE.AUX.2, which grows every gate by 1 mm, so it would not
serve the full die either, and the change was not kept. The draws above stand in for the whole-die
run.

The run at 9bf6b4a: leakage recovery, power and drop at SS
----------------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` at commit 9bf6b4a, on the build folder of the flow started at
d9d3411 on this machine, whose stages through the route ECO were complete. The commits between the
two change only documents, so every stamp up to the route ECO matched and the run started at the
timing ECO (23:47, summary at 04:28, 4.7 hours, of which the timing ECO and its reroute took 2.6). It is
the first full run with power and drop at SS and with the leakage recovery in the threshold-voltage
ECO.

The flow repeated release 1.1 up to that ECO: router markers 20,343, 2,954, 2,100, 220, 93, 21
and 10 at its seven passes, the timing ECO's reroute from 2,801 to 0, and setup +11.5 ps and hold
+11.9 / +8.7 ps at SS / FF after it. The threshold-voltage ECO made no SLVT swap, since setup was
above its 10 ps target, and its recovery gave 40,468 of 47,505 LVT logic cells their RVT twins:

.. code-block:: text

   VT ECO: recovery round at 400 ps above the floor: 12409 swaps kept, 0 undone in 0 passes, setup WNS 11.9 ps at SS
   VT ECO: recovery round at 250 ps above the floor: 13960 swaps kept, 0 undone in 0 passes, setup WNS 11.9 ps at SS
   VT ECO: recovery round at 160 ps above the floor: 6779 swaps kept, 294 undone in 1 passes, setup WNS 12.2 ps at SS
   VT ECO: recovery round at 100 ps above the floor: 4815 swaps kept, 1139 undone in 1 passes, setup WNS 11.6 ps at SS
   VT ECO: recovery round at 60 ps above the floor: 1734 swaps kept, 1932 undone in 1 passes, setup WNS 11.6 ps at SS
   VT ECO: recovery round at 40 ps above the floor: 671 swaps kept, 979 undone in 2 passes, setup WNS 10.2 ps at SS
   VT ECO: recovery round at 25 ps above the floor: 100 swaps kept, 1064 undone in 1 passes, setup WNS 10.1 ps at SS
   VT ECO: 40468 of 47505 LVT cells took RVT; slew violations 0, load violations 0
   VT ECO after leakage recovery: setup WNS 10.1 ps at SS (TNS 0.0 ps), 342.5 ps at FF; hold WNS 11.3 ps at SS, 8.3 ps at FF

``signoff run signoff/mrd.toml --record``: ``SIGNOFF PASS mrd: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. The record check is not applicable because the run wrote
its figures to runs/signoff.csv instead of comparing them. Against release 1.1 the figures that moved
are those of the swaps and of the corner:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (power and drop at TT)
     - this run (power and drop at SS)
   * - setup WNS at SS
     - +11.5 ps
     - +10.1 ps
   * - hold WNS at SS / FF
     - +11.9 / +8.7 ps
     - +11.35 / +8.25 ps
   * - worst slew at SS (limit 0.32 ns)
     - 0.281 ns
     - 0.290 ns
   * - power with the SRAMs, workload
     - 24.26 mW at TT
     - 21.06 mW at SS (SRAMs 10.26 mW)
   * - static drop, VSS / VDD
     - 2.66% / 2.49% at TT
     - 2.58% (16.3 mV at ``input75``) / 2.35% (14.8 mV) at SS

Cells, wire (399,591 um), DRC (0 violations, 18,881 markers of the rules that stock blocks break),
LVS, equivalence, mutants (96.7% and 95%) and the bench are as before.

Of the project's own parts, ``make final``, ``make views``, ``make check-floorplan``, ``make
check-supply``, ``make vt-share`` (SLVT 0.3%), ``make scan-shift`` (8 chains, 1,309 shifts) and
``make check-views`` passed. ``make power`` failed:

.. code-block:: text

   run          internal  switching    leakage      cells      SRAMs  annotated   cycles
   workload        5.995      4.663      0.176     10.835     10.212      100.0    32826
   two_reads       3.870      3.005      0.200      7.075     10.212      100.0    32826
   idle            0.256      0.235      0.230      0.721     10.201      100.0    32826
   idle/four-read cell power           6.7%      15%     pass
   two-read/four-read cell power      65.3%      65%     FAIL

These equal, within 3 uW, the figures measured on the routed database before the timing ECO with
the recovery run on its own (runs/power-route.rst, "Power and drop at SS"). The summary of ``make
signoff`` lists ``FAIL  make power`` and every other part as passed, so the design is not signed
off. The hand-off power reports now come from this run and are titled at SS. ``make check-views``
was seen to fail on a copy of these views in which the two-read report's title named TT (``FAIL
mrd_power_two_reads.rpt is there and gives the power of the two-read run at SS``), and to pass on an
unchanged copy.

Not run: the release bars, since two-read power is open, and ``make route-image``; the placement
and wiring are release 1.1's, and only cell masters differ.
