Nzara-MRD integration notes
===========================

Nzara-MRD is the multi-read combining detector of the read channel. It is one flat ASAP7 block,
``mrd``, with four 256x64 SRAMs, a 900 MHz core clock and a 200 MHz register ring clock. These
notes give what the SoC team needs to place the block, feed it and close timing around it. What is
seen at the ports and in the registers is specified in the interface specification (Nzara-MRD
interface), and the reasons behind the floorplan and the budgets are in the plan (Nzara-MRD
plan).

The figures in the tables marked "release run (commit 775f9ff)" come from the release run, one
``make signoff`` from an empty build folder, which gave ``SIGNOFF PASS`` (runs/signoff.rst, "The
release run at 775f9ff"). They are taken from its sign-off report, its hand-off views, ``make
port-figures`` on those views and its own checks. Release 1.1, the run at e2fb8d1 (runs/signoff.rst,
"The run at e2fb8d1: both sets of M9 straps as pins"), gave the same sign-off figures, scan chains
and power, and its LEF has both sets of M9 straps as supply pins (Supply); ``make port-figures``
was not run on its views. The power and drop figures at SS come from the run at d2f4a64
(runs/signoff.rst, "The run at d2f4a64: clock buffers made smaller"), which has release 1.1's
placement and wiring with LVT cells swapped to RVT where setup allowed, and 59 clock buffers made
smaller with their 82 clock nets routed again. Every other table
states what the block was built and closed to, taken from the constraints and the flow settings.

Hand-off views
--------------

``make views`` writes the views from the final database and checks them. Every check passed on the
release run.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - content
   * - ``mrd.gds``
     - layout, with the four SRAMs as empty cells because the SRAM has no layout in this flow
   * - ``mrd.lef``
     - abstract with the L outline, signal pins, supply pins and obstructions
   * - ``mrd.v``, ``mrd_power.v``
     - netlist, and the same with the supply ports ``VDD`` and ``VSS``
   * - ``mrd_slow.lib``, ``mrd_fast.lib``
     - timing models at SS (0.63 V, 100 C) and FF (0.77 V)
   * - ``mrd_slow.spef``, ``mrd_fast.spef``
     - parasitics extracted from the routed layout
   * - ``mrd_func.sdc``, ``mrd_shift.sdc``
     - constraints of the two modes, standing alone, with the port budgets written out

The SRAM layout must be merged into the GDS before the chip's DRC and LVS.

Outline and pins
----------------

The outline is an L. The die is its bounding rectangle, and the north-east corner (the notch)
belongs to the read channel's data converter. The LEF gives the L as one ``OVERLAP`` polygon of six
corners, and its obstructions cover the L on every layer from the threshold-voltage layers to
``Pad`` and stop at the notch. No pin, obstruction, wire or strap of the block lies in the notch on
any layer, so the converter can be placed there with its own routing. The view check of the release run
confirmed each of these on the written LEF and GDS.

Pins are 0.024 x 0.240 um rectangles on the routing tracks of their layer, at least two tracks
apart. M4 pins sit on the west edge and M5 pins on the south and north edges. Buses are spread
evenly over their stretch, lowest bit first from the south or the west.

.. list-table:: Outline and pins, release run (commit 775f9ff), from ``mrd.lef``
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - die
     - 151.902 x 152.010 um (23,090.6 um2), origin at the south-west corner
   * - notch
     - from (91.152, 83.700) to the die's north-east corner, 60.750 x 68.310 um (40.0% of the
       width, 44.9% of the height)
   * - core
     - the L, 2.16 um inside every edge, the notch's edges too
   * - west edge, M4
     - ``core_clk``, ``core_rst_n``, ``s_axis_tready``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tuser[3:0]``, ``s_axis_tdata[63:0]`` (73 pins) from y = 90.8 to 147.6 um
   * - south edge, M5
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]`` (18 pins) from x = 50.0 to
       63.2 um, east of the SRAM block
   * - south edge, M5
     - ``m_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tdata[31:0]`` (35 pins) from
       x = 110.4 to 145.4 um, under the output packer
   * - north edge of the west leg, M5
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[7:0]``, ``ring_out_valid``,
       ``ring_out_data[7:0]`` (20 pins) from x = 31.3 to 59.8 um
   * - east edge, notch edges
     - no pins

