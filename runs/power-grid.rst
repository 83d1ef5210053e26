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
