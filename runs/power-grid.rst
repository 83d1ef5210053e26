Power grid for the SRAM block
=============================

Sign-off's IR analysis of the routed run base of 413f165 (runs/signoff.rst) gave a static drop of
27.96% on VDD and 7.88% on VSS against the limit of 3%, with the SRAMs at 2.5 mW each and the
feed points on the flip-chip pillars that ``make bumps`` places (25 um pillars on a 50 um
checkerboard). This record follows the causes and the grid that came of them.

What the old grid did
---------------------

Read from sign-off's own files of that run (``ir/VDD.voltage.csv`` and the grid in the floorplan
database):

* The worst VDD nodes, 196 mV down, were the cells in the 10 um channel between the two SRAM
  columns (x = 21.4 to 26.4 um). The M9 pattern (pairs every 10.8 um) put a VSS strap in the channel
  but no VDD strap: pdngen had left a VDD piece 0.4 um wide at x = 22.48 um, 86 um long, as the
  channel rails' only way up.
* The worst VSS node, 55 mV down, was the centre of SRAM 2, and SRAM 0 was 151 mV down on VDD. The
  IR solver feeds a macro's current into the node of its supply pins nearest its centre, so each
  SRAM's whole current climbs from one M4 stripe. The stacks from the stripes to the M9 straps were
  two cuts wide, and the M5-M6 level of every stack has one cut (the platform's generated rule for
  V5 allows one where the M5 pad is wider than a wire), 11.8 ohm alone.