The block routes its signals on M2 to M7 and its supply on M8 and M9. M1 carries only the cells'
rails.

Supply
------

The block's supply pins are its M9 straps, which run north to south over the whole height of each
leg. The straps come in VDD and VSS pairs, 1.0 um apart, and the pairs repeat every 13.365 um. A
second set of pairs lies halfway between them and joins the M8 straps and the SRAMs' supply
stripes. Since commit e2fb8d1 both sets are pins of VDD and VSS in the LEF: release 1.1's LEF (the
run at e2fb8d1) has 22 M9 pin rectangles on VDD and 23 on VSS, as ``make views`` writes it with
``write_abstract_lef``, while release 1.0's (commit 775f9ff) has only the first set as pins and the
second under the M9 obstruction. The pin rows below come from release 1.1's floorplan. The feed points of the
drop analysis land on both sets, so the SoC's pillars over the block must reach both, or the drop
will be higher than the figure below.

The drop analysis assumed the SoC's flip-chip array: copper pillars of 25 um on a 50 um pitch, VDD
and VSS alternating in a checkerboard, with a VDD pillar centred at (25, 25) um of the block. The
pillars feed the M9 straps wherever they cover them (``signoff/mrd.toml`` lists the points). The
block's place in the chip's array was not known, so a different placement of the array over the
block needs the analysis again.

.. list-table:: Supply, release run (commit 775f9ff)
   :header-rows: 1
   :widths: 35 65

   * - item
     - value
   * - VSS pins (run at e2fb8d1)
     - 23 M9 straps: the first set, 11 straps 2.0 um wide with left edges at x = 8.02 + 13.365 k um
       (k = 0 to 10); the second set, 11 straps 2.0 um wide at x = 1.337 + 13.365 k um (k = 1 to 11)
       and one 1.6 um wide at x = 1.737 um by the west edge
   * - VDD pins (run at e2fb8d1)
     - 22 M9 straps, 2.0 um wide: the first set with left edges at x = 11.02 + 13.365 k um, the second
       at x = 4.337 + 13.365 k um (k = 0 to 10 for each)
   * - strap extent
     - y = 2.1 to 149.9 um for straps whose left edge lies west of x = 86 um (the west leg),
       y = 2.1 to 82.7 um for the rest (the south leg east of it)
   * - feed points
     - 159 on VDD and 158 on VSS, under four VDD pillars centred at (25, 25), (25, 125), (75, 75)
       and (125, 25) um and four VSS pillars at (25, 75), (75, 25), (75, 125) and (125, 75) um
   * - static drop at SS, VSS
     - 2.57% (16.2 mV of 0.63 V) at a cell by the west edge at (2.6, 106.9) um, limit 3% (run at
       d2f4a64); 2.66% (18.6 mV of 0.70 V) at TT on release 1.1
   * - static drop at SS, VDD
     - 2.34% (14.8 mV) at a cell by the east edge at (149.0, 80.7) um, just south of the notch,
       limit 3% (run at d2f4a64); 2.49% (17.4 mV) at TT on release 1.1
   * - SRAM power taken by the drop analysis
     - its Liberty figure on the workload alone, 2.56 to 2.58 mW each
   * - SRAM power, Liberty, workload
     - 2.56 to 2.58 mW each, 10.26 mW for the four, from the one typical view at every corner
       (estimate)
   * - standard-cell power at SS, four reads
     - 10.715 mW, with idle at 6.1% and two reads at 64.9% of it, limit 65% (``make power`` on the
       run at d2f4a64, with its SPEF)
   * - standard-cell power at TT, four reads
     - 14.05 mW, with idle at 4.9% and two reads at 64.8% of it (release 1.1)

