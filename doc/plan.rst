Nzara-MRD plan
==============

Nzara-MRD re-detects a failed HDD sector from two to four rereads. For every bit position it takes
one 8-bit equalized sample per read, whitens the four samples jointly, computes 16 branch metrics
and runs an 8-state Viterbi detector at one position per core clock (900 MHz). The decisions go to
the LDPC decoder. A noise estimator collects the statistics that firmware needs to retrain the
whitening matrix and the targets. The block is one flat level, ``mrd``, on ASAP7.

What is seen at the ports and registers is specified in the interface specification, and what the
SoC needs to place and close the block is in the integration notes. This document gives the
structure behind them, the clocking, the floorplan, the power grid, the flow's ECO stages and the
budgets, with the sizes derived.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 20 24 40 16

   * - unit
     - module
     - holds
     - stages
   * - sample input
     - ``mrd_stream_in``
     - skid buffer, sector-first flag, read mask of the sector
     - 1
   * - window buffer
     - ``mrd_window_buffer``, ``mrd_sram_256x64``
     - four ``fakeram_256x64``, read-data and lane registers
     - 2
   * - sequencer
     - ``mrd_sequencer``
     - half ownership, write pointer, half records, credits
     -
   * - whitening
     - ``mrd_whiten``
     - 10 products, row sums, rounding, saturation
     - 2
   * - branch metrics
     - ``mrd_branch_metric``
     - 64 lane terms, 16 sums
     - 2
   * - detector
     - ``mrd_acs``
     - 8 path metrics of 11 bits, registered decisions
     - 1 (loop)
   * - survivor
     - ``mrd_survivor``
     - 8 x 48 register exchange, best-state tree, flush
     - 1 + 2
   * - decision output
     - ``mrd_stream_out``
     - 32-bit packer, beat FIFO
     - 1
   * - noise estimator
     - ``mrd_noise_estimator``, ``mrd_sample_fifo``
     - sample store, residuals, 10 cross-products, per-pattern sums and counts
     - 4
   * - registers
     - ``mrd_registers``
     - configuration, status, results, core side of the ring handshake
     -
   * - ring node
     - ``mrd_ring_node``
     - frame decode and forward, ring side of the handshake
     -
   * - wrappers
     - ``mrd_clock_gate``, ``mrd_sync``, ``mrd_reset_sync``
     - kit clock gate, two-flop synchronizer, reset synchronizer
     -

The pipeline is driven by valid bits and has no global stall. Each stage loads only when its valid
bit is set, and every alignment is counted in positions. A sector's first position carries a
sector-start marker and the sector's read mask, and each unit loads its lane enables from them, so
a new mask takes effect in a unit exactly when the new sector reaches it.

Window buffer
~~~~~~~~~~~~~

Half 0 is SRAMs 0 and 1, half 1 is SRAMs 2 and 3. A half holds 1,024 positions in 512 words: word
``w`` lies in SRAM ``2h + (w >> 8)`` at address ``w mod 256``, and each word is one input beat. The
writer fills one half at one beat per cycle while the detector reads the other at one position per
cycle, one SRAM read every two positions. A half changes owner only when the writer has filled it
or taken ``tlast`` and the reader has released it, so no SRAM sees two accesses in one cycle.

Throughput
~~~~~~~~~~

A 32,768-position sector takes 512 cycles for the first fill, then 32,768 cycles at one position
per cycle, then the pipeline latency and the 48-position flush, about 70 cycles. That is about
33,350 cycles, or 37 us at 900 MHz, against the limit of 36,000 cycles. The next sector's first
window fills during the last window of the current one, but its first position enters the
detector only after the current sector's last decision has left the survivor, which costs about
70 cycles a sector.

Flow control
~~~~~~~~~~~~

The sequencer issues a position only while fewer than 128 credits are out. A position takes one
credit, the last position of a sector also takes the padding of its last beat, and every beat taken
by the decoder returns 32. Every position gives exactly one decision, and the output packer and its
four-beat buffer hold 160 bits, so the output can never overflow, even with many short sectors
behind a stalled decoder, and no enable has to travel back through the pipeline in one cycle.

