Detailed routing of run base of 413f165
=======================================

Full detailed route, stopped
----------------------------

``make route`` started the stock detailed router on the global-routed database of run base
(setup +0.1 ps, hold +29.8 / +10.1 ps, no overflow) with 8 threads, while other runs shared the
machine. The first pass over the whole design took 55 minutes and left 25,109 violations, nearly
all on M2 and M3, the layers of pin access:

::

   [INFO DRT-0199]   Number of violations = 25109.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    306      0    192      0     12      0      3      0
   EOL                  0   1422      0    301      0    177      0     17      0      4      0      0
   Metal Spacing       40    603      0   1793      0    501      0    149      0    136      0      0
   Recheck             13   3364      0   2122      0    563      0     99      0      8      0      0
   Short                0   2092    104   1244     17    297     29     96      0     24      4      5
   eolKeepOut           0   7374      0   1046      0    830      0     87      0     29      0      6
   Total wire length = 392728 um.

The second pass reached 70% after 62 minutes with 14,489 violations left. At that rate the route
would have needed several more hours of passes, more than the session had left, and a router that
is stopped writes nothing. We stopped it.

Likely cause: the global placer packs cells up to its target density of 0.62 while the core's
average is 53%, so pin access on M2 is crowded wherever it packed them. A one-off count on the
global-routed database and sign-off's routing markers of the one-pass route (below), in squares of
10 um with cells in them, supports this in part: by quartile of local cell density the squares
average 122 markers (density 0.07 to 0.48), 260 (0.48 to 0.56), 312 (0.56 to 0.61) and 334 (0.61
to 0.77), a correlation of 0.43. Squares of average density have many markers too, so density is
not the whole cause. The power grid's via stacks from the M2 rails to the M9 straps (5,502 of them,
two cuts wide, every 0.54 um along each strap) take M3 to M8 tracks along every strap, which the
V3 and V4 cut-spacing violations point to, but they are a small share. Left to try in the next
placement: a global target density near the average utilization, so that no area is packed above
it, and cell padding for pin access.

Routed pass with one router iteration
-------------------------------------

So that every later stage and every sign-off check runs once on a routed database, the route was
redone from the same global route with ``DETAILED_ROUTE_END_ITERATION=0`` and
``SKIP_ANTENNA_REPAIR_POST_DRT=1`` on make's command line: one pass of the router, no repair of its
violations. The committed flow keeps the stock number of passes. The ECO stage leaves a route with
violations unchanged (``flow/eco.tcl``), since its own routing would meet the same violations.

The pass took 42 minutes on 12 threads and gave the same 25,109 violations as the first pass of
the full route, as the router is deterministic at a fixed thread count. Then:

* ECO stage, on the parasitics that OpenROAD extracts: setup WNS +110.6 ps at SS, hold -72.5 ps at
  SS and -49.5 ps at FF before it stopped on the violations, leaving the database unchanged. These
  figures are from a single extraction for both corners and are not the final report's.
* Final report, with the SPEF read for each corner: setup WNS -7.8 ps and TNS -12.4 ps at SS, hold
  +25.2 ps at SS and +5.3 ps at FF. Sign-off's own extraction gave the same setup and +7.6 ps of
  hold at FF.
* GDS written (``6_final.gds``); the SRAMs are black boxes with no layout.

.. image:: ../doc/images/mrd_route.png

The picture shows the signal wires on M3 to M7 without the supply mesh. Sign-off's routing check
counts 41,802 markers. Binned in squares of 20 um, the densest lie at x = 60 to 80 um and y = 80
to 120 um (3,203 and 2,701), where the estimator and the register file meet and the wires are
densest, but the markers are spread over both legs of the L.

