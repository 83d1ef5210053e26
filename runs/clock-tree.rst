Clock tree and global routing, first designed tree
==================================================

After the stock trial, the clock-tree stage was written for the gated structure: a BUFx12 tree
with sink clustering, clock wires estimated on M5, the four SRAM clock pins taken off the tree and
driven after it by one BUFx12 in the SRAM channel, the constraints read again once the tree is
built, then setup repair and legalization. The runs started from the placement of 20:16 (the RTL of
commit 8e76ce2 before the repair after legalization was added).

The runs read a copy of the flow's constraints with one more line,
``set_false_path -setup -from [get_ports scan_en]``. Without it, repair after the tree stalled at
-485 ps on 2,784 endpoints and made TNS worse (-87 ns to -540 ns): ``scan_en``'s input delay of
555 ps counts from a reference register's 770 ps of latency, and its paths to the ring clock's scan
enables are bounded by the 1,111 ps maximum delay, which no repair can meet. The committed
constraints do not have that line yet. It is safe in the flow's SDC because both sign-off modes hold
``scan_en`` constant by case analysis, and hold stays timed.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - setup WNS / TNS after the tree, before repair (ps)
     - -267.9 / -9,819
     - +347.3 / 0
   * - hold WNS after the tree, before repair (ps)
     - -167.6
     - -110.9
   * - setup WNS / TNS after repair and legalization (ps)
     - -18.0 / -26.4
     - +347.3 / 0
   * - setup WNS / TNS at global route, hold not repaired (ps)
     - -70.4 / -1,503
     - +353.7 / 0
   * - hold WNS at global route (ps)
     - -166.3
     - -111.6
   * - insertion delay of core_clk, registers and SRAM pins (ps)
     - 604 to 919
     - 303 to 486
   * - insertion delay / skew of ring_clk (ps)
     - 204 to 261 / 57
     - 100 to 127 / 28

Global routing had no overflow (M2 45%, M3 48%, M4 29%, 488,155 um) and found no antenna
violation. Detailed routing was not started, because setup at global route was worse than -50 ps and
hold was not repaired.

Causes found
------------

* Skew. The registers alone spread over 604 to 865 ps, about 260 ps, against 735 ps with the stock
  tree. The tree builder takes each gate's own subtree as its insertion delay and pads shallower
  branches to match, and its estimate is too long, so ungated registers come 140 to 200 ps late.
  The estimator's three levels of gates are the deepest. A trim of delay buffers after the tree
  removed only 5 buffers on this placement.
* Gating check. The worst setup path before repair, -267.9 ps, runs from the core reset
  synchronizer (clock at 853 ps) into the enable of the estimator's control gate (clock at 237 ps),
  which is early because two more levels of gates hang below it. The reset term in that enable is
  the cause. After repair it is the last setup failure at -7.4 ps.
* Hold. Repair found 3,217 endpoints and stayed at TNS -6,659 ps for over 400 iterations while it
  added 2,495 buffers, with WNS stuck at -139.9 ps on a scan link from an estimator sum register
  (clock at 307 ps) into a target register of the register file (clock at 456 ps). Chains that
  cross between units whose clocks differ by about 150 ps cause most of these endpoints.

Next steps, in this order: the ``scan_en`` setup false path in the flow's constraints, chains
stitched within one unit or gate domain, a shallower gate hierarchy in the estimator with its reset
term taken out of the deepest enables, and then hold repair, detailed routing and the final stage.

Second designed tree: run base of commit 413f165
------------------------------------------------

The next run carried every fix named above: the setup false path from ``scan_en`` in the flow's
constraints, chains that take whole clock domains (266 links between domains), two levels of gates
in the estimator, and a die side of 151.9 um. It ran from synthesis to global routing in 36 minutes
on 8 threads (clock tree and repair 6 minutes, global route with its repair 12 minutes).

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - setup WNS / TNS after the tree, before repair (ps)
     - -92.7 / -2,128
     - +353.6 / 0
   * - hold WNS after the tree, before repair (ps)
     - -118.0
     - -71.7
   * - setup WNS / TNS after repair and legalization (ps)
     - -2.1 / -2.1
     - +329.0 / 0
   * - hold WNS after repair (ps)
     - +18.3
     - +10.1
   * - setup WNS / TNS at global route, after its repair (ps)
     - +0.1 / 0
     - +322.5 / 0
   * - hold WNS at global route (ps)
     - +29.8
     - +10.1
   * - insertion delay of core_clk, registers and SRAM pins, before repair (ps)
     - 490 to 797
     - 250 to 403
   * - insertion delay / skew of ring_clk (ps)
     - 223 to 284 / 61
     - 108 to 139 / 30