* The sign-off DRC of that run also flagged V8 spacing (538) and V8 width (596) in the windows it
  sampled. In the floorplan database 2,484 pairs of V8 cuts stood closer than the 57 nm that the
  rules allow (an own count of cut pairs on the grid's vias): where an M8 strap crossed an M9 strap
  of its net, pdngen put a full array of V8 cuts over the rail stacks' own V8 cuts.

Estimates for the new grid
--------------------------

An own estimate (a one-off script, not kept: OpenROAD's IR solver on the placed database of this
session's run base, the SRAMs at 2.5 mW, 27 mW of cell power shared by cell area, the layer
resistances that sign-off uses, and the feed points of ``make bumps``) compared the candidates.
Sign-off's run on the routed design is the figure that counts; these only ranked the choices.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - where
   * - M9 pairs centred on the SRAM column centres and the channel, pitch 13.365 um
     - 11.06%
     - 8.27%
     - SRAM 0 centre, both nets
   * - the same, V5 of the SRAM stacks with 13 cuts (a via of our own)
     - 9.90%
     - 7.11%
     - SRAM centres
   * - the same, fed at every strap every 5 um (no feed-point limit)
     - 0.57%
     - 0.86%
     - 
   * - M9 pairs at half the pitch everywhere (twice the rail stacks)
     - 2.97%
     - 4.64%
     - channel cells; SRAM 2
   * - pairs at 13.365 um on the rails, and a second set halfway between joined to M8 and the
       SRAM stripes only (kept)
     - 1.51%
     - 2.09%
     - row end at the notch; SRAM 0 centre

The third line shows that the SRAM stacks were not the limit: with feed points everywhere the
drop was under 1%. M8 cannot pass over the SRAMs (their grid owns M5 to M8 there), so the straps
over the SRAM block had no lateral path to a pillar but their own length, up to 70 um of a 1.6 um
M9 strap. The kept grid gives the block straps at twice the density without doubling the rails'
stacks, which take tracks from M3 to M8: the second set joins M8 and the SRAM stripes only. The
extra V5 cuts were not kept.

The grid that the flow builds
-----------------------------

``flow/pdn.tcl`` now finds the SRAM column centres, sets the M9 pitch to the distance between them
divided to stay within 14 um (13.365 um here), and centres a VDD-VSS pair on each column and on the
channel, so the channel's rails have both nets within 5 um. The mesh grid adds the second set of
pairs and the M8 straps, whose crossings with M9 get one row of V8 cuts on a line halfway between
two rails (offset 7.5 rows); the own count of close V8 pairs is then 0. The SRAM stacks are as wide
as the strap. ``make bumps`` writes the new feed points (159 on VDD, 166 on VSS) into
``signoff/mrd.toml``.

Sign-off of run v3 and the grid of run v4
-----------------------------------------

Sign-off's IR analysis of the one-pass route of run v3 gave 2.30% on VDD and 4.13% on VSS
(28.9 mV at the centre of SRAM 0), against the own estimate of 1.5% and 2.1%. Reading the grid of
the v4 floorplan (the same ``flow/pdn.tcl``) showed why SRAM 0 was the worst: the second set of
M9 pairs was given the offset of the first set plus half a pitch, 13.74 um, which is more than the
pitch (13.365 um), and pdngen starts a pattern at its offset. The pair that belongs 0.38 um from
the core edge was therefore never drawn, and over the west SRAM column (x = 2.16 to 18.88 um) the
first 6.3 um had no strap at all. The M9 straps found over SRAM 0 in the database:

.. list-table::
   :header-rows: 1

   * - net
     - v3 (x, um)
     - v4 (x, um)
   * - VSS
     - 8.42-10.02, 15.10-16.70
     - 1.74-3.34, 8.42-10.02, 15.10-16.70
   * - VDD
     - 11.02-12.62, 17.70-19.30
     - 4.34-5.94, 11.02-12.62, 17.70-19.30

``flow/pdn.tcl`` now takes the second set's offset modulo the pitch. The east column was not
affected.

Run v4 also drew an M5 stripe under every M9 strap that lies wholly over an SRAM (four to an
SRAM), to join the M5 pads of the stacks under each strap: sign-off feeds an SRAM's current into
one node of its supply pins near the macro's centre, and each stack from an M4 stripe to an M9
strap has a single V5 cut. In a one-off probe (OpenROAD's solver on the v4 floorplan with the four
SRAMs at 2.5 mW each and no cell current, fed by the solver's own bump pattern, not sign-off's
feed points) the stripes took the worst drop from 11.45% to 10.74% on VSS and from 11.04% to
10.20% on VDD. The floorplan check then failed on them (``FAIL supply straps on M1 M2 M5 M8 M9
(M1 M2 M8 M9)``, in CI on commit 40cd4c8), since the requirements give M3 to M7 to signals. The
flow no longer draws them, and the ECO stage takes them off the routed database of run v4, which
leaves the stacks and the signal wires as routed. More cuts in the stacks' V5 level, a via of our
own, is the way left to the same end.

Sign-off of run v5, with the missing pair drawn and no M5 stripes, gave VDD 1.93% (13.5 mV at
SRAM 1) and VSS 3.57% (25.0 mV at the centre of SRAM 0), against 2.30% and 4.13% on v3. VSS still
misses by 0.57 points at the same node. Next are more cuts in the V5 level of the SRAM stacks
(a via of our own), which stays within the layer rule.

Grid ECO on the routed database of run v5
-----------------------------------------

What carries the drop at SRAM 0 was read from sign-off's own files of v5 (``ir/VSS.current.csv``
and the database's vias). The worst node lies about 40 um from the nearest VSS feed points, which
sit on the bump at (25, 75) um; the SRAM's current climbs M9 straps 1.6 um wide to them. In each
stack from an M4 stripe to an M9 strap, V4 and V6 to V8 have rows of 14 cuts, but V5 has one
(``via5_6_24_32_1_1``): the platform's generated rule for V5 spaces its cuts at 0.308 um on
purpose, to keep routing vias single.

An own probe (a one-off script, not kept: OpenROAD's IR solver on v5's final database, each
instance at sign-off's power from its ``power/instances.tsv`` with 2.5 mW added to each SRAM, the
layer resistances that sign-off's IR script sets, and the feed points of ``signoff/mrd.toml`` as
1.6 um squares on M9) gave 25.014 mV at SRAM 0, sign-off's own figure to the microvolt, so it was
used to rank the changes. Resistances scaled one layer at a time:

.. list-table::
   :header-rows: 1

   * - change in the probe
     - VSS at SRAM 0 (mV)
     - drop
   * - none (run v5 as signed off)
     - 25.01
     - 3.57%
   * - M9 resistance x 0.8 (straps of 2.0 um)
     - 22.30
     - 3.19%
   * - V5 resistance x 0.25
     - 22.09
     - 3.16%
   * - both
     - 19.73
     - 2.82%
   * - the grid ECO itself (``flow/eco_grid.tcl`` on the database, no scaling)
     - 19.72
     - 2.82%

VDD with the grid ECO: 1.56% (v5 sign-off 1.93%). The ECO (``flow/eco_grid.tcl``, sourced by
``flow/eco_route.tcl``) widens 44 of the 45 M9 straps to 2.0 um, the widest that the rule deck
allows (M9.W.5), each on the side away from its nearest neighbour so that the 1.0 um inside a pair
stays (M9.S.8); the one left is at the die edge without room. It gives the 1,248 SRAM stacks rows
of V5 cuts inside their existing M5 and M6 landings (``flow/pdn_cuts.tcl``, 14,560 cuts). No metal
is added on M1 to M8. The kit's rule deck, run on its own on a 6 x 5 um clip of v5's GDS around one
stack, with and without the row of cuts, gave the same rule classes, with more markers only of
V5.M6.AUX.2, which every V5 cut of the clip already had (the deck's check of a cut against the
width of the metal above; V4 and V6 to V8 cuts carry the same class there).

Sign-off's DRC of run v5b did not look at the new cuts: none of the 52 windows that its deck ran on
holds a V5 cut over the SRAM block (counted in its window GDS files), and its V5.M6.AUX.2 count was
5,426 as on v5. So the kit's deck was run on its own on the whole SRAM block (x = 2 to 47.5 um,
y = 2 to 86.5 um) of the GDS of v5 and of v5b. Every rule class gave the same count in both, but
V5.M6.AUX.2: 1,881 on v5, 15,193 on v5b, which is 13,312 more, the 14,560 new cuts less the 1,248
single cuts that they replace. That class is among those that stock blocks break too, which
sign-off does not judge. No M9 rule was flagged over the block.

