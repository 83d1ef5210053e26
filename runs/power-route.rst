Power after the clock tree
==========================

``make power`` (``scripts/power/power.sh``) ran on the global-routed database of run base of commit
413f165 (``5_1_grt.odb``), with placement estimates of the wires at the typical corner, since that
database has no detailed routing to extract. Each run simulates the netlist of the database in
Verilator and takes activity over one sector period of 32,826 core cycles, in which the estimator
counts its 4,096 positions. Every pin was annotated.

.. list-table::
   :header-rows: 1

   * - run
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - standard cells (mW)
     - ratio
     - limit
   * - ``workload``, four reads
     - 9.348
     - 7.046
     - 0.051
     - 16.444
     -
     -
   * - ``two_reads``
     - 6.362
     - 4.778
     - 0.057
     - 11.196
     - 68.1%, fails
     - at most 65%
   * - ``idle``
     - 0.521
     - 0.310
     - 0.067
     - 0.897
     - 5.5%
     - at most 15%

The SRAMs add 10.2 mW in every run and are left out of the ratios. At placement, without a clock
tree, the same script had given 64.5% on an earlier RTL.

Where the power goes
--------------------

The script now also sums the power of each cell by the unit that it belongs to (``units.txt`` of each
run). In milliwatts, from the same runs, with the sample store split out of the estimator by a
one-off copy of the script:

.. list-table::
   :header-rows: 1

   * - unit
     - four reads
     - two reads
     - idle
   * - branch metrics
     - 4.945
     - 2.870
     - 0.019
   * - clock buffers
     - 2.708
     - 2.162
     - 0.619
   * - whitening
     - 2.364
     - 0.993
     - 0.017
   * - estimator sample store
     - 2.031
     - 1.683
     - 
   * - estimator, the rest
     - 0.793
     - 0.451
     - 0.022 (with the store)
   * - survivor
     - 1.148
     - 1.137
     - 0.004
   * - ACS
     - 0.967
     - 0.905
     - 0.004

Two findings follow. The estimator's sample store takes 1.7 mW at two reads although it stores only
one position in eight: its 64-entry read multiplexer follows the read pointer, which moves on every
decision, and so switches over stale entries whenever the detector runs. The target multiplexer of
the estimator's take stage does the same with the decided bits. Second, the clock tree is 2.2 mW at
two reads and 1.6 mW of it does not scale with the lanes; the tree is built of BUFx12 throughout.

Change tried
------------

The RTL change that the first finding calls for holds both multiplexers' selects at zero while the
estimator has no counted position to take (``read_waiting`` and ``read_active`` both low); the
selected data is only loaded on a take, when one of them is high, so the function is unchanged. In
a separate work tree it passed signoff lock, design, bench (15 of 15), coverage (100% of lines and
of branches) and mutants (29 of 30, 19 of 20 in control, the same two equivalent survivors). It is
not yet in the committed RTL. Its flow run (variant lp: the change, and a clock tree allowed BUFx4
and BUFx6f besides BUFx12) is recorded below.

What the change did
-------------------

Run lp (the change, and the tree with smaller buffers) gave at global routing 16.107 mW at four
reads and 67.7% at two reads, against 16.444 mW and 68.1% for base. The estimator fell from 2.134
to 1.825 mW at two reads, and the clock buffers rose from 2.162 to 2.235 mW, so the smaller buffers
are not kept.

A per-cell listing of the estimator in run lp then showed why the change did so little. Synthesis
had rebuilt the 64-entry read multiplexer with ``read_pointer[0]`` driving its first level directly
(1,159 loads), so the held select acts only further down and the first level still switches on
every decision; the target multiplexer likewise has ``dec_bit`` at its first level. Power of the
synthesized netlists without layout, with the estimator's cells left out, gives a two-read ratio of
62.7%, so the estimator's read side is the whole of the miss. Isolating the store's write data as
well (tried in the same work tree; bench, coverage and mutants pass) saves 0.6 mW at four reads but
only 0.3 mW at two, which raises the ratio.

The fix that follows is a registered read select: a 6-bit copy of the read pointer behind its own
clock gate, loaded only while the estimator counts, so that no pointer bit reaches the multiplexer
otherwise; and the target lookup moved behind ``taken_pattern``. Both are RTL changes after the
freeze with this record as their reason, and need a new flow run.