Arithmetic
----------

* Whitening: products are 8 x 10 bits signed (18 bits), row sums 20 bits, results 9 bits.
* Branch metrics: the clamped difference has 7 bits, its square shifted by 6 lies in 0 to 64, and
  four terms sum to at most 256, clamped to 255.
* Path metrics: with memory 3 and a largest branch metric of 255, survivor metrics spread by at
  most 3 x 255 = 765. Since 765 + 255 = 1020 < 1024, the sign of the 11-bit difference compares
  candidates exactly, and path metrics never need normalizing.
* Survivors: registered decisions drive the register exchange one cycle after the ACS, which keeps
  the fanout of each decision to 48 multiplexers out of the ACS loop. The column shifted out and
  the path metrics of the same step pass the two stages of the best-state tree together.
* Noise estimator: ``|r_i r_j| <= 2^16``, so 4,096 positions sum to at most 2^28 and the 30-bit
  accumulators cannot overflow. ``|w| <= 256`` gives sums within 2^20 in 21 bits, and counts reach
  4,096 in 13 bits.

The estimator's whitened samples wait in a 64-entry FIFO, written at the whitening output and read
once per decision. Positions in flight between those two points never exceed 48 in the exchange
plus the 6 stages of branch metrics, ACS and tree, so 64 entries cannot overflow. A FIFO writes
one entry per position, where a 48-entry shift line would clock 1,728 flops per position.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 20 30

   * - clock
     - port
     - ``func``
     - ``shift``
     - domain
   * - ``core_clk``
     - ``core_clk``
     - 1.111 ns, uncertainty 33 ps setup, 8 ps hold
     - 10 ns
     - everything but the ring node
   * - ``ring_clk``
     - ``ring_clk``
     - 5 ns, uncertainty 150 ps setup, 8 ps hold
     - 10 ns
     - ring node

The clocks are asynchronous. The requirements give no hold uncertainty for the ring and shift
clocks, so we hold them to the core's 8 ps. Mode ``func`` has ``test_mode = 0`` and
``scan_en = 0``, mode ``shift`` has both at 1, and each mode has its own SDC.

Each reset enters its own domain through ``mrd_reset_sync`` and is then used as a synchronous reset,
because the kit's scan flops have no reset pin. The synchronized reset is ORed into every clock
gate enable, so it reaches flops behind closed gates. ``test_mode`` holds it inactive during scan.

Register access crosses between the clocks by a four-phase request and acknowledge handshake. The
levels pass through ``mrd_sync``. Address, write data, read data and the refused flag are held
stable while the other side sees the level. Each crossing path is bounded by one core period with
``set_max_delay -ignore_clock_latency``.

Clock tree
~~~~~~~~~~

Each clock has one tree built by the tree builder with sink clusters at most 20 um across, of
``BUFx12`` from its port to the leaves until the steps below size the leaves and the inner delay
buffers down. The clock gates stand inside the tree at two levels at most (see
Power). Run v7 has 268 of them, 77 at the first level and 191 at the second, 266 ``ICGx1`` and two
``ICGx3``. The builder takes each gate's own subtree as its insertion delay and pads the shallower
branches with delay buffers to match. Steps of our own then follow, before timing repair:

* SRAM clocks. The builder would balance the four SRAM clock pins on the gates' tree, apart from
  the registers, so they are taken off the tree before it is built. Afterwards one ``BUFx12`` in the
  channel between the SRAM columns drives all four, fed from the net above the nearest leaf that no
  clock gate stands under.
* Wide leaves. The builder's cluster limit does not hold in small trees. A leaf with a register
  whose clock slew exceeds 45 ps at SS on placement estimates is split along its wider side until
  each group is at most 20 um across, and each further group gets a copy of the buffer, fed from the
  same net, so every register keeps its number of stages to the root.