The same run shows markers that are not the ECO's and that sign-off's windows have never covered:
M4.S.2 (134) and M4.S.3 (234) at the stacks by the inner edges of the two SRAM columns (x = 18
and 28 um), and M4.S.5 (186) around the channel, in v5 and v5b alike. The SRAMs have no GDS here,
so the V4 landings there stand without the SRAM's own M4 stripes; whether the markers stand with
the SRAM's layout is not known. They are listed as a weakness in the README.

The straps were widened on the routed database rather than in ``flow/pdn.tcl`` so that v5's
placement and route stay as they are; a full run would have cost five hours. A later full run
should draw them in the floorplan.

Sign-off feeds each SRAM 2.5 mW on top of its Liberty power (``macro_mw`` is "added to each
instance of this macro"), so it takes each SRAM at 5.06 mW, against the requirements' 2.5 mW per
SRAM. The figures here are at sign-off's 5.06 mW.
With each SRAM at 2.5 mW in all, as the requirements state, the same probe gives 1.81% on v5 as
signed off and 1.42% with the grid ECO.

The M8 short of run v6
----------------------

Sign-off's trace on run v6 reported one VDD to VSS short, on M8 at x = 9.22 um, y = 95.58 um, and
LVS the same one. The floorplan database of v6 (``2_floorplan.odb``, rebuilt at commit 5d6fefb) shows
why, and that the short is not one place but every crossing of an M8 strap with an M9 strap of
the other net. The rail stacks of the first grid rise from M2 to M9 under each M9 strap, and their
V8 vias put a 1.6 x 0.08 um plate on M8. The mesh grid, built after them, draws its M8 straps
whole across those plates:

.. code-block:: text

   VDD M8 STRIPE 4.337 95.185 86.127 96.785
   VSS M9 STRIPE 8.42 2.151 10.02 149.859
   VSS via via8_9_1600_80_1_2_114_114 8.42 95.54 10.02 95.62
   VSS M8 DRCFILL 9.126 95.56 9.314 95.6

An own probe counted 1,602 overlaps of VDD and VSS shapes on M8 in that floorplan (via plates
included) and none on M2 to M7 or M9. Sign-off names the first place where the two nets meet, so
one short stood for all of them. The comment in ``flow/pdn.tcl`` that the M8 straps give way
around the other net's stacks did not hold, and why pdngen leaves them whole was not found.

The grid ECO now cuts each M8 strap around every shape of the other net with 0.2 um to spare
(``flow/grid_split.tcl``), which removes the overlaps and keeps every piece on at least one via of
its own net. On v6's floorplan it cut 27 straps and dropped no piece, and the overlaps went from
1,602 to none. ``make check-supply`` (``scripts/check_supply.tcl``) looks for VDD touching VSS on
every metal layer. On v6's floorplan it failed with 1,602 shorts on M8, and it passed on the same
database after the cut. The cut belongs in the floorplan, and was left out of it here only
because a floorplan change rebuilds the route.

The M4 markers by the SRAM columns
----------------------------------

The kit's deck run on the SRAM block (v5 and v5b, above) showed M4.S.2 and M4.S.3 markers at the
grid's stacks by the inner edges of the SRAM columns. They were looked for again on v7's
``6_final.gds`` with KLayout, by an approximation of M4.S.2 of our own (horizontal M4 tip-to-tip
spacing under 40 nm), not with the deck itself: 67 markers over the SRAM block, 34 at x = 18.83 to
18.87 um and 33 at x = 28.90 to 28.94 um, the inner edges of the two columns.

Each lies between two shapes that the flow drew, since the SRAM has no layout here: a grid stack's M4
landing (1.128 x 0.096 um, ten V4 cuts) on one side and a routed signal wire on an SRAM pin, 36 to
37 nm away, on the other. The landing ends where the SRAM's own M4 supply stripe ends, which the
SRAM's LEF puts at x = 0.048 to 16.672 um inside the block, and the signal pins sit at x = 0 to
0.024 um; in each SRAM, 35 of the 139 signal pins lie in the height of a supply stripe. The abstract
itself thus places pin and stripe 24 nm apart tip to tip, under the 40 nm of the rule, and with the
SRAM's own layout in place its stripe would stand at the same spot. The markers come from the SRAM
abstract's pin placement, not from the grid, and the grid script has nothing to mend. M4.S.3 (which
the deck computes after taking off the M4.S.2 markers) and M4.S.5 were not rerun, and the deck
itself was not run on v8's SRAM block.