Routed figures and what the fix can reach
-----------------------------------------

On the routed database with its SPEF (runs/signoff.rst) the ratio is 68.3%: 16.572 mW at four
reads and 11.316 mW at two, of which the estimator takes 2.912 and 2.235 mW and the clock buffers
2.690 and 2.149 mW. Taking the estimator out altogether would give (11.316 - 2.235) / (16.572 -
2.912) = 66.5%, and taking out the clock buffers as well 63.2%. So the estimator fix alone cannot
meet 65%: the clock tree's share that does not scale with the lanes has to fall as well, or the
survivor's older columns have to move at half rate as the plan lists.

The registered read select is written and verified on the branch ``estimator-read-select`` (not on
the main line, since no flow has run on it): a 6-bit copy of the read pointer behind its own clock
gate, loaded from a start and on every pop while the estimator reads, with an assertion that it
equals the pointer whenever a take can happen (seen to fail with the start load taken out). It
passes signoff lock, design, bench, coverage (801 of 801 lines, 326 of 326 branches) and mutants
(29 of 30, 19 of 20) and the four-state check. In its synthesized netlist the read pointer has 38
loads instead of 4,017, and the estimator's power without layout falls from 20.3 to 3.8 mW at four
reads and from 28.0 to 4.3 mW at two. Those synthesis figures have no buffering and no tree and
are only good for the direction of a change.