Spread placement and a global-route reserve on M2 and M3 (this session's runs)
------------------------------------------------------------------------------

Two causes were put right together in the next placement and global route:

* ``PLACE_DENSITY`` 0.56 in place of 0.62, a little above the placer's utilization of 54%, so that
  no area is packed far above the average.
* Layer adjustments for the global route stage only (``flow/global_route_pre.tcl``): 0.50 on M2,
  0.40 on M3, 0.25 on M4 and 0.15 on M5 to M7, in place of the platform's 0.25 on every layer.
  The placer's routability mode keeps the platform's values.

The global router then spread the wires upwards (run base of this session, from the same RTL as v3
below; demand in routing resources):

.. list-table::
   :header-rows: 1

   * - layer
     - run base of 413f165
     - this session's base
   * - M2
     - 184,447 (45.9%)
     - 141,809 (53.3% of a smaller reserve)
   * - M3
     - 256,481 (45.4%)
     - 218,613 (50.5%)
   * - M4
     - 131,150 (30.5%)
     - 160,180 (37.1%)
   * - M5
     - 65,624 (14.5%)
     - 97,639 (19.2%)
   * - M6
     - 28,586 (8.2%)
     - 50,343 (12.8%)
   * - M7
     - 9,936 (2.9%)
     - 22,254 (5.8%)

with no overflow, setup -2.3 ps and hold +18.7 / +10.0 ps at global routing. The detailed router's
first pass on it (8 threads, on a loaded machine) counted fewer violations at each checkpoint than
the first pass of 413f165 (12 threads): 3,702 against 5,380 at 30%, 7,244 against 10,684 at 60%,
10,863 against 15,057 at 80%. It was stopped at 80% of that pass, at 35 minutes, when run v3 (the
same placement with the new power grid and clock-tree fixes) reached the router, which took its
threads.

A second placement, variant pad, tried cell padding instead (one site each side in global and
detailed placement, density 0.68). Detailed placement failed:

::

   [WARNING DPL-0011] Padding check failed (2).
    u_branch_metric/_13202_
    u_survivor/_2875_
   [ERROR DPL-0033] detailed placement checks failed.

It was not pursued: the spread placement needs no change to the legalizer's checks.

Full detailed route of run v3
-----------------------------

Run v3 is the committed flow of this session (spread placement, route reserve, the new power grid,
split clock leaves and delayed early port registers; commits up to cc8b128 for the stages through
global routing). At global routing it had no overflow, setup -2.2 ps and hold +19.9 / +10.1 ps.
The stock detailed router ran with 14 threads, the machine otherwise nearly idle. Its passes, from
the router's own lines:

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - elapsed (min)
   * - 0
     - 19,871
     - 35
   * - 1
     - 3,081
     - 52
   * - 2
     - 2,531
     - 42
   * - 3
     - 196
     - 29
   * - 4
     - 41
     - 17

The first pass's violations by layer (against 25,109 for 413f165), again mostly pin access on M2:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    262      0    250      0     13      0     21      0
   EOL                  0    827      0    181      0    135      0     31      0      5      0      3
   Metal Spacing       52    441      0    784      0    461      0    292      0    216      0     10
   Recheck             17   3772      0   2117      0    513      0     96      0      5      0      1
   Short                0   1117     40    665      8    289     35    150      2     44      9     16
   eolKeepOut           0   5517      0    608      0    634      0    154      0     54      0     23

Passes 5 and 6 left 13 and 11 violations and took 23 and 12 minutes, each on one thread: the
router was working on the same few places. The report that it wrote after pass 5 names them:

::

   violation type: Metal Spacing
   	srcs: inst:u_window_buffer/u_sram0/u_macro net:u_window_buffer/sram_rdata\[64\]
   	bbox = (18.8560, 44.1600) - (18.8800, 44.2080) on Layer M4
   violation type: Metal Spacing
   	srcs: inst:u_window_buffer/u_sram2/u_macro net:u_window_buffer/sram_rdata\[192\]
   	bbox = (28.8900, 44.1600) - (28.9140, 44.2080) on Layer M4
   violation type: Short
   	srcs: net:u_registers/_03114_ net:VSS
   	bbox = (75.9740, 99.3430) - (75.9780, 99.3770) on Layer M3

Two are fixed by the floorplan, not by the router: the SRAM's first output pin (``rd_out[0]``,
0.048 um above the macro's lower edge) of each upper SRAM sits 48 nm above the obstruction of the
SRAM below it, since the two SRAMs of a column abut. The router can reach that pin only past that
obstruction, and so it would have gone on to its 64th pass. The rest are shorts and spacing on M3
to M6 against the rail stacks of one M9 strap at x = 76 um (6 of 11) and two clock nets. The route
was therefore stopped in its seventh pass, after 3 hours 47 minutes, and wrote nothing.

Next: a gap between the two SRAMs of each column, wide enough for the pin's spacing to the lower
SRAM (one row, 0.27 um, is more than enough), and a route with a bounded number of passes
(``DETAILED_ROUTE_END_ITERATION``) so that a route that stalls on a few violations still writes its
database for the ECO stage, which now reroutes the nets that the last violations name.

So that sign-off could judge the new power grid, clock tree and power on a routed design in this
session, the route of v3 was redone with one router pass (``DETAILED_ROUTE_END_ITERATION=0`` on
make's command line, as for 413f165); its results are in runs/signoff.rst.

Run v4: the gap off the track grid
----------------------------------

Run v4 (commit 88faecb) had the 0.27 um gap between the stacked SRAMs. It reached global routing
with no overflow (setup -1.4 ps, hold +24.5 / +10.0 ps at SS / FF), and the detailed route stopped
ten minutes into its first pass:

::

   Failed to find a path between pin u_window_buffer/u_sram1/u_macro/rd_out[52] and source aps:
   ( 616 602 3 ) (Idx) / ( 19950 58380 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net u_window_buffer/sram_rdata\[116\] in worker of
   routeBox ( 15960 55860 ) ( 19950 59850 ).

Every failing pin was on SRAM 1, the upper SRAM of the west column. The M4 tracks run every 48 nm
from y = 0.012 um, and the SRAM's pins are on that pitch inside the macro. The lower SRAM stands at
y = 2.16 um, so its first pin's centre (2.220 um) lies on a track. The upper one stood at 44.43 um,
and 0.27 um is not a multiple of 48 nm, so each of its pins was 30 nm off its track. The gap is now
0.288 um (six tracks), and the floorplan check holds every SRAM signal pin to a track of its layer;
on the floorplan of v4 it fails with 278 pins off (139 on each upper SRAM). The run with the new gap
is v5.

Run v5: four router passes and the ECO's reroute
------------------------------------------------

Run v5 (commit a982a67: the 0.288 um gap, the v4 fixes, no M5 stripes) reached global routing with
no overflow, setup -0.5 ps and hold +16.0 / +10.0 ps at SS / FF. Its bounded detailed route (14
threads) ran into no DRT-0255 and ended after its fourth pass, 2 hours 42 minutes in all:

.. list-table::
   :header-rows: 1

   * - pass
     - v3 violations (minutes)
     - v5 violations (minutes)
   * - 0
     - 19,871 (35)
     - 19,829 (24)
   * - 1
     - 3,081 (52)
     - 3,661 (47)
   * - 2
     - 2,531 (42)
     - 2,623 (44)
   * - 3
     - 196 (29)
     - 312 (40)

The 312 that were left, by rule and layer:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6     V6
   CutSpcTbl            0      0      0      0     11      0      9      0      0      1
   EOL                  0      7      0      5      0      4      0      0      0      0
   Metal Spacing        2     15      0     49      0     27      0      9      7      0
   Recheck              0      5      0      5      0      0      0      0      0      0
   Short                0     15      1     44      0      4      0      1      0      0
   eolKeepOut           0     45      0     17      0     22      0      3      4      0

The ECO stage then read setup +10.0 ps and hold +14.1 / +4.2 ps on extracted parasitics, and,
with fewer than 500 violations, took the wires off the 183 signal nets that they name and routed
them again from fresh guides, with the rest of the route in place.

The reroute did not finish. At the end of its first pass (16 minutes, 1,306 violations at 40% of
it) the router stopped:

::

   [ERROR DRT-1231] Pin u_noise_estimator/u_sample_fifo/g_entry\[46\].entry_register\[19\]$_DFF_P_/D
   does not have access point
   Error: eco.tcl, 172 DRT-1231

That pin's net was not one of the 183. The ECO stage now takes ``ECO_ROUTE_REPAIR_LIMIT``, and the
sign-off of v5 ran with it at 0, so the route that went to GDS is the router's own, with its 312
violations. The reroute has to take the wires off the nets of such pins as well and route again;
that is not written yet.

Route and grid ECO on run v5
----------------------------

The ECO is now two stages. ``flow/eco_route.tcl`` starts from the router's database before the
fillers (``5_2_route.odb``; the first reroute had started from the filled one), applies the grid ECO
(runs/power-grid.rst), and routes again the signal nets that the router's violations name together
with every signal net that has a pin within 2 um of a marker. The router runs in an OpenROAD
process of its own on a copy of the database, with ``-droute_end_iter 8``; when it stops on
DRT-1231, the net of the pin that its log names loses its wires too and the router runs again
(three attempts at most). Antenna repair and the fillers follow in the same process.
``flow/eco.tcl`` then reads the result and repairs timing only on a route without violations.

Two probes of the router's single-step mode (``detailed_route -single_step_dr`` and
``drt::detailed_route_step_drt``) on v5's routed database, at four and eight threads, were tried
first, since only the repair passes are needed on a route that is nearly clean:

* Passes that rip up only nets with markers (ripup mode 0) did nothing: the router starts without
  markers, so no worker had anything to repair. Its set-up took 17.6 minutes at four threads,
  nearly all of it pin access.
* With the violation nets' wires taken off and ripup mode 3 for the first step, the first pass ran
  over the whole die (10% in about 8 minutes at eight threads) like a normal first pass; it was
  stopped to leave the memory to the ECO itself.

The first version of the ECO rerouted the 183 named nets and 5,404 more with a pin within 2 um of
a marker. At six threads its first router pass took 6 minutes for each tenth of the die and 17 GB
by a quarter of it; a second ECO with only the named nets and those on the markers' cells (330
more), started beside it at eight threads, was stopped at the start of its first pass so that the
two would not run out of memory. At 40% the first stopped on DRT-1231 at the same pin as before,
``g_entry[46].entry_register[19]/D`` of the sample FIFO (net ``net3989``), although it now started
from the route without fillers; the fillers were not the cause. Run again at 14 threads, with the
router stopped at the first DRT-1231 and that net's wires taken off, the second attempt went
through its first pass in 26 minutes and left 13,544 violations, against the 312 that the route
had. Its second pass ran at about 7 minutes a tenth, so eight passes would have taken hours: it was
stopped. The worker regions around the clustered markers rip up every net inside them in the first
pass, and with 5,587 nets to route there at once the first pass left them crowded. The ECO now
reroutes only the named nets.

The ECO of the named nets (183, commit 6570566, 14 threads, beside the sign-off of run v5b):

.. list-table::
   :header-rows: 1

   * - attempt
     - what happened
   * - 1
     - stopped at 30% of the first pass on DRT-1231 at the same sample-FIFO pin (``net3989``)
   * - 2
     - first pass 24 minutes, 4,153 violations; second pass 30 minutes, 2,236; stopped at 70% of the
       third pass (2,110) on DRT-1231 at ``u_branch_metric/g_lane[2].terms[57]/SI`` (net
       ``u_branch_metric/_00111_``), another pin that the ECO had not touched
   * - 3
     - started again from the ECO's input with both nets' wires off; stopped at 80% of its
       first pass, when it was clear that it could not finish before the sign-off

Each DRT-1231 costs the whole router run so far, since the router writes nothing before it ends,
and a net that its later passes rip up can meet it anywhere. The route went to sign-off as the
router left it (run v5b, runs/signoff.rst). On this block the ECO's router runs cover the whole die
in each of their first passes, about 25 to 45 minutes each, so clearing the cluster this way takes
longer than the hours left beside a sign-off run; the cluster is better thinned in placement in the
next full run.

Where the cluster sits, read from v5's routed database before fillers (a one-off count of cell area
and pins in 10 um bins, taps and fillers left out): the bin at x = 70 to 80 um, y = 90 to 100 um
holds 71.7 um2 of cells (third of 165 bins; median 53.7) and 2,869 pins (second; median 2,266). The
bin with the most pins, x = 10 to 20 um at the same height (3,156), has no marker, so the pin count
alone does not make the cluster; it is also where the wires between the L's two arms pass the
notch's corner (the congestion picture of the final report shows its peak there).