The drop is static, with ideal supplies at the feed points. The block takes 3% of each rail, so the
chip's drop from its supply to the pillars must fit in what the chip's budget leaves beyond that,
because the two add. The analysis takes each SRAM at its Liberty power on the workload and adds
nothing to it, as the specification's limits now ask. The SRAM's power comes from a typical-only
abstract model, so it and the drop that it causes are estimates.

Clocks and resets
-----------------

The two clocks are asynchronous. All register access between them passes a four-phase handshake
through two-flop synchronizers, and every crossing path is bounded by one core period with
``set_max_delay -ignore_clock_latency`` and has no hold check. In the shift mode both clocks run at
100 MHz.

.. list-table:: Clocks as closed
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - clock
     - period
     - uncertainty, setup / hold
     - shift mode
     - domain
   * - ``core_clk``
     - 1,111 ps
     - 33 / 8 ps
     - 10 ns, 33 / 8 ps
     - everything but the ring node
   * - ``ring_clk``
     - 5,000 ps
     - 150 / 8 ps
     - 10 ns, 33 / 8 ps
     - ring node

Timing was closed at SS (0.63 V, 100 C) for setup and hold and at FF for hold, with derates of 5%
early and late on cells and nets. The SRAMs, which have a typical view alone, carry 10% instead.

The clock tree starts at each clock port. Port budgets count from the mean clock arrival over all of
that clock's registers, and every register at a port lies within 5% of its clock's period (55.6 ps
on ``core_clk``) of that mean at every corner. The SoC should therefore treat the mean below as the
block's insertion delay when it balances its own registers at these interfaces.

.. list-table:: Clock arrival, release run (commit 775f9ff), with extracted parasitics
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - SS
     - TT
     - FF
   * - ``core_clk``, mean over its registers
     - 567.5 ps
     - 387.1 ps
     - 285.8 ps
   * - ``core_clk``, widest offset of the 202 port registers
     - 31.0 ps
     - not measured
     - 20.1 ps
   * - ``ring_clk``, mean over its registers
     - 232.7 ps
     - 157.2 ps
     - 114.2 ps
   * - ``ring_clk``, widest offset of the 42 port registers
     - 14.5 ps
     - not measured
     - 6.7 ps
   * - worst clock-pin slew (limit 60 ps at TT)
     -
     - 41.1 ps
     -

The means come from sign-off's report, and the offsets from ``make port-figures``, which times the
flow's two corners only. Sign-off's own figure, the widest offset over every corner and both clocks,
is 31.0 ps.

Each reset is asynchronous at its port and synchronized in its own domain on both edges. The clock
of the domain must run while its reset is low, and the reset must stay low over at least one rising
edge of that clock. The path from the port to the first synchronizer stage is bounded by one core
period and has no hold check. The logic behind the port is in reset from the third rising edge after
the port falls until the third rising edge after it rises, and no port accepts or offers a transfer
in that time. A transfer can still complete at the third rising edge after the port falls. After
the rise, a ring frame can start at the fourth rising edge and a sample beat can be taken from the
fifth.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``core_rst_n``
     - The datapath, the window buffer, every register and the estimator are cleared, and a beat
       held on ``m_axis`` is withdrawn. ``s_axis_tready`` and ``m_axis_tvalid`` stay low. The ring
       keeps forwarding every frame with the same latency, and a ring access that the core has not
       acknowledged is refused.
   * - ``ring_rst_n``
     - ``ring_out_valid`` goes low and the bytes in flight are dropped. An open access is
       abandoned, though the core may still complete it. The sector in progress and every register
       are untouched. The first frame after the reset may see ``BUSY``. The core clock must run at
       200 MHz or faster from the access that the reset cuts until the first access after the reset
       has been answered. With a slower or stopped core clock, that access can report the cut
       access's outcome as its own.

The first beat that the block accepts after a core reset starts a new sector. On a core reset the
retry DMA must therefore abandon its sector and restart at a sector's first beat, and the LDPC
decoder must discard the part of a sector that it received before the reset.