* Dummy loads. The builder's dummy loads, which only even out its leaves' capacitance, are taken
  off (518 on v7's placement), since they cost clock power in every mode.
* Padding below the median. The builder's estimate of a gated subtree is too long, so ungated and
  shallow registers come late. A delay buffer is taken out, from the root down, while every register
  below it stays at or above the median latency at SS. A delay buffer that drives only the next one
  of its chain becomes ``BUFx2``, which keeps the chain's delay within -36 to +9 ps.
* Leaf sizes. Each leaf buffer takes the smallest of ``BUFx2``, ``BUFx3``, ``BUFx4f`` and ``BUFx6f``
  that keeps the clock slew at each of its sinks within 50 ps at SS and their arrival no more than
  8 ps later than with ``BUFx12``; the leaves that the port step adds below follow with 3 ps. The
  leaves run at the full clock rate in every mode, and this is what brings two-read power under 65%
  of four-read power (runs/power-route.rst).
* Port registers. Sign-off holds each register at a port to within 5% of its clock's period (55.6 ps
  on ``core_clk``) of the mean arrival of all registers of that clock, the reference of the port
  budgets. A ``core_clk`` port register more than 40 ps early gets one ``BUFx12`` on its own clock
  pin for each 31 ps that it lacks. One more than 35 ps late gets a leaf buffer of its own, fed from
  the input net of the buffer above its leaf. Where that stage is a clock gate, its clock pin moves
  onto the gate's output and the gate is sized up to ``ICGx3``. A second round measures again.

The constraints are then read again, so the port budgets count from the built tree's mean arrival,
and setup and hold are repaired with a hold margin of 10 ps. On run v7 at sign-off, the mean
arrival of ``core_clk`` was 583.7 ps at SS, every port register lay within 37.6 ps of it, and the
worst register clock-pin slew was 37.0 ps at TT against the limit of 60 ps.

Power
-----

Clock gates come in two levels: a unit gate per pipeline stage, driven by that stage's valid bit,
and below it lane gates and register-group gates (coefficients, each target pattern, each
estimator pattern). No gate hangs below a second-level gate: the estimator's sums per pattern and
lane are gated on the estimator's control clock by the pattern and lane enables together, because a
third level put the control gate's clock 270 ps ahead of the registers that drive its enable (the
clock-tree record in runs/). Every gate is the kit's ICG behind ``mrd_clock_gate``, with its test
enable on ``scan_en``.

A whitening product ``c_ij * x_j`` is live only when lanes ``i`` and ``j`` are both used, so two
reads switch three of the ten products whichever two lanes they use. An unused lane's whitened
sample, branch-metric terms, residuals and products are held at zero.

Power is measured on three sustained runs of the testbench: four reads (``workload``), two reads on
lanes 0 and 1 (``two_reads``), and ``idle`` with the clock running and no stream. The targets are
idle at most 15% and two reads at most 65% of four-read standard-cell power.

Floorplan
---------

The outline is an L: a square of side ``S`` with a north-east notch 0.4 S wide and 0.45 S tall
that holds the read channel's data converter. The notch has no rows, no pins and no straps, and
every routing layer is blocked over it.

The side follows from the first placed synthesis. Its starting cell area is 7,336 um2, with the
synthesis buffers removed and every flop counted as a scan flop. The SRAM block with its 2.5 um
keep-outs takes 3,541 um2. The core is kept 2.16 um inside the die, so its area is
``(S - 4.32)^2 - 0.18 S^2``, and a starting utilization of 53% of the core less the SRAM block gives
``S = 150.4 um``. The full RTL came out larger, and the side is now ``S = 151.9 um``, for which the
floorplan check measured a starting utilization of 53.3% on run v7 (54.7% after placement). The
notch is 0.40 S x 0.45 S at the north-east corner, on the site and row grid. Rounded to that grid,
the die is 151.902 x 152.010 um, and the notch runs from (91.152, 83.700) um to the die's corner,
60.750 x 68.310 um.