What fills the cluster: the same count on v5's databases at each stage, for the bin at x = 70 to
80 um, y = 90 to 100 um (taps and fillers left out):

.. list-table::
   :header-rows: 1

   * - database
     - cells
     - cell area (um2 of 100)
   * - ``3_place.odb``
     - 384
     - 52.9 (median bin 52.5)
   * - ``4_cts.odb``
     - 468
     - 71.8
   * - ``5_2_route.odb``
     - 468
     - 71.7

The bin is an ordinary one after placement; the clock tree makes it the crowded one. Of the cells
that it gains there, 48 are BUFx12 clock buffers of the noise estimator's lane clocks
(``g_pattern[*].g_lane[*].lane_clock``, the tree's only buffer size) and 28 are that unit's lane
clock gates (ICGx1), which lay outside the bin after placement (what moved them was not traced); 12
more are the tree's dummy loads. The
markers name these nets: ``clknet_0_u_noise_estimator/g_pattern[..].g_lane[..].lane_clock`` are the
roots of those lane trees, which carry the tree's non-default rule (double spacing). So the cluster
is the noise estimator's 48 gated lane trees, rooted side by side. A cure could be in the tree
(smaller or fewer root buffers for these small trees, no non-default rule on their roots) or in
where the lane gates and their registers are placed; run v6 below tried the second.

Run v6: the cluster relief, through global routing
--------------------------------------------------

Run v6 is the flow of commit 93acda9 from v5's synthesis (``make FLOW_VARIANT=v6 NUM_CORES=14``
up to ``5_1_grt.odb``): the SRAM stacks' V5 rows drawn in the floorplan, and a partial placement
blockage at 45% over x = 62.2 to 82.2 um, y = 84.7 to 101.7 um (from the notch's corner) during
global placement only. Two first tries failed and were mended: with 2.0 um straps in ``flow/pdn.tcl``
pdngen stopped on PDN-0179 (it could not repair the rails of the channel between the SRAM columns,
which the channel's pair then filled), so the straps stay 1.6 um there and the grid ECO widens
them; and with the blockage left in, the detailed placer failed its check on the 32 taps inside it
(DPL-0004), so ``flow/placement.tcl`` takes it out after global placement.

The blockage is placed from the notch's corner, 29 to 9 um west of it and 1 to 18 um above it, so
that it covers where v5's last 312 router violations lay (x = 64 to 79 um, y = 88 to 100 um), just
west of and above the corner where the wires between the L's two legs pass it.

The cluster's bin (x = 70 to 80 um, y = 90 to 100 um), cell area in um2 of 100:

.. list-table::
   :header-rows: 1

   * - database
     - v5
     - v6
   * - ``3_place.odb``
     - 52.9
     - 21.9
   * - ``4_cts.odb``
     - 71.7
     - 34.7

Since the tree builder puts the lane trees' buffers near the gates and registers that they drive,
thinning the placement there also kept the tree from crowding it. No bin of the old cluster is
among the ten fullest after the tree in v6 (the fullest, x = 50 to 60
um, y = 30 to 40 um, holds 76.9). Global routing: no overflow; setup -0.8 ps at SS and hold +21.1
/ +10.0 ps at SS / FF after its repair (v5: -0.5 ps, +16.0 / +10.0 ps); 504,483 um of wire (v5
504,153). Whether the detailed router then clears the cluster was not known at global routing, since v6's
detailed route could not end in that session. It was routed in the next session (below).

Run v6, routed
--------------

Run v6 was rebuilt from a clean build folder at commit 85fec9e: the same flow as above, with seven
router passes (``DETAILED_ROUTE_END_ITERATION = 6``) and the route ECO's reroute only on request
(``flow/route.mk``). Synthesis, placement, tree and global routing came out as before (setup -0.8
ps, hold +21.1 / +10.0 ps, 504,483 um). The detailed route at 14 threads:

.. list-table::
   :header-rows: 1

   * - pass
     - v5 violations (minutes)
     - v6 violations (minutes)
   * - 0
     - 19,829 (24)
     - 19,142 (39)
   * - 1
     - 3,661 (47)
     - 2,876 (61)
   * - 2
     - 2,623 (44)
     - 1,952 (50)
   * - 3
     - 312 (40)
     - 49 (26)
   * - 4
     -
     - 5 (23)
   * - 5
     -
     - 5 (3)
   * - 6
     -
     - 1 (25)

So the relief cleared the cluster: after the fourth pass v6 had 49 violations against v5's 312, and
the three further passes took them to one, a Metal Spacing on M4 between ``net4527`` and the
obstructions at x = 91.09 um, y = 93.07 um. The detailed route took 3 hours 50 minutes (13,829 s),
and left 402,580 um of wire (M2 74,153, M3 136,614, M4 102,604, M5 56,579, M6 23,087, M7 9,538).

Sign-off of this route is in runs/signoff.rst (run v6): the router's one marker and one VDD to VSS
short on M8 at x = 9.22 um, y = 95.58 um, which the router's report does not name.

Run v6 again, with the timing ECO
---------------------------------

The build folder was empty again, so v6 was rebuilt at commit 5d6fefb with
``make build/flow/results/asap7/mrd/v6/5_3_fillcell.odb FLOW_VARIANT=v6 NUM_CORES=14``. The stage
inputs were those of 85fec9e, and every router pass left the same count as before (19,142 down to
1, the same marker on ``net4527``). The detailed route took 79 minutes this time against 3 hours
50 minutes before, on the same thread count.

The timing ECO (``flow/eco.tcl``) now goes on when the route has at most ten violations and routes
the nets that they name again with its own changes. On the extracted parasitics of this route it
read setup +3.3 ps at SS and hold +17.5 / +6.1 ps at SS / FF, and 47 pins over the 320 ps slew limit.
All 47 are loads of one net:

.. code-block:: text

   u_registers/_10897_/C                 320.000  356.781  -36.781 (VIOLATED)
   C net u_registers/net4086 iterms 122 driver u_registers/place4087 (BUFx10)
   OA211x2_ASAP7_75t_L/C 105 OA21x2_ASAP7_75t_L/B 10 AND3x1_ASAP7_75t_L/A 6

A first version (commit b262976) sized the driver up, to BUFx24 in three rounds, and 45 of the 47
pins stayed over the limit, so the wire and the 121 loads set the slew, not the driver. That run
was stopped in its router. The ECO of commit 1f3902d splits a net with more than 24 loads instead.
Here the loads went into six groups of at most 21, each under a BUFx10 at its centre.

The same ECO moves port registers towards the mean clock arrival (``flow/eco_clock.tcl``). Measured
against the mean of all of core_clk's registers, as sign-off measures, ``u_stream_out/pack_full``
came 62.1 ps late, the figure that sign-off reported on v6. Fourteen port registers more than 48 ps
late moved their clock pins above their leaf buffers. These were nine of ``u_stream_out``, four of
``u_stream_in`` and the first stage of the core reset synchronizer. On the parasitics as they stood,
that took the widest offset from 62.1 to 47.1 ps. Hold repair then added 25 buffers, and 87 nets
whose pins changed lost their wires, with ``net4527``.

The ECO's router (``flow/eco_router.tcl``, at most nine passes) stopped in its third pass on a
DRT-1231, at the SI pin of ``u_noise_estimator/g_row[2].g_column[1].product_register[4]``. That net
lost its wires too, and the second attempt ran through:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - violations
     - 2,151
     - 1,693
     - 1,689
     - 22
     - 3
     - 3
     - 1
     - 1
     - 1

Every pass went over the whole die (about 12 minutes a pass in the first three), although only 88
nets had lost their wires. The last marker is again a Metal Spacing on M4 between ``net4527`` and
the notch's obstruction, now at x = 91.09 um, y = 94.70 um. The router rerouted the net and put it
next to the obstruction's edge again, so a band of routing blockage along the notch's edges is
the next fix. That is a floorplan change and needs a full route. After the reroute, the ECO read
setup +2.9 ps at SS and hold +20.1 / +5.2 ps at SS / FF on extracted parasitics.

The final report's grid check then failed on VSS (PSM-0069). The M8 cut had left eight VSS M8
pieces at the east edge joined only to the mesh's VSS M9 strap at x = 148.35 um, which had reached
the rest of VSS only through the strap that was cut. The supply-islands stage after the timing ECO
(``flow/grid_islands.tcl``, commit b016842) takes off what the grid check names: nine shapes and
eight vias on VSS, none on VDD. The strap was not a pin.

Run v7: the notch band and the raised port registers
----------------------------------------------------

Run v7 is the flow of commit a4af9c3 and the clock-gate sizing after it (commit 90dfc20), built
from an empty build folder by ``make signoff FLOW_VARIANT=v7 NUM_CORES=14 SIGNOFF_ARGS=--record``
after ``make build/flow/results/asap7/mrd/v7/5_1_grt.odb`` had been judged. Two changes from v6:

* A band of routing obstruction on M2 to M7 outside the notch's west and south edges
  (``flow/floorplan.tcl``, ``NOTCH_BAND = 0.5``): x from 90.634 um and y from 83.194 um, against the
  notch's 91.152 and 83.700 um. On v5 and v6 the last M5 track outside the notch (x = 91.116 um,
  0.036 um from its edge) held a wire whose M4 via pad came closer to the notch than the spacing
  rule allows, and the router found no other way. The band's edges lie 0.046 um from the nearest
  free M4 or M5 track, so that the next track is covered.
* The tree stage measures port registers against the mean of all registers and raises the late
  ones on leaves of their own (runs/clock-tree.rst, run v7).

Global routing: no overflow; setup +0.1 ps at SS, hold +22.6 / +10.1 ps at SS / FF on global-route
parasitics, 503,783 um of global-route wire. The detailed route took 69 minutes at 14 threads:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations
     - 19,258
     - 2,914
     - 2,129
     - 109
     - 5
     - 4
     - 4

No marker is left at the notch. The four left are signal wires against a VDD stack of the grid on
M5 and M6 at x = 51.83 to 52.00 um, y = 108.30 to 108.86 um (three Metal Spacing, one
Lef58EolKeepOut; nets ``count[157]`` and ``u_registers/net4389``). The route left 401,852 um of
wire (M2 74,021, M3 135,933, M4 101,789, M5 55,618, M6 24,383, M7 10,106) and 641,356 vias.

The timing ECO (``flow/eco.tcl``) read setup -5.0 ps at SS and hold +15.4 / +2.1 ps at SS / FF on
the extracted route. Its port-skew step found nothing to do: the widest port-register offset was
39.2 ps at SS (limit 48 in the ECO, 55.6 at sign-off), 13.5 ps on ring_clk. No pin was over the
slew or capacitance limits. Repair swapped the pins of one gate on the failing path (its rebuffering
failed, RSZ-0075) and added 34 hold buffers; 46 nets whose pins changed and the two nets of the
route's markers lost their wires. The ECO's router stopped in its third pass on a DRT-1231 at
``u_noise_estimator/g_row[2].g_column[1].product_register[4]/SI`` again (as on v6), and its second
attempt, with that net unrouted too, ran through in 48 minutes:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - violations
     - 1,785
     - 1,614
     - 1,612
     - 19
     - 0

Antennas: none. On the new route's extraction setup read -2.2 ps at SS
(``u_window_buffer/gen_lane[0].sample[4]`` into ``u_whiten/g_row[2].g_column[0].value[16]``), hold
+23.2 / +6.5 ps; the final report and sign-off gave the same (runs/signoff.rst, run v7).

The threshold-voltage ECO (``flow/eco_vt.tcl``, commit bea1b0c) then took two cells of that path to
their SLVT twins, whose outline, pins and metal obstructions it checks equal to the LVT cell's, so
no wire moved: ``u_whiten/_09829_`` (OR5x1, -2.2 to +0.9 ps) and ``u_whiten/_09137_`` (OA211x2,
+0.9 to +4.6 ps). Hold stayed at +23.3 / +6.5 ps. Its first try read the constraints before the
parasitics, and since the port budgets take the mean clock arrival when they are read, hold came out
at -1.8 ps at FF against the final report's +6.5 ps; the constraints are now read after the SPEF.
Its second try stopped on its own check, since INVx2 in RVT and SLVT differ in their obstructions
on the threshold-voltage implant layers; only metal and cut layers are compared now.

Timing ECO with margins
-----------------------

On v7 the timing ECO's repair ended at +2.5 ps of setup at SS on its own figures (one pin swap on
the failing path), and the route of the changed nets took it to -2.2 ps. Hold at FF went from
+10.1 ps to +6.5 ps the same way. That repair ran as ``repair_timing -setup_margin 0 -hold_margin
10``: no setup margin, and the hold margin of the tree stage (``HOLD_SLACK_MARGIN`` in
``flow/cts.mk``), which reached this stage through the exported settings.

