Placement at 1,111 ps
=====================

The full design was placed on the designed floorplan four times on the same day. The budget at
placement is a setup slack of at least -55 ps at the slow corner, with scan flops, clock gates,
5% derates and 33 ps uncertainty, and ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold slow / fast (ps)
     - cells
     - area (um2)
   * - place-1
     - -591.3
     - -10,197
     - n/a / -1.5
     - 53,216
     - 7,482
   * - place-4
     - +60.2
     - 0
     - 9.7 / -0.6
     - 53,853
     - 7,542
   * - place-5
     - -18.1
     - -18.1
     - 9.6 / -0.7
     - 55,262
     - 7,678

The first run's paths were not kept, so its cause is not recorded. Between the first and the last
run, synthesis was restricted to LVT logic (with RVT allowed, ABC had mapped 42,000 of 58,000 cells
to RVT), the floorplan-stage repair was dropped in favour of removing the synthesis buffers, and the
detector region was made to work with the L-shaped core.

Floorplan
---------

The die is the 150.4 um square bounding box. The core is the L, 2.16 um inside every edge, and the
north-east notch of 60.2 x 67.8 um from (90.23, 82.62) has no rows and is blocked on every routing
layer. A rectilinear die was tried first. Global placement then diverged as soon as a placement
region existed (GPL-0305, the region's free area came out negative), so the notch is made of the
missing rows and blockages instead. The hand-off LEF must carry the L.

The side was derived from the starting cell area of 7,336 um2 (synthesis buffers removed, every flop
a scan flop) at 53% of the L less the SRAM block and its 2.5 um keep-outs (3,541 um2). The placed
design measures 53.5% at the floorplan and 55.0% after placement.

The four SRAMs form a 2 x 2 block in the south-west corner with their pin edges facing a 10 um
channel. The detector region (``u_acs`` and ``u_survivor``) is 34.2 x 34.3 um at (70.7, 2.2), on
the south edge just west of the decision pins.

Worst paths of place-4
----------------------

Lines from ``flow_record.txt``:

::

   setup WNS slow 60.2 ps
   setup TNS slow 0.0 ps
   hold WNS slow 9.7 ps, fast -0.6 ps
   cells 53853 (flops 7424, clock gates 267, SLVT 0.0%)
     60.2  u_window_buffer/out_first$_SDFF_PP0_/QN -> u_whiten/g_row[2].g_column[1].value[17]$_SDFF_PP0_/D
     61.6  u_whiten/g_output[0].w[0]$_SDFF_PP0_/QN -> u_branch_metric/g_lane[0].terms[72]$_SDFF_PN0_/D

* Whitening, +60 ps: the sector-first flag of the window buffer decodes the product isolation
  enables in the same cycle (about 290 ps, an OR2 with fanout 32), ahead of the 8 x 10 product.
  Enables taken from flops one stage ahead, as the plan asks, would return about 250 ps. Not done
  yet.
* Branch metrics, +62 ps: whitened sample through the saturated difference and the square.
* Survivor +162, estimator +179, ACS +184 (branch metric, add, compare, select into the path
  metric), decision output +208.

Placement of commit 8e76ce2
---------------------------

place-5 is the flow step of a CI run from a clean checkout of commit 8e76ce2, whose RTL has the
final noise estimator and the decision output without its dead credit count. Before the repair that
now follows detailed placement, legalization had turned the best-state tree into the worst path:

::

   0* | ... | -149.656 | -1909.0 | -2005.9 | 26 | u_survivor/held_pm\[11\]$_DFF_P_/D
  23* | ... |  -15.460 |   -37.1 |   -61.7 | 26 | u_survivor/held_pm\[7\]$_DFF_P_/D

The path runs from a path-metric flop of the ACS through two levels of modulo compares of the
best-state tree into its first register, about 1,030 ps of logic on small cells, and placement in
the detector region had stretched its fanout nets. After repair and a second legalization the
record reads:

::

   setup WNS slow -18.1 ps
   hold WNS slow 9.6 ps, fast -0.7 ps
   cells 55262 (flops 7424, clock gates 267, SLVT 0.0%)
     -18.1  u_acs/out_pm[46]$_DFF_P_/QN -> u_survivor/held_pm[11]$_DFF_P_/D
       0.2  u_acs/out_pm[30]$_DFF_P_/QN -> u_survivor/held_pm[7]$_DFF_P_/D

The repair after detailed placement stays in the flow. In run v7 (flow of commit 90dfc20) the
first legalization moved cells by up to 16.7 um, 0.2 um on average (detailed placement log).

This meets the placement budget of -55 ps, with no margin for the clock tree. The first tree stage
does two of the three compare levels, so moving one level into the second stage is the RTL fix if
the tree does not leave room. The starting utilization of this RTL is 54.4%, inside the check's
band of 53 +- 2% but above 53%. A side of 151.9 um would restore 53%.

What failed or went unchecked
-----------------------------

* The flow checks found 36 flops and a clock gate in the decision output that fed only an unused
  credit count. The RTL no longer has them; the next synthesis removes the gate from the count.
* Hold before the clock tree is not meaningful and was not repaired.
* Global placement flags 10% of tiles as congested. The trial route below found no overflow.