.. image:: images/mrd_placement.png

* SRAMs: a 2 x 2 block in the south-west corner, flush with the core's west and south edges. The
  west column is mirrored so that its pins face east, the east column faces west, and the 10 um
  channel between them holds the write-data, address and read-data logic. The two SRAMs of a column
  stand 0.288 um apart. The upper SRAM's lowest pin lies 48 nm above its lower edge, too close to an
  abutting SRAM's obstruction for the router, and 0.288 um is six M4 tracks, so the upper SRAM's pins
  stay on their tracks. The SRAMs stand at (2.16, 2.16), (2.16, 44.448), (28.89, 2.16) and (28.89,
  44.448) um.
* Data flows east along the south leg: whitening beside the SRAM block, branch metrics in the
  middle, and the ACS and survivor in a placement region on the south edge, 4 um west of the
  decision pins. The region is sized for half its area in the two units' cells, so that repair and
  the tree find room: on run v7 their 4,060 cells took 572 um2, which gives a square of 33.9 x 34.0
  um at (72.5, 2.2) um.
* The west leg above the SRAMs holds the input skid buffer at the ``s_axis_*`` pins, the noise
  estimator, the registers, the sequencer and the ring node at its north edge.
* Pins: ``s_axis_*``, ``core_clk`` and ``core_rst_n`` on the west edge above the SRAM block,
  ``m_axis_*`` on the south edge east of the SRAMs, ``ring_*`` on the north edge of the west leg, and
  the test pins on the south edge just east of the SRAM block. Pins sit on the routing tracks of
  their layer, M4 on the west edge and M5 on the others.
* Beside the notch's corner, where the wires between the two legs pass, a partial blockage caps
  global placement at 45% over 20 x 17 um. Without it the noise estimator's lane clock trees packed
  that area too densely to route. The detailed placer takes any blockage as a hard one, so it is
  removed after global placement.
* A band of routing obstruction on M2 to M7, 0.5 um wide, keeps signal wires off the notch's west
  and south edges, where a via pad on the last track beside the notch broke the spacing rule to the
  notch's obstruction. Each band edge lies 0.046 um past the nearest free M4 or M5 track.

A rectilinear die was tried first, but global placement diverges as soon as a placement region
exists on it, so the die is the bounding square and the notch is made of the missing rows and the
blockages. The hand-off LEF therefore gives the L as an ``OVERLAP`` polygon, the LEF standard's
outline of a rectilinear block, with its obstructions cut back to the L, so that nothing of the
block lies in the notch on any layer.

Power grid
~~~~~~~~~~

M1 and M2 carry the rails under every row. The block's supply pins are M9 straps in VDD and VSS
pairs, 1.0 um apart, one pair centred on each SRAM column and one on the channel between the
columns. The column centres lie 26.73 um apart, and the pitch is that distance divided so that it
stays within 14 um, which gives 13.365 um. The pattern repeats over the whole core. The rails climb
to the straps by via stacks two cuts wide wherever a strap crosses a rail of its net, and the
stacks' landings on M3 to M7 are short, so M3 to M7 stay free for signals.

A second set of pairs lies halfway between the first. It joins M8 straps (1.6 um wide, every
10.8 um, along the rails) and, over the SRAMs, the SRAMs' M4 supply stripes, but not the rails, so
the rails' stacks and the tracks that they take are not doubled. M8 cannot cross the SRAMs, whose
own grid takes M5 to M8, and without the second set the straps over the SRAM block reached a feed
point only along their own length. Each SRAM stripe is joined to every strap of its net that
crosses it by a stack of six columns of cuts, whose V5 level gets rows of cuts after the grid is
built, because the platform's rule gives it a single cut. Six columns keep the stack's M7 landing at
0.60 um, under the 0.64 um that the rules allow on M7; up to run v8 the stacks were as wide as the
strap (14 columns, 1.51 um).