The ECO now calls ``repair_timing`` with margins of its own, ``ECO_SETUP_MARGIN`` (default 10 ps)
and ``ECO_HOLD_MARGIN`` (default 5 ps), and repairs whenever the extracted slack is short of them.
After the repair and legalization it reports its estimate. In the estimate the new and changed nets
have no wire parasitics yet, so it is optimistic, and the stage fails when it is below zero at
either corner. The threshold-voltage ECO stays behind it.

We tried this on v7's ``5_4_eco_routed.odb``, copied to a build folder of its own, with the scripts
of this change on top of commit e895a5a, at two threads. ``ECO_TIMING_STOP_BEFORE_ROUTE=1`` ended
the stage before its router:

.. code-block:: text

   ECO before repair, slow: setup WNS -5.0 ps, TNS -5.0 ps, hold WNS 15.4 ps
   ECO before repair, fast: setup WNS 367.4 ps, TNS 0.0 ps, hold WNS 2.1 ps
   repair_timing -setup_margin 10.0 -hold_margin 5.0 -repair_tns 100 -verbose
   [INFO RSZ-0051] Resized 7 instances: 3 up, 0 up match, 0 down, 4 VT
   [INFO RSZ-0043] Swapped pins on 2 instances.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   ECO estimate after repair, slow: setup WNS 10.5 ps, TNS 0.0 ps, hold WNS 15.5 ps
   ECO estimate after repair, fast: setup WNS 367.7 ps, TNS 0.0 ps, hold WNS 6.2 ps