The registered read select in the flow (this session's base, at global routing)
-------------------------------------------------------------------------------

The registered read select (listed in the plan's RTL freeze section) went through the flow in this
session's run base. ``make power`` on its global-routed database (placement estimates of the wires,
TT) gave:

.. list-table::
   :header-rows: 1

   * - run
     - standard cells (mW)
     - ratio
     - limit
   * - ``workload``, four reads
     - 15.000
     -
     -
   * - ``two_reads``
     - 9.855
     - 65.7%, fails
     - at most 65%
   * - ``idle``
     - 0.934
     - 6.2%
     - at most 15%

against 16.444 mW and 68.1% for the same stage of 413f165. The estimator fell from 2.134 to 0.896 mW
at two reads and from 2.824 to 1.493 mW at four. What now holds the ratio up is what runs at the
full clock rate whatever the number of reads: at two reads the clock buffers take 2.041 mW (2.568
at four), the survivor 1.131 (1.142) and the ACS 0.907 (0.970).

A one-off split of the clock buffers' power by name (the same activity, analysis step only) shows
where the tree's fixed share goes, in mW at two reads: leaf buffers 0.409, the levels of the
register tree 0.261, 0.399, 0.109, 0.282 and 0.135, and the 65 delay buffers (BUFx12) that the
builder adds to pad the shallower branches 0.366, the same at four reads. 49 of them stand in
chains of up to 11 (the longest pads the 47 ungated registers from the root). In a trial on the
same database, giving the inner members of the chains a smaller buffer moved the latency at the
chains' ends by -53 ps (BUFx4f), -88 ps (BUFx6f), +67 ps (BUFx4) or -36 ps (BUFx3), so a chain of
fewer, smaller buffers of the same delay is possible. It would save at most about 0.25 mW, about
half a point of the ratio, and is not yet in the flow; with the tree's new leaf and port buffers
(run v3), the ratio is expected to stay above 65%.

Run v3, routed
--------------

``make power`` inside ``make signoff`` on run v3 (the one-pass route, with its extracted SPEF) gave
four reads 15.112 mW, two reads 9.965 mW, **65.9%** (fails, limit 65%), idle 0.975 mW, 6.5%. At two
reads the clock buffers take 2.146 mW (2.041 at global routing of base: the split leaves and port
buffers of v3 and the routed wires), the branch metrics 2.850, the survivor 1.132, the whitening
0.999, the estimator 0.925 and the ACS 0.909. The miss is 0.14 mW at two reads at the same
four-read power, or about 0.4 mW cut from what runs at every clock whatever the reads.

Half-rate survivor columns, tried
---------------------------------

The plan's last lever for two-read power, the older survivor columns updated at half rate by a
two-step exchange, was written and verified in a separate work tree and is not merged. One young
column keeps the one-step exchange, and columns 3 to 47 (360 flops) sit behind their own clock gate
and move two positions every second step; on the steps in between the oldest bit is read one row
back through the stored decisions. It decides the same bits as the frozen module: a Verilator
comparison cycle by cycle (every sector length from 1 to 98, gaps, abandoned sectors, resets, and
eight random runs of a million cycles) and an unbounded proof of a miter by 4-step induction (sby
with yices, under scan_en low and the module's sequencing rule), and both caught three deliberate
bugs. signoff lock, design, bench (15 of 15), coverage (815 of 815 lines, 336 of 336 branches) and
mutants (29 of 30, 19 of 20) passed on it.

``make power``'s script on the synthesized netlists (no tree, no wires, TT) put the survivor at
0.905 mW at two reads before and 0.912 mW after: the path flops fell from 0.460 to 0.357 mW, and
the larger exchange logic, the extra flops and the new gate took it back. The same analysis left
the old section's flops at 0.330 mW whatever activity was set on their clock pins, so it does not
credit a gated flop's clock pin at its own rate; from the flops' figures the half-rate clock would
save about 0.1 mW more, about 0.2 points of the ratio. The change alone cannot meet 65%, and it is
left out. How the power script counts the clock pins of gated flops is to be checked, since the
same count enters every power run.

Run v5, routed
--------------

``make power`` inside ``make signoff`` on run v5 (its extracted SPEF, every pin annotated) gave four
reads 15.129 mW, two reads 9.921 mW, **65.6%** (fails, limit 65%), and idle 0.936 mW, 6.2%. At two
reads the clock buffers take 2.017 mW (2.146 on v3), the branch metrics 2.848, the survivor 1.130,
the whitening 0.982, the estimator 0.923 and the ACS 0.908.

Propagated clocks, and run v5b
------------------------------

The power script read the functional SDC with ideal clocks, so on a routed database every clock
pin was taken at an ideal transition. Whether OpenSTA then also credits a gated flop's clock pin at
the clock's full rate was checked on v5's database and activity (``scripts/power/power.tcl``
with ``set_propagated_clock [all_clocks]`` added): switching power was the same to the microwatt in
both runs (4.040 mW at two reads, 6.277 mW at four), so the activity of every clock pin already
came from the simulation; only internal power moved, with the real slews (two reads 9.921 to 9.854
mW, four reads 15.129 to 15.041 mW, ratio 65.57% to 65.51%). The script now propagates the clocks
whenever it reads a SPEF. ``make power`` on run v5b (the same netlist and route with the grid ECO):
four reads 15.041 mW, two reads 9.854 mW = 65.5% (limit 65%, missed), idle 0.928 mW = 6.2%.

A saving that both modes share lowers the ratio r by only (1 - r), about 0.35, times its share of
four-read power: the half-rate survivor's 0.1 mW moves it by 0.2 points. What is left has to be cut
in the two-read mode itself: at two reads (``make power`` on v5b, ``units.txt``) the branch-metric
unit still draws 58% of its four-read power and the noise estimator 61%, against 41% in the
whitening front end.

Run v7
------

``make power`` in ``make signoff FLOW_VARIANT=v7`` (commit bea1b0c), on ``6_final`` with its SPEF
and propagated clocks, standard cells only (mW: internal, switching, leakage, total):

.. code-block:: text

   workload        8.718      6.292      0.054     15.064
   two_reads       5.790      4.072      0.060      9.922
   idle            0.550      0.316      0.070      0.936
   idle/four-read cell power           6.2%      15%     pass
   two-read/four-read cell power      65.9%      65%     FAIL

v7's tree differs from v6's in 15 new leaf buffers, 16 taken out (two of them new), four delay buffers and two clock
gates at ICGx3; four-read power rose from 15.027 to 15.064 mW and the ratio from 65.8% to 65.9%.
Nothing was tried on the ratio in this run.

Where two-read power goes, on run v7
------------------------------------

The power of every cell in the two-read and four-read runs of v7's ``make power`` (``6_final`` with
its SPEF, v7's own activity, TT), grouped by ``scripts/power/breakdown.py``. mW; int and sw are
internal and switching power, the total adds leakage:

.. code-block:: text

   group                          cells   2R int   2R sw   2R mW   4R int   4R sw   4R mW  2R/4R
   u_branch_metric logic          12309    1.031   1.153   2.197    1.840   2.002   3.852   0.57
   clock buffers, clkbuf           1169    0.860   0.706   1.567    1.158   0.922   2.081   0.75
   u_whiten logic                  7152    0.439   0.436   0.886    1.019   0.972   2.001   0.44
   u_branch_metric registers        586    0.509   0.124   0.633    0.839   0.212   1.051   0.60
   u_noise_estimator logic        16812    0.243   0.299   0.561    0.348   0.435   0.800   0.70
   u_survivor registers             412    0.640   0.116   0.756    0.641   0.117   0.758   1.00
   u_acs logic                     2128    0.369   0.327   0.698    0.396   0.355   0.752   0.93
   u_noise_estimator registers     4747    0.343   0.020   0.364    0.670   0.038   0.709   0.51
   clock buffers, delaybuf           80    0.337   0.119   0.456    0.337   0.119   0.456   1.00
   u_whiten registers               234    0.108   0.020   0.128    0.325   0.070   0.395   0.32
   u_survivor logic                1440    0.188   0.171   0.361    0.193   0.175   0.369   0.98
   hold buffers                    1415    0.072   0.078   0.150    0.127   0.150   0.277   0.54
   u_acs registers                   99    0.143   0.063   0.206    0.146   0.068   0.214   0.96
   clock buffers, leaf_split         19    0.067   0.033   0.100    0.067   0.033   0.100   1.00
   (smaller groups left out; clock gates 0.07 mW in all)
   standard cells: two reads 9.922 mW, four reads 15.064 mW, ratio 65.9%

The branch metrics' logic split by the registers that it feeds (``scripts/power/cone.tcl``):

.. code-block:: text

   logic feeding                  cells   2R mW   4R mW
   lane 0 term registers           2989   0.946   0.946
   lane 1 term registers           2908   0.909   0.909
   lane 2 term registers           2544   0.003   0.770
   lane 3 term registers           2836   0.004   0.811
   pattern sums (out_bm)           1864   0.376   0.552

The unused lanes draw nothing: their whitened samples hold still, so their squares do not switch,
and their term registers are gated. The unit's 57% is two lanes of four plus the pattern sums,
which run at every position in both modes. The same holds in the whitening (its products of unused
lanes are isolated and gated, 44%) and in the estimator (its product and cross-product registers at
31% and 32%). In the two-read activity none of the 1,389 registers of lanes 2 and 3 in the branch
metrics, whitening, estimator, window buffer and input stream changes its output once; what keeps the ratio above 65% is what runs at the full rate in both
modes: the survivor (1.12 mW) and ACS (0.90 mW), the pattern sums, and the clock tree, whose
BUFx12 buffers are the tree builder's one size. The 65 delay buffers alone take 0.456 mW in both
modes, and the 518 dummy loads 0.044 mW of their own plus the switching of their pin capacitance.

Three changes to the tree follow from this, each tried first on v7's database with v7's activity
(power analysis only, the same SPEF):

.. list-table::
   :header-rows: 1

   * - change on v7's final database
     - two reads (mW)
     - four reads (mW)
     - ratio
   * - none (v7 as signed off)
     - 9.922
     - 15.064
     - 65.9%
   * - 52 inner delay buffers made BUFx2
     - 9.733
     - 14.876
     - 65.4%
   * - and the 518 dummy loads taken off
     - 9.660
     - 14.778
     - 65.4%
   * - and every BUFx12 leaf made BUFx6f
     - 9.318
     - 14.332
     - 65.0%
   * - and every BUFx12 leaf made BUFx4f
     - 9.180
     - 14.150
     - 64.9%

Resizing every leaf ignores slew and skew, so the flow's step (``flow/clock_leaves.tcl``, run in
``flow/post_cts.tcl``) takes each leaf to the smallest size that keeps its sinks' slew and arrival
within limits. A shared saving s lowers the ratio by about 0.35 s / P4, so the leaves have to carry
most of it; that is why the last two rows were tried before the flow step was written.

Run v8: the tree's power in the flow
------------------------------------

Run v8 (the Makefile's default variant ``base``) builds the tree of v7 with the three changes in
``flow/post_cts.tcl``: the dummy loads taken out, the inner delay buffers made BUFx2, and the leaves
sized down. On v7's placement the clock-tree stage at four threads (a trial before the run) resized 896 of 911 leaves (195 BUFx2, 255 BUFx3, 330 BUFx4f, 116 BUFx6f), sink slew at most
50.0 ps at the slow corner, arrivals moved by -64.7 to +7.3 ps; timing after the stage's repair was
-1.8 ps of setup at SS and +6.9 ps of hold at FF (v7: +0.8 and +9.2). v8's own tree stage, on its
placement database (whose floorplan carries the completed grid), gave the same counts and slacks.
``make power`` on the trial's database, with placement estimates of the wires:

.. code-block:: text

   run          internal  switching    leakage      cells
   workload        7.902      6.207      0.052     14.161
   two_reads       5.127      3.998      0.058      9.183
   idle            0.304      0.293      0.067      0.665
   two-read/four-read cell power      64.8%      65%     pass
   idle/four-read cell power           4.7%      15%     pass

A first version of the leaf step, held to 45 ps of sink slew, resized 880 leaves and gave 64.9%
(four reads 14.207 mW, two reads 9.221 mW) on the same database; the step's own leaves of the
late-port step and the limit of 50 ps took the rest. The routed figures of v8 follow in its own
section below.

Run v8, routed
--------------

``make power`` inside ``make signoff SIGNOFF_ARGS=--record`` at commit 98f5abc, on v8's
``6_final`` with its SPEF and propagated clocks, standard cells only (mW: internal, switching,
leakage, total):

.. code-block:: text

   workload        7.845      6.144      0.055     14.044
   two_reads       5.086      3.958      0.061      9.105
   idle            0.292      0.293      0.071      0.657
   idle/four-read cell power           4.7%      15%     pass
   two-read/four-read cell power      64.8%      65%     pass

The ratio fell because two-read power fell, from 9.922 mW on v7 to 9.105 mW (-0.817 mW), with
four-read power from 15.064 to 14.044 mW (-1.020 mW); the three workloads are as the plan defines
them and as v7 ran them. ``scripts/power/breakdown.py`` on the same run, the groups that moved
(mW at two reads / four reads, v7 then v8):

.. code-block:: text

   clock buffers, clkbuf       1.567 / 2.081   ->   1.084 / 1.418
   clock buffers, delaybuf     0.456 / 0.456   ->   0.239 / 0.239
   clock buffers, leaf_split   0.100 / 0.100   ->   0.047 / 0.047
   hold buffers                0.150 / 0.277   ->   0.141 / 0.255
   top logic (dummy loads)     0.256 / 0.444   ->   0.219 / 0.395

The units' own logic and registers stay within 0.02 mW of v7's. The margin to the limit is 0.2
points, about 0.024 mW at two reads; what holds the ratio near 65% is still the work that both modes
share (the survivor, the ACS and the pattern sums, runs/power-route.rst, "Where two-read power goes,
on run v7"), so power added to both modes alike moves the ratio up by about 0.35 times its share of
four-read power, and power added at two reads alone by all of it.

The attempts on this target, each from a different cause: the estimator's registered read select
(in the design since the freeze, 68.1% to 65.7% at global routing), the half-rate survivor
(verified on its own branch and left out, since it would move the ratio by about 0.2 points), and
the tree's power in every mode (dummy loads, delay buffers and leaf sizes, this run), which closed
it.

Power and drop at SS
--------------------

The specification sets every target at SS (0.63 V, 100 C), the two power ratios and the static drop
among them. Until commit ec4d9da, ``make power`` read the TT libraries and sign-off took its drop at
its default, the typical corner, so release 1.1's 64.8% and 4.9% and its drop of 2.66% were TT
figures. Both now run at SS (``POWER_CORNER`` in ``scripts/power/power.sh``, ``corner = "SS"``
under ``[power]`` in ``signoff/mrd.toml``).

The flow at d9d3411 repeated release 1.1 through detailed routing (router markers 20,343, 2,954,
2,100, 220, 93, 21 at the first six passes, as before). Its routed database after the route ECO and
before the timing ECO (``5_4_eco_routed.odb``, with the timing ECO's own extraction) was measured
at once, in a work folder of its own, since the full run could not reach sign-off in the time left.

``scripts/power/power.sh`` at SS on that database (mW):

.. code-block:: text

   run          internal  switching    leakage      cells
   workload        6.523      4.733      0.507     11.763
   two_reads       4.218      3.050      0.570      7.837
   idle            0.256      0.235      0.662      1.153
   idle/four-read cell power           9.8%      15%     pass
   two-read/four-read cell power      66.6%      65%     FAIL

Leakage is 4.3% of four-read power at SS against 0.4% at TT, and it is larger at two reads than at
four, because the unused lanes rest in states that leak more. LVT cells give 0.456 of the 0.507 mW
at four reads and 0.518 of 0.570 mW at two. Without leakage the ratio would be 64.6%, so what
breaks the target at SS is the leakage of the LVT logic.

``signoff run --only power,ir`` at SS on the same database (its own simulation and extraction):
21.96 mW with the SRAMs (10.26 mW, their Liberty figure, 2.56 to 2.58 mW each), static drop 2.65%
on VSS (16.7 mV of 0.63 V, at ``input75`` by the west edge) and 2.54% on VDD (16.0 mV, at
(149.0, 80.7) um by the notch), limit 3%. The drop therefore holds at SS on this database.

Leakage recovery
~~~~~~~~~~~~~~~~

The threshold-voltage ECO (``flow/eco_vt.tcl``) now gives every LVT logic cell whose setup slack at
SS allows it the RVT master, which has the same outline and pins, so no wire changes. It works in
rounds, from cells with 400 ps of slack above the floor down to 25 ps, and undoes a round's swaps
that leave a path below the floor (10 ps, or the slack before recovery if less) or break a slew or
load limit. Clock-tree cells, clock gates, flops and fillers are left alone. A master swap drops the
parasitics of the cell's nets from the timer (seen on the tree database with placement estimates,
where hold fell by 60 ps and setup rose by 8 ps after a round), so the SPEF is read again after every
round and every undo pass. The first version also took the fill cells, 185,000 of them, as
candidates; on the routed database it stopped after its last round with a corrupt Tcl command name,
and fillers are now skipped (commit d9d3411).

The recovery on the same routed database (``flow/eco_vt.tcl`` run alone in a work folder of its own,
at d9d3411): one SLVT swap first took setup from -5.1 to +8.2 ps, since this database has not had
the timing ECO; then 40,520 of 47,505 LVT logic cells took RVT, with 5,369 swaps undone,
setup WNS +8.6 ps at SS and hold +10.8 / -0.5 ps at SS / FF after it, and no slew or load violation.
``scripts/power/power.sh`` at SS on its result, with the activity of the runs above (the names do
not change):

.. code-block:: text

   run          internal  switching    leakage      cells
   workload        5.994      4.663      0.175     10.832
   two_reads       3.871      3.005      0.199      7.074
   idle            0.256      0.235      0.229      0.720
   idle/four-read cell power           6.6%      15%     pass
   two-read/four-read cell power      65.3%      65%     FAIL

Leakage fell from 0.507 to 0.175 mW at four reads and from 0.570 to 0.199 mW at two, and internal
power fell by 0.53 and 0.35 mW with it, as the RVT cells' tables give. The two-read ratio came down
from 66.6% to 65.3%, still 0.3 points over the limit. What is left is the dynamic power that both
modes share (64.6% of four-read power without leakage) and the leakage of the 6,985 cells that setup
keeps at LVT. Power recovery before routing (smaller cells where slack allows) would cut both
modes' power in about the same proportion and leave the ratio near where it is, so the next attempt
is a cut in what runs at the full rate in both modes: the half-rate survivor columns (below). The hold figure at FF is the database's own before the
timing ECO (-0.4 ps before recovery); that run of the script had its two hold and timing stops
turned into messages, so that it would write its database, since hold is repaired only by the timing
ECO that comes before it in the flow.

The full ``make signoff`` at 9bf6b4a, with the recovery in its flow, gave the same figures on its
final database within 3 uW (four reads 10.835 mW, two reads 65.3%, idle 6.7%), with setup +10.1 ps
at SS after the recovery and a static drop of 2.58% on VSS and 2.35% on VDD at SS (runs/signoff.rst,
"The run at 9bf6b4a: leakage recovery, power and drop at SS").

Half-rate survivor columns at the tree stage
--------------------------------------------

The plan's half-rate survivor columns were written again on the branch ``survivor-half-rate``. Only
the youngest stored column (the decision that entered each state, 8 flops) and a phase flop load on
every step; the 360 flops of columns 3 to 47 sit behind a clock gate of their own and move two
positions on every second step. ``make survivor-check`` compares the module cycle by cycle with the
one-step module in Verilator (every sector length from 1 to 98, gaps, abandoned sectors, resets
through the flush, eight random runs of a million cycles) and proves the two equal by k-induction
(sby with yices, under ``scan_en`` low and the sequencing rule). ``make survivor-faults`` plants
four bugs, and both checks caught each. On the branch's last commit, sign-off's lock, design, bench
(15 of 15), coverage (815 of 815 lines, 340 of 340 branches) and mutants (29 of 30, 19 of 20, the
same two survivors as on the main line) passed, and so did the four-state reset check.

Three forms went through the flow to the tree stage (``make cts``, then ``make power`` at SS on
``4_cts.odb`` with placement estimates, no leakage recovery), against the main line's tree database
of the run at 9bf6b4a:

.. list-table::
   :header-rows: 1

   * - survivor
     - four reads (mW)
     - two reads (mW)
     - ratio
     - survivor at two reads (mW)
     - ACS at two reads (mW)
     - setup WNS after the tree (ps)
   * - one-step exchange (main line)
     - 11.865
     - 7.906
     - 66.6%
     - 0.925
     - 0.758
     - -1.2
   * - half rate, two-step select as one case on decision and young bit (8261080)
     - 11.705
     - 7.733
     - 66.1%
     - 0.722
     - 0.758
     - -1.0
   * - half rate, decision at the first level of the select (0af0c2c)
     - 11.931
     - 7.971
     - 66.8%
     - 0.893
     - 0.894
     - -2.7
   * - half rate, young bits first and decision last (a11ac72)
     - 11.985
     - 8.001
     - 66.8%
     - 0.853
     - 0.890
     - -3.6

The survivor's flops fall from 0.613 mW to 0.356 to 0.376 mW at two reads in every form, which is
the saving that the change was made for. Its other cells rise from 0.315 mW to 0.373 mW in the
first form and 0.482 mW in the last, whose 2,305 cells against 2,165 carry more of the select
logic. The ACS has the same cells in every run, but its switching power at two reads rose from
0.300 mW in the first form's run to 0.424 mW in the last one's, mostly on the path-metric flops'
nets, so it comes from placement and not from the change. The detector region grows with the
survivor (638 um2 of cells against 572, at the same density), and the placements differ. With the
first form the ratio fell by 0.5 points at the tree stage, and with the two later forms it rose by
0.2 points, so at this size the change's net effect is no larger than the spread between
placements. The branch therefore stays off the main line. The first form's select (a case on the
decision and the young bit) gave the smallest logic. Written with constant indices, so that Icarus
reads it without warnings, it is the form to take further. Its ratio can only be judged from a
routed run with the leakage recovery, and the saving that is certain, 0.24 mW of flop power at two
reads, would move the ratio by about 0.5 points at most. The tree-stage runs used the flow's
fixed thread count, and their databases are not kept in the repository.

Clock buffers made smaller on the routed database
-------------------------------------------------

On the run at 9bf6b4a two-read power missed its limit by 0.032 mW at fixed four-read power. A saving
that both modes share lowers the ratio by only about 0.35 of it, so the miss was 0.093 mW of shared
power. The power of every cell in that run's two ``make power`` runs (``instances.txt``), split by
the clock gate nearest above each clock buffer, showed where such power still lay in the tree: the
41 BUFx12 buffers above every clock gate took 0.284 mW at two reads and the same at four, and the
46 BUFx12 below the gates of the stages, the add-compare-select, the survivor memory and the
estimator's control, whose enables follow the data's valid flags, 0.226 mW in both runs. The 265
BUFx12 below the gates of single lanes took 0.116 mW at two reads and 0.208 mW at four. The
tree builder takes BUFx12 for every buffer (``flow/cts.mk``), and the leaf step of
``flow/post_cts.tcl`` sizes only the leaves; most of these buffers drive one to four buffer or
clock-gate inputs, and each BUFx12 takes about 3.5 uW of internal power at the clock rate, a BUFx2
about 0.4 uW.

``flow/eco_power.tcl`` is a stage after the threshold-voltage ECO. On the extracted parasitics it
gives each of those BUFx12 the smallest of BUFx2, BUFx3, BUFx4f and BUFx6f that keeps its sinks'
clock slew within 50 ps at SS, setup at SS at 6 ps or more, hold at SS and at FF at 5 ps or more,
and no new slew or load violation; the nets on the changed buffers' pins are then routed again. A
swap between two masters of one Liberty library keeps the parasitics of the nets on the cell's
pins: in a probe, the clock arrival below one buffer made BUFx4f was 440.821 ps both right after
the swap and after the SPEF was read again. Buffers below the gates of single lanes are left alone,
since below the gates of lanes 2 and 3 a smaller buffer cuts four-read power alone and raises the
ratio.

Trials on the routed database of the run at 9bf6b4a, with its SPEF and the activity files of its
``make power`` (``scripts/power/power.sh --saif``, analysis only; the nets of the changed buffers
keep their old wires):

.. list-table::
   :header-rows: 1

   * - database
     - two reads (mW)
     - four reads (mW)
     - ratio
     - idle
   * - as signed off at 9bf6b4a
     - 7.075
     - 10.835
     - 65.3%
     - 6.7%
   * - a first probe: every clock buffer above the gates or below those gates tried, largest first
       (62 of 156 made smaller; none of the BUFx6f, BUFx4f and BUFx3 leaves could be)
     - 6.951
     - 10.711
     - 64.9%
     - 6.1%
   * - the stage before its route (``ECO_POWER_STOP_BEFORE_ROUTE``): 59 of 87 BUFx12
     - 6.955
     - 10.715
     - 64.9%
     - 6.1%

In the stage's trial setup at SS went from +10.1 to +8.4 ps and hold at FF from +8.3 ps to its floor
of 5.0 ps; the floor on hold at FF refused most of the 28 buffers left. The stage does not hold the
port-register clock offset as the timing ECO does (48 ps); ``scripts/port_skew.tcl`` on the trial
database, with the SPEF read in place of its estimates, gave the largest offset from the mean at
42.8 ps at SS (31.0 ps before), under sign-off's 55.6 ps. Both modes lost 0.120 mW, so the ratio
fell by 0.4 points, to 0.010 mW of two-read power under the limit.

A second pass of leakage recovery, on the LVT cells that the threshold-voltage ECO had refused, was
in the stage's first run and is not in the flow. After its first round of 696 swaps the stage's
setup WNS at SS read -752.3 ps, and its undo step found no swapped cell below the floor. In a probe
on the database before the stage, the same kind of swaps took the timer's setup WNS at SS from
+10.1 ps to -1,309 ps after 100 swaps and back to +10.1 ps once the SPEF was read again: a swap to
the RVT master, which lies in another Liberty library, drops the parasitics of the nets on the
cell's pins, which is why ``flow/eco_vt.tcl`` reads the SPEF again after every round. The first run
was stopped there, before its route; its estimated gain, from the same per-cell figures with the
libraries' leakage and internal-power ratios of RVT to LVT, was at most 0.017 mW of the 0.032 mW
miss.

The stage in the flow ran inside ``make signoff SIGNOFF_ARGS=--record`` at commit e5910be, on the
build folder of the run at 9bf6b4a, so it started from that run's threshold-voltage ECO database.
It made the same 59 of its 87 BUFx12 smaller as its trial (35 to BUFx2, 8 each to BUFx3, BUFx4f and
BUFx6f) and routed 82 clock nets again. The router's first attempt stopped in its third pass on a
pin without access point (``DRT-1231`` at the scan-enable pin of a sample-store register, net
``net5545``); that net lost its wires as well and the second attempt went from 1,231 markers to none
in nine passes (1,231, 1,004, 1,004, 27, 21, 14, 6, 6, 0) in 2 h 28 min, 399,582 um of wire. The
stage does not take the wires off the nets that end on a routing-grid line inside their own pins
before the route, as the timing ECO does (runs/route.rst, "The ECO router's DRT-1231"), which would
likely have spared the first attempt. On the parasitics extracted after the route: setup +9.0 ps at
SS, hold +19.6 ps at SS and +4.9 ps at FF.

The script at e5910be had lost its last line, the rename of the routed database to
``5_4_power.odb``, when the recovery pass was taken out, so the stage ended without its output and
``make signoff`` stopped at the copy to ``5_route.odb``. The line is back at commit d2f4a64. The
routed database that the stage had written was renamed by hand and the stage's stamp brought to the
new script, so that make went on from it; no other step of the stage was repeated.

``scripts/power/power.sh`` on the final database of that run with its own SPEF and the activity
files of the run at 9bf6b4a (analysis only): four reads 10.715 mW, two reads 6.955 mW, 64.9%, idle
6.1%, the same as the trial to the microwatt.