Two steps after pdngen, in the floorplan itself (``flow/pdn_straps.tcl``), complete the grid, so
that the floorplan's database already passes the supply-short and grid checks:

* The M9 straps grow from 1.6 to 2.0 um, the widest that the rules allow, with 1.0 um kept within a
  pair. Drawn at 2.0 um by pdngen, the channel's pair fills the channel and pdngen cannot repair the
  channel's rails.
* Each M8 strap is cut around every stack of the other net with 0.2 um to spare, since pdngen draws
  the straps whole over those stacks and would short the two supplies. Where an end piece of a strap
  would be left joined to the rest of its net only through the cut, the other net's stacks in its way
  go instead (76 of 5,369 stacks), so that the mesh's edge straps stay joined.

Up to run v7 these steps ran on the routed database, with a further stage that took off the pieces
the cut left unconnected.

The first drop analysis, on the earlier grid of pairs every 10.8 um, gave 27.96% on VDD and 7.88% on
VSS. The run record of the power grid follows the causes. On run v7 at commit bea1b0c, sign-off gave
2.94% on VSS, at the centre of SRAM 0, and 1.85% on VDD, against the limit of 3%. That analysis took
each SRAM at 5.06 mW, its Liberty power on the workload plus 2.5 mW, with the feed points on the
50 um pillar array of the integration notes.

Scan
~~~~

Every flop becomes an ``SDFH`` scan flop after the floorplan. Eight chains are stitched after global
placement: chains 0 to 6 on ``core_clk`` with 1,048 to 1,053 flops each, and chain 7 on ``ring_clk``
with 74 (run v7). A chain takes whole clock domains (the flops behind one gate, or behind none)
where it can, in order of their location, and each domain's flops in order of theirs. Hold on a scan
link depends on the difference of the two clocks' arrivals, which is small inside one domain and up
to 150 ps between units, so the links between domains (267 on run v7) are the only ones that need
hold buffers of any size. A synchronizer's first stage always sits directly ahead of its second
stage, so no chain ends on it. The scan flop has only an inverted output, so every stage inverts. A
scan input that drives nothing when the ports are buffered gets its own buffer at the port.

Routing and ECO stages
----------------------

The global router holds back 50% of M2, 40% of M3, 25% of M4, 15% of M5 and M7 and 10% of M6, where the platform
holds back 25% of every layer, so that long connections climb and the pin-access layers keep room.
The placer's target density of 0.56 stays a little above the utilization after placement for the
same reason. The detailed router runs seven passes and writes its database even when a few
violations remain. Four stages then work on the routed database, so that the placement and route
stay as they are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - stage
     - what it does
   * - route
     - Routes the nets that the router's violations name again, only when make's command line asks
       for it; otherwise it places the fillers and passes the route on.
   * - timing
     - Extracts the route for each corner, then mends slew (a net with more than 24 loads is split
       under ``BUFx10`` buffers, other drivers are sized up), brings port registers back within
       48 ps of the mean arrival, as the tree stage does, and repairs setup and hold to a margin of
       10 ps of setup and 8 ps of hold on its own estimate, failing if that estimate is negative.
       The nets whose pins changed, those that the router's last violations name, and those whose
       wire ends on a routing-grid line inside their own pin (the cause of the router's stops on a
       pin without access on v6 and v7) lose their wires and are routed again in a router process
       of its own, which retries when the router still stops there. It goes on only with at most ten
       router violations.
   * - threshold voltage
     - Gives cells on the worst setup path at SS their SLVT twin, whose outline, pins and metal
       obstructions are checked equal, so no wire moves. A swap stays only if hold at both corners
       stays at or above the smaller of 3 ps and its value before the swap. The stage stops at 3 ps
       of setup slack. Then LVT cells with setup slack to spare at SS take their RVT twin, in rounds
       from the most slack down, above a floor of 10 ps.
   * - clock power
     - Gives each of the tree builder's ``BUFx12`` above the clock gates, or below the gates whose
       enables follow the data's valid flags, the smallest of ``BUFx2``, ``BUFx3``, ``BUFx4f`` and
       ``BUFx6f`` that keeps its sinks' clock slew within 50 ps at SS, setup at 6 ps and hold at 5 ps
       at both corners on the extracted parasitics. These buffers run at every read count, so their
       power weighs on the two-read share of four-read power. The nets on the changed buffers' pins
       are routed again, and the stage fails if timing after that route is not met.