.. list-table::
   :header-rows: 1

   * -
     - v7 (margins 0 and 10 ps)
     - this change (margins 10 and 5 ps)
   * - setup at SS, before repair
     - -5.0 ps
     - -5.0 ps
   * - setup at SS, estimate after repair
     - +2.5 ps
     - +10.5 ps
   * - hold at FF, estimate after repair
     - +10.1 ps
     - +6.2 ps
   * - cells changed
     - 1 pin swap, 34 hold buffers
     - 7 resized (4 of them to SLVT), 2 pin swaps, 2 hold buffers
   * - after route, extracted
     - setup -2.2 ps, hold +6.5 ps at FF
     - not run

With both margins set to -20 ps the repair is skipped, and the stage stopped on its check as it
should: ``ECO: repair left setup -5.0 ps and hold 15.5 ps at the slow corner on its own estimate``,
and make failed.

The route after the repair was not run (about an hour at 14 threads), so how much of the 10 ps the
route takes back is still to be read from the next full run. The hold margin is half of what v7's
repair used, and v7's route took 3.6 ps of hold at FF.

The comments of the ECO scripts no longer carry run figures. Those are in the sections above ("Run
v6 again, with the timing ECO", "Run v7: the notch band and the raised port registers" and
"Routed pass with one router iteration") and in runs/clock-tree.rst. One figure was only in a
comment: the ECO's port-skew bound of 48 ps, against sign-off's 55.6 ps, was set because on v6 the
routed offsets came out up to 3 ps above the placement estimates.