Port budgets, drivers and loads
-------------------------------

Every input was closed with a ``BUFx2_ASAP7_75t_R`` driving it, and every port with the load below.
Every port that switches has a register or a clock-gate enable right behind it, and
``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tlast`` and ``ring_out_*`` come
straight from flops. The delays outside the block count from the mean clock arrival at its
registers (above).

.. list-table:: Budgets outside the block in the functional mode
   :header-rows: 1
   :widths: 20 30 14 18 18

   * - interface
     - ports
     - clock
     - outside delay, max / min
     - load
   * - sample stream (retry DMA, one block away)
     - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid`` in, ``s_axis_tready``
       out
     - ``core_clk``
     - 500 / 0 ps
     - 10 fF
   * - decision stream (LDPC decoder, abutting)
     - ``m_axis_tready`` in, ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid`` out
     - ``core_clk``
     - 445 / 0 ps
     - 5 fF
   * - register ring
     - ``ring_in_valid``, ``ring_in_data`` in, ``ring_out_valid``, ``ring_out_data`` out
     - ``ring_clk``
     - 2,500 / 0 ps
     - 5 fF
   * - scan ports, idle
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core_clk``
     - 555 / 0 ps
     - 5 fF
   * - scan ports, idle
     - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 2,500 / 0 ps
     - 5 fF
   * - resets
     - ``core_rst_n``, ``ring_rst_n``
     - none
     - bounded by 1,111 ps inside, no hold
     - 5 fF
   * - test controls
     - ``test_mode``, ``scan_en``
     - static
     - held at 0 in this mode
     - 5 fF

What the neighbours must meet, for each clocked interface:

* An input must arrive at the pin no later than its maximum outside delay after the clock edge at
  the block's mean arrival, and must not change before that edge. The neighbour's clock-to-output
  time and its wire to the pin come out of this delay.
* An output leaves the block early enough that the neighbour keeps its maximum outside delay for
  its wire and its own setup time, and the neighbour must need no hold time beyond that edge.
* The neighbour's registers at the interface must see the clock at the block's mean arrival, within
  the port skew above, or the difference comes out of these budgets.
* Inputs must be driven no more weakly than by a ``BUFx2_ASAP7_75t_R``, and the wire beyond an
  output must load it with no more than the load above.

.. list-table:: Port slack, release run (commit 775f9ff), ``make port-figures`` on the hand-off views, mode func
   :header-rows: 1
   :widths: 34 22 22 22

   * - paths
     - setup at SS
     - hold at SS
     - hold at FF
   * - sample stream inputs
     - +120.9 ps (``s_axis_tvalid`` into a clock-gate enable)
     - +29.5 ps
     - +9.8 ps
   * - ``m_axis_tready``
     - +119.6 ps (into a clock-gate enable)
     - +50.1 ps
     - +31.2 ps
   * - ring inputs
     - +1,957.2 ps
     - +16.1 ps
     - +10.1 ps
   * - scan inputs
     - +208.9 ps
     - +28.7 ps
     - +10.5 ps
   * - ``s_axis_tready``
     - +418.5 ps
     - +132.8 ps
     - +51.8 ps
   * - decision stream outputs
     - +426.9 ps
     - +144.7 ps
     - +64.5 ps
   * - ring outputs
     - +2,136.2 ps
     - +152.2 ps
     - +75.9 ps
   * - scan outputs
     - +248.6 ps
     - +146.1 ps
     - +72.0 ps

This is the margin that the block leaves at each interface with the budgets above. Sign-off's worst
hold of the whole block, +11.9 ps at SS and +8.7 ps at FF, lies between registers inside it.

Scan
----

Every flop is a scan flop (``SDFHx1``, 7,430 in the release run). The eight chains are stitched after
global placement in order of location, and each chain holds the flops of one clock only. The scan
flop has only an inverted output, so a chain of odd length delivers its input inverted.