Hold repair found 588 endpoints and converged with 1,076 hold buffers, where the previous tree
stalled at 3,217 endpoints after 2,495. Global routing had no overflow (M2 46%, M3 45%, M4 30%,
488,401 um) and found no antenna violation. The gating check from the core reset into the
estimator's control gate is no longer among the worst paths; the worst setup path after the tree
runs from the window buffer's sector-first flag into the whitening products, and repair met it.
Detailed routing started from this database.

Clock slew of wide leaves and early port registers (run v3 of this session)
---------------------------------------------------------------------------

Sign-off of the routed run of 413f165 failed two clock items: clock slew up to 113 ps at TT on 34
register clock pins (limit 60 ps), and one port register 69.7 ps from the ports' mean arrival at
SS (limit 55.6 ps). The first came from leaves that the builder had not held to any diameter: the
worst leaf of the ungated register tree drove 15 registers spread over 58 x 20 um from one BUFx12.
The builder's ``-sink_clustering_max_diameter 20`` did not change that leaf: it applies to the
clustering of large trees, and this tree has 43 registers. Two steps in ``flow/post_cts.tcl`` now
follow the tree, before timing repair:

* Wide leaves: a leaf buffer with a register whose clock slew exceeds 45 ps at SS (placement
  estimate, clock wires at M5's resistance) is split, its registers halved along the wider side
  until each group is at most 20 um across; each further group gets a copy of the buffer at its
  centre, fed from the same net, so the registers keep their number of buffers to the root.
* Early port registers: each port register more than 40 ps before the mean of the port registers
  at SS gets one BUFx12 on its own clock pin for each 31 ps that it lacks.

``make clock-report`` and ``make port-skew`` (``scripts/clock_report.tcl``, ``scripts/port_skew.tcl``)
give the flow's view of both on any stage. On run v3 after the tree and repair (placement estimates):

.. list-table::
   :header-rows: 1

   * - figure
     - before the two steps (base of this session)
     - run v3
   * - leaves split / buffers added
     - 
     - 7 / 22
   * - register clock pins over 50 ps at SS / worst
     - 64 / 93.1 ps
     - 0 / 44.8 ps
   * - port registers of core_clk, earliest and latest against the mean at SS
     - -95.0 / +27.2 ps (2 of 202 over 55.5 ps)
     - -29.5 / +37.8 ps (none over)
   * - timing after repair, slow corner
     - setup -2.3 ps at global route
     - setup -2.8 ps, hold +20.1 ps (+9.5 ps at FF), 1,168 hold buffers; at global route setup
       -2.2 ps, hold +19.9 / +10.1 ps

The SRAM clock pins (177 ps at SS on the estimate) are not register pins and sign-off does not hold
them to the clock slew limit; their buffer is unchanged. The latest port register,
``u_registers/gen_target[6].gen_lane[1].value[6]``, is of the same group as the one that failed in
413f165; a register that comes late cannot be moved earlier by these steps, so it is watched at
sign-off.

Smaller delay buffers, tried
----------------------------

A post-tree step that rebuilds each chain of the builder's delay buffers with smaller cells was
written and tried on a copy of run v4's clock-tree database, in a separate work tree; it is not
merged. For each of the 27 chains it times every RVT buffer from BUFx2 to BUFx12 in every place
(placement estimates, clock wires on M5) and keeps the smallest mix that holds every register's
arrival within 2.5 ps at SS and 4.5 ps at FF of its old value and the chain's output slew within
45 ps at SS. A final check of every register (3 ps at SS, 5 ps at FF) was seen to fail on a chain
forced to BUFx2 (+5.6 ps at SS, -15.4 ps at FF).

.. list-table::
   :header-rows: 1

   * - figure (v4 clock-tree database)
     - before
     - after
   * - delay buffers
     - 85 BUFx12
     - 33 BUFx12 and 52 smaller, none removed
   * - delay-buffer power (TT, default activity)
     - 0.490 mW
     - 0.374 mW
   * - setup WNS at SS (after the tree's repair, not repaired again)
     - -0.8 ps
     - -4.7 ps

No chain got shorter. A smaller cell slows a stage 2.6 to 2.8 times as much at SS as at FF, so a
mix that makes up a removed BUFx12 stage (28 ps at SS, 15 ps at FF) at SS ends 5 to 10 ps short at
FF. The saving, about 0.12 mW in both workloads, would move the two-read ratio by about 0.2 points,
which is not enough for 65%. ``make power`` was not run on the trial.

Run v7: port registers against the mean of all registers
--------------------------------------------------------

Sign-off measures a port register's clock arrival against the mean of all of its clock's
registers. Up to run v6 the tree stage (``flow/post_cts.tcl``) took the port registers' own mean,
which on v6's tree was 36 ps later, so the tree left nine ``u_stream_out`` registers late by
sign-off's measure and the routed ECO had to mend them. It moved their clock pins onto the input nets
of two leaf buffers, and those nine pins then failed the clock slew limit at TT (66.8 ps, limit 60).

Run v7 (commits a4af9c3 and 90dfc20, from a synthesis of the same inputs as v6) measures both steps
against the mean of all registers and raises a late port register with ``flow/clock_raise.tcl``: it
gets a leaf buffer of its own, fed from the input net of the buffer above its old leaf (two stages
off, one lightly loaded one on), shared by the late registers of one feed net within 20 um. Where
the stage above the leaf is a clock gate, the pin goes onto the gate's output and the gate is sized
from ICGx1 to ICGx3. A second round measures again. Figures from ``make port-skew`` and ``make
clock-report`` (``REPORT_STAGE=4_cts`` and ``5_1_grt``, ``FLOW_VARIANT=v7``) and the tree stage's
log:

.. list-table::
   :header-rows: 1

   * - figure
     - run v7
   * - early port registers delayed
     - 4 of 202 (one buffer each)
   * - late port registers raised, first round
     - 123 of 202 (38.8 to 80.4 ps late), all on 15 new leaves; 14 buffers left idle and taken
       out; 109 of the 123 are ``u_stream_in`` registers, 41.9 to 52.3 ps late
   * - second round
     - 2, ``u_registers/gen_target[6].gen_lane[1].value[6]`` (43.2 ps) and
       ``u_window_buffer/gen_lane[0].held[2]`` (65.9 ps after the first round, 80.4 ps before), each
       onto its gate's output, the two gates sized to ICGx3 and the two leaves of the first round
       taken out
   * - port registers of core_clk against the mean at SS, after the tree
     - -39.7 / +34.6 ps (none over 55.5)
   * - the same at global route
     - -37.3 / +33.2 ps (none over 55.5); ring_clk -12.4 / +13.0 ps
   * - register clock pins over 50 ps / 60 ps at SS, global route
     - 49 / 0, worst 54.0 ps (a 31-pin leaf of the survivor exchange)
   * - timing after repair
     - setup 0.0 ps, hold +25.7 ps (SS); at global route setup +0.1 ps, hold +22.6 / +10.1 ps

The first try of the second round moved ``value[6]`` onto the output of its ICGx1, which drives two
other registers over 15.8 um; its clock slew came out 83.9 ps at SS on global routes. That run was
stopped in its detailed route, and the gate sizing went in.

Run v8
------

The tree stage of run v8 (commit c48c1d7 with the tree scripts of 66056af, 14 threads, 6 min 27 s)
on v8's placement, from its log:

.. code-block:: text

   Wide leaves split: 9, buffers added: 21
   Dummy loads taken out: 518
   Delay buffers taken out: 6, median latency 637.5 ps
   Delay buffers made BUFx2: 52
   Clock leaves at BUFx2: 195, BUFx3: 255, BUFx4f: 330, BUFx6f: 116 (of 911)
   Clock buffers resized: 896 of 911, worst sink slew 50.0 ps, arrival shifts -64.7 to 7.3 ps
   Early port registers delayed: 5 of 202
   Clock buffers resized: 8 of 8 (the late-port step's leaves), worst sink slew 45.4 ps
   after repair, slow: setup WNS -1.8 ps, hold WNS 5.8 ps; fast: hold WNS 6.9 ps (1,249 hold buffers)

The late-port step raised 122 of 202 port registers in its first round and 102 in its second
(v7: 123 and 2), those still more than 35 ps after the mean on placement estimates; why the
second round found so many was not looked into. The widest
offset at sign-off was 34.8 ps at SS against 55.6 ps. The worst register clock-pin slew at sign-off
was 47.1 ps at TT (v7: 37.0 ps), against 60 ps. Why the step raises, and the power it saves, are in
runs/power-route.rst ("Where two-read power goes, on run v7" and "Run v8: the tree's power in the
flow").