The grid completed in the floorplan
-----------------------------------

Up to run v7 the M9 straps were widened and the M8 straps cut around the other net's stacks on the
routed database, and a last stage took off the pieces that the cut left unconnected. From run v8
both steps run after pdngen in the floorplan (``flow/pdn_straps.tcl``, sourced by
``flow/pdn_cuts.tcl``). At the die's east edge the last VSS mesh strap (x = 148.35 um) was reached
only through the ends of eight VSS M8 straps, each of which the cut severed at the VDD stacks at
x = 145.47 um; those are the islands that the old stage removed. Where an end piece of a strap keeps
no stack of its own net and only the other net's stacks stand in the gap, those stacks go instead,
and the piece stays joined: 76 of 5,369 stacks (32 of them the VDD stacks at x = 145.47 um; the other
44 at x = 78.645 and 9.22 um, where the piece may have been joined anyway through the SRAM grid,
which was not checked).

On the floorplan database that v8 built (``2_floorplan.odb``, sha1 59950dc2...), in a work folder of
its own before the run: ``scripts/check_supply.tcl`` with ``CHECK_STAGE=2_floorplan``, no VDD to VSS
short on any layer (the floorplan of the earlier scripts, whose cut came after routing, had 1,602 on
M8); ``check_power_grid -floorplanning``
on VDD and VSS, no unconnected shape (with the cut alone and no stacks taken off, eight M8 pieces
and the M9 strap at x = 148.35 um were unconnected, PSM-0069); the floorplan check passed. Sign-off's
grid check on v8's final database found no pin or shape cut off on either net.

The kit's deck on v8's SRAM block
---------------------------------