The ECO router's DRT-1231
-------------------------

On v6 and v7 the timing ECO's router stopped in its third pass on the same pin:

.. code-block:: text

   [ERROR DRT-1231] Pin u_noise_estimator/g_row\[2\].g_column\[1\].product_register\[4\]$_SDFF_PP0_/SI
   does not have access point

The nearest cell that v7's ECO changed or added (``hold7145``) lies 33.6 um from this flop, so the
repair did not touch the pin. Its net, ``u_noise_estimator/_00177_``, kept the wire of the flow's
route. The SI pin of SDFHx1 has an M2 shape from x = 80.819 to 80.942 um. The wire leaves it on M2
at x = 80.937 um and is cut in two at x = 80.940 um, which is gcell line 142 (gcells of 570 nm). The
router's routing boxes have their edges on gcell lines, so we take the cut to be the edge of a box
of the flow's route. Our reading of the stop is that the ECO router put a box edge on the same line
again, and the box east of it held 2 nm of the pin and the end of the wire, but none of the pin's
access points.

A crop of v7's ``5_4_eco_routed.odb`` to the window x = 70 to 90 um, y = 125 to 145 um (1,742
cells, the 1,415 nets that lie wholly inside, wires as routed) shows the stop in a few minutes at
two threads. With the wires as they are, the router left 15 violations after each of its first two
passes and stopped with the same DRT-1231 in the third. With the rule below, which took the wires
off three nets there (``_00177_``, ``_00426_`` and ``_03230_`` of ``u_noise_estimator``), the third
pass ran through and the fourth left no violation.