.. list-table:: Scan chains, release run (commit 775f9ff), from ``scan_chains.txt``
   :header-rows: 1
   :widths: 20 20 20 40

   * - chain
     - clock
     - flops
     - ``scan_out`` against ``scan_in``
   * - 0, 1, 3, 4, 5
     - ``core_clk``
     - 1,051 each
     - inverted
   * - 2
     - ``core_clk``
     - 1,053
     - inverted
   * - 6
     - ``core_clk``
     - 1,048
     - not inverted
   * - 7
     - ``ring_clk``
     - 74
     - not inverted

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. In the functional mode ``test_mode`` and
``scan_en`` must be held at 0. In the shift mode both are 1: ``scan_en`` selects the chains and
opens every clock gate through its test enable, and ``test_mode`` holds both synchronized resets
inactive. Both clocks shift at 100 MHz, and the scan ports have 3,000 ps outside the block in and
out, counted as in the functional mode. The functional ports keep their partners' budgets in that
mode. On the release run the shift mode had +920.7 ps of setup slack at SS, and a shift simulation of the
final netlist passed every bit through every chain (``make scan-shift``, 1,309 shifts).

What was not checked here
-------------------------

* Sign-off's DRC ran the kit's deck (258 rules) on 52 of the die's 256 windows, drawn at random,
  and judges no marker in the rules that stock blocks break too. On release 1.1, 20 further draws
  (``signoff run --only drc --seed N``) passed as well, and together the draws checked all 178
  windows that hold a transistor; no draw covered the SRAM block's squares or the notch
  (runs/signoff.rst, "DRC on further draws of windows, on release 1.1"). The deck did not run on
  the whole GDS at once, which took longer than two hours in its latch-up rule.
  The deck run on the SRAM block alone (runs/power-grid.rst, "The kit's deck on v8's SRAM block")
  found M7.W.2 at all 1,248 of v8's stacks from the SRAMs' M4 stripes to the M9 straps, whose M7
  landings were up to 1.51 um wide against 0.64 um. Run v9's stacks have six columns of cuts, and
  the deck finds no M7.W.2 on v9's SRAM block. The release run's GDS equals v9's record for record,
  apart from the dates in its headers. It still finds 132 M4.S.2 markers there, between
  grid landings and signal wires on SRAM pins by the inner edges of the SRAM columns. They come from
  the SRAM abstract's pin placement (pin and stripe 24 nm apart tip to tip), and whether they stand
  with the SRAM's own layout is not known. The rest of the die was not run through the whole deck.
* The SRAM is an abstract model: a LEF, a typical-only Liberty view and no layout. DRC and LVS took
  it as its LEF pins, paths through it are timed from the typical view with 10% derates, and its
  power is the Liberty figure. Timing at the SRAM pins, the SRAM power and the drop are estimates.
* ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins and extracted
  no devices. The kit has no antenna rules.
* Power comes from a simulation without cell delays, so it leaves out glitch power.
* Scan capture (``test_mode`` at 1 and ``scan_en`` at 0) is not a signed-off mode. Only the
  functional and the shift mode were signed off, and both hold ``scan_en`` by case analysis
  (runs/signoff.rst, "Scan enable in the shift mode"). ``make port-figures`` times its paths on the
  views of the release run in the shift mode, with ``scan_en`` settled 3,000 ps after the clock edge at the
  port and the ring's 76 scan enables held to the 10 ns shift period in place of the crossing bound.
  At SS the last of the 7,622 ``core_clk`` pins has +4,654.7 ps to spare and the last ``ring_clk``
  pin +4,491.7 ps, and hold at the ``core_clk`` pins is +26.1 ps at SS and +13.7 ps at FF. The
  tester must settle ``scan_en`` within that budget.
* The drop is static, at the assumed pillar array, and does not include the chip's own drop.
* Sign-off does not judge the power ratios, which ``make power`` measures at SS, the corner of the
  specification's targets. The hand-off power reports of release 1.1 were taken at TT. Those of the
  run at d2f4a64 are at SS: two-read standard-cell power is 64.9% of four-read power against 65%,
  and idle 6.1% against 15%.