On run v7 the route left four violations against a VDD stack. The timing stage, which then repaired
only to zero, added 34 hold buffers, routed the changed nets again without a violation and read
-2.2 ps of setup at SS, and the threshold-voltage stage took two cells to SLVT for +4.6 ps.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - budget
     - basis
   * - ACS loop
     - slack at least -55 ps after placement, positive at sign-off
     - SS, scan flops, 33 ps uncertainty, 5% derates
   * - sample input
     - 500 ps outside, flop at the pin
     - slack at SS with clock latency and derates
   * - decision output
     - 445 ps outside, flop at the pin
     - slack at SS with clock latency and derates
   * - cells
     - about 50,000 placed
     - requirements' estimate
   * - utilization
     - 53% of the L less SRAMs and halos
     - project's floorplan check
   * - power
     - idle at most 15%, two reads at most 65% of four reads
     - project's power script, three runs
   * - IR drop
     - 3% per rail
     - sign-off ``ir``
   * - throughput
     - 36,000 cycles per 4 KiB sector
     - bench figure ``sector_cycles``

The margins that the flow keeps, each below its sign-off limit:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - flow
     - sign-off
   * - port-register clock offset
     - 40 ps early, 35 ps late at the tree; 48 ps in the timing ECO; not held in the clock power ECO
     - 5% of 1,111 ps, 55.6 ps
   * - data slew
     - repair aims 20% under each pin's limit, 0.256 ns on the 0.32 ns pins
     - Liberty limit, 0.32 ns
   * - clock-pin slew
     - leaves split above 45 ps at SS on placement estimates; 50 ps at SS in the clock power ECO, on
       extracted parasitics
     - 60 ps at TT
   * - hold
     - 10 ps at the tree; in the threshold-voltage ECO 3 ps, or the value before a swap if lower; 5 ps
       in the clock power ECO
     - 0 ps at SS and FF
   * - setup
     - 3 ps in the threshold-voltage ECO; 6 ps in the clock power ECO
     - 0 ps at SS

RTL freeze
----------

The RTL is frozen at commit 413f165. At that point the bench passed all its runs, coverage was 795
of 795 lines and 322 of 322 branches and runs in CI, mutants were caught 29 of 30, and the flow met
setup and hold at global routing after the clock tree and repair. The last change before the freeze
took the estimator's third level of clock gates away (Power). Two changes that the placement
reports had suggested, decoding the whitening isolation enables one stage earlier and rebalancing
the survivor's best-state tree, were not made, because the paths that they shorten met timing
after repair.

From the freeze on, an RTL change needs a reason from a report, a review or a failing test, and is
listed here with that reason. Changes since the freeze:

* Estimator sample store, registered read select (``mrd_sample_fifo``). Reason: the power report of
  the routed database of 413f165 (runs/power-route.rst) put two-read power at 68.3% of four-read
  power against the limit of 65%, and the estimator's share at two reads (2.24 mW) came from its
  read multiplexer, whose select followed the read pointer on every decision, counted or not. The
  select is now a copy of the pointer, loaded through its own clock gate only when a read starts
  and on each take while the estimator reads; the assertion ``select_follows_pointer`` holds it
  equal to the pointer whenever data is taken. Bench, coverage and mutants passed on the change
  before it entered the flow. The change is commit c843a51, and every run from v3 on has it.

No other RTL change has been made since the freeze. The ECOs since then work on the routed database
and leave the RTL as it is.