The kit's KLayout deck (``asap7.lydrc``, its 258 rules, eight threads) was run on its own on the
SRAM block (x = 2 to 47.5 um, y = 2 to 86.5 um) of run v8's ``6_final.gds``, clipped and flattened
into a GDS of its own with KLayout (155 s). The markers were split into those within 0.5 um of the
clip's edge, where the clip cuts cells and wires, and the rest; only classes with markers inside are
listed. Classes marked stock are those that sign-off does not judge, since stock blocks break them
too ('signoff help decks').

.. list-table::
   :header-rows: 1

   * - class
     - inside the clip
     - at its edge
     - where
   * - M7.W.2 (M7 at most 0.64 um wide), not stock
     - 1,133
     - 115
     - the M7 landing of every one of the 1,248 SRAM stacks (M4 to M9), 1.06 to 1.51 um wide
   * - M4.S.2, not stock
     - 132
     - 2
     - x = 18.83 to 28.94 um, the inner edges of the SRAM columns (the SRAM abstract's pin
       placement, above)
   * - M5.W.2, M8.S.8, M8.W.2 to M8.W.4, V2 to V7 AUX.2 (stock)
     - 62,409 in all
     - 1,969
     - the same stacks and the channel's rails
   * - M4.S.3, M4.S.5, M5.S.5, M1.S.2, M1.S.6, LIG.S.4-5, GATE.ACTIVE.S.4, V0.S.1, V1.S.4 (stock)
     - 911 in all
     - 4
     - the channel's cells and their wires, and the SRAM pins' wires
   * - ACTIVE, SELECT, SDT, V3, V4, M4.W.1, V5.M5.EN.1
     - 0
     - 70
     - cells and wires cut by the clip

M7.W.2 is a rule that sign-off judges, and it is broken at all 1,248 SRAM stacks: the stacks from
the SRAMs' M4 stripes to the M9 straps (``add_pdn_connect -grid sram -layers {M4 M9}`` in
``flow/pdn.tcl``) are as wide as the strap, 14 columns of cuts, so their M7 landings are 1.51 um wide
(1.06 um where a strap is cut short). Sign-off's DRC did not see them: none of the 18,509 markers of
its 52 windows on v8 lies in the SRAM block. The same markers, 1,248 of them, are on v8's floorplan
database already (the deck on a GDS that KLayout made from its DEF, the grid alone).

The cause is the stack's width, so the fix is in the grid script: ``-max_columns 6`` on that
connect keeps six columns of cuts and landings of 0.60 um. On a floorplan built with it in a work
folder of its own (otherwise the inputs of v8), the deck on the SRAM block found no M7.W.2, M8.S.8 or
M8.W.4 marker; M5.W.2 stays at every stack (0.59 um against 0.48, stock), and the AUX.2 markers fall
with the cut count. Each SRAM's current passes these stacks, so the fewer cuts (6 instead of 14 a
layer) raise the drop at the SRAMs; by the v5 probe above (a quarter of one stack's V5 resistance
took 0.41 points off), the estimate is a few tenths of a point on VSS, against v8's 2.27%. The
change moves the placement, because the routability pass of global placement sees the grid over
the SRAMs, so it was carried on to global routing in the same work folder (at the lowest priority,
beside the release run, at the flow's 14 threads), against v8's own databases:

.. list-table::
   :header-rows: 1

   * - at global routing
     - v8
     - v8 with six-column SRAM stacks
   * - setup WNS at SS, TNS
     - -5.0 ps, -8.8 ps
     - -1.3 ps, -1.9 ps
   * - hold WNS at SS / FF
     - +11.1 / +10.3 ps
     - +11.8 / +10.0 ps
   * - overflow, wire length
     - 0, 501,529 um
     - 0, 499,553 um
   * - four-read cell power, placement parasitics
     - 14.183 mW
     - 14.189 mW
   * - two reads, idle (share of four reads)
     - 9.200 mW (64.87%), 4.7%
     - 9.209 mW (64.90%), 4.9%

Power comes from ``scripts/power/power.sh`` on each ``5_1_grt.odb`` with placement parasitics (v8's
routed figure was 64.8%). The flow takes the change from commit e969cb0 on. Run v9 carried it through
sign-off (runs/signoff.rst, "Run v9"): the drop rose from 2.27% to 2.66%, and the deck on v9's SRAM
block finds no M7.W.2.