The rule (``eco_split_pin_nets`` in ``flow/eco_router.tcl``): a net whose wire has a point on a
gcell line strictly inside one of its own pins loses its wire before the first attempt. On v7's
database that is 158 nets (125 signal, 33 clock), found in 6 s, with ``_00177_`` among them. Five
of them have 2 nm or less of the pin beyond the line, all SI pins. The retry after a DRT-1231
stays. The full ECO route with the rule was not run, so whether its first attempt now runs through
on the whole die is to be seen in the next full run.

Run v8: the tree's power, the grid in the floorplan and the ECO's margins
-------------------------------------------------------------------------

Run v8 is the Makefile's default variant (``base``), built from an empty build folder at 14 threads
(the count that the Makefile now fixes), stage by stage as the commits landed: synthesis at e895a5a
(the same netlist as v7's); floorplan, placement and clock tree at c48c1d7 with the tree scripts of
66056af; global route and the stages after it at 2b2f7bd. ``make final`` and then ``make signoff``
at 98f5abc found every stage's inputs unchanged and rebuilt nothing, so the stamps show that the
database is the one those commits build.

* Clock tree (runs/power-route.rst, "Run v8: the tree's power in the flow"): 518 dummy loads taken
  out, 52 inner delay buffers made BUFx2, 896 of 911 leaves sized down and 8 of the late-port step's
  own leaves too; 1,249 hold buffers (v7: 1,364). After the stage's repair: -1.8 ps of setup at SS,
  +6.9 ps of hold at FF, on placement estimates.
* Global route: one overflow on M6 with the adjustment of 0.15 there (GRT-0116, the stage stops),
  none with 0.10 (M6 10.9% used). Setup -5.0 ps at SS, hold +10.3 ps at FF; 501,529 um.
* Detailed route: 77 minutes, 2 violations after the last pass (v7: 4), on a clock net of the
  estimator and one signal net.
* Timing ECO: extracted slack before repair +11.0 ps of setup at SS and +4.1 ps of hold at FF. The
  repair, to 10 ps of setup and 8 ps of hold, added six hold buffers and read +11.0 ps and +9.6 ps on
  its estimate. The router took the 13 changed nets, the 2 nets of the markers and 145 nets whose
  wire ends on a gcell line inside their own pin; its first attempt ran through in 52 minutes
  (violations 2,795, 1,965, 1,923, 2, 2, 2, 0), with no DRT-1231. After the route: +11.7 ps of
  setup at SS, +13.7 ps of hold at SS and +9.6 ps at FF.
* Threshold-voltage ECO: nothing to do (0 swaps, target 3 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - v7 (bea1b0c)
     - v8 (98f5abc)
   * - routed setup at SS before the threshold-voltage ECO (sign-off)
     - -2.2 ps
     - +11.7 ps
   * - setup at SS at sign-off
     - +4.6 ps (two SLVT swaps)
     - +11.7 ps (no swap)
   * - hold at FF at sign-off
     - +6.5 ps
     - +9.6 ps
   * - router violations after the detailed route / after the ECO
     - 4 / 0
     - 2 / 0
   * - ECO router attempts
     - 2 (the first stopped on DRT-1231)
     - 1
   * - wire, vias (sign-off)
     - 402,005 um, 641,980
     - 400,937 um, 640,102
   * - placed cells, cell area (sign-off)
     - 58,786, 8,161 um2
     - 58,112, 7,985 um2
