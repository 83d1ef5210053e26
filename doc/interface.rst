Nzara-MRD interface
===================

Nzara-MRD takes up to four rereads of a failed sector as one 8-bit equalized sample per read and
bit position, detects the sector jointly at one position per core clock and sends the decisions to
the LDPC decoder. Firmware configures it and reads the noise statistics over the register ring.
This document gives everything that can be seen at the ports and in the registers. It is the
specification that the testbench and the reference model (``model/mrd_model.py``) are written from.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 900 MHz (1.111 ns)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - core
     - two positions of four lanes, ``tdata[8*(4*p+l) +: 8]`` is lane ``l`` of position ``2k+p``
   * - ``s_axis_tuser``
     - in
     - 4
     - core
     - read mask, bit ``l`` set when lane ``l`` carries a read; sampled on a sector's first beat only
   * - ``s_axis_tlast``
     - in
     - 1
     - core
     - last beat of a sector
   * - ``s_axis_tvalid``
     - in
     - 1
     - core
     - beat offered
   * - ``s_axis_tready``
     - out
     - 1
     - core
     - beat accepted when ``tvalid`` and ``tready`` are both high; driven by a flop
   * - ``m_axis_tdata``
     - out
     - 32
     - core
     - 32 decisions, bit ``i`` is position ``32k+i`` of the sector
   * - ``m_axis_tlast``
     - out
     - 1
     - core
     - beat that holds the sector's last decision
   * - ``m_axis_tvalid``
     - out
     - 1
     - core
     - beat offered; driven by a flop
   * - ``m_axis_tready``
     - in
     - 1
     - core
     - decoder takes the beat
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 200 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - byte present on ``ring_in_data``; a run of valid bytes is one frame
   * - ``ring_in_data``
     - in
     - 8
     - ring
     - ring byte from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - byte present on ``ring_out_data``; driven by a flop
   * - ``ring_out_data``
     - out
     - 8
     - ring
     - ring byte to the next node; driven by a flop
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 during scan test; holds both synchronized resets inactive
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable; also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - shift
     - scan chain inputs, chains 0 to 6 on ``core_clk``, chain 7 on ``ring_clk``
   * - ``scan_out``
     - out
     - 8
     - shift
     - scan chain outputs

Sample stream
-------------

A sector is a run of beats that ends with ``s_axis_tlast``. It holds ``N`` positions, two per beat,
so ``N`` is even; any ``N`` from 2 up is accepted, and a 4 KiB sector is 32,768 positions in 16,384
beats. The first beat of a sector is the first beat accepted after a core reset or after a beat
with ``tlast``. Its ``tuser`` is the sector's read mask, and ``tuser`` of every other beat is
ignored. Bytes of lanes that the mask marks unused are don't-care.

At least one lane must be used. Two to four reads are the intended use. A mask of a single lane is
detected as well, as a plain single-read Viterbi detector.

The block takes one beat per cycle while it fills a window buffer half. Once both halves are taken
it accepts at most two further beats and then holds ``tready`` low until a half is free. Apart from
a core reset (see Resets), ``tready`` is low only then. With neither stream stalled, one
32,768-position sector takes at most 36,000 core cycles from its first accepted beat to its last
decision beat.

Decision stream
---------------

Every sector gives exactly ``N`` decisions in position order, in ``ceil(N/32)`` beats. Bit ``i`` of
beat ``k`` is the decision for position ``32k+i``. The last beat of a sector has ``tlast`` set and
its bits above the sector's last position are zero. ``tdata`` and ``tlast`` hold while ``tvalid``
is high and ``tready`` low. Backpressure on ``m_axis_tready`` of any length is allowed. It stops the
detector once at most 128 decisions are in flight or waiting, and later the sample stream.

Detection
---------

All arithmetic is two's complement and bit-exact with the reference model.

Whitening. With lane mask ``m``, for each used lane ``i``

``w_i = sat9((sum over used j <= i of c_ij * x_j + 64) >>> 7)``

where ``x_j`` is the 8-bit sample of lane ``j``, ``c_ij`` a 10-bit coefficient with 7 fractional
bits, ``>>>`` an arithmetic shift and ``sat9`` a clamp to -256 to 255. An unused lane has
``w_i = 0``, and a product with an unused row or column lane is zero.

Branch metrics. For each pattern ``p`` and used lane ``l``, ``d = sat7(w_l - t_pl)`` clamps to -64
to 63 and ``s = (d * d) >> 6`` lies in 0 to 64. The metric ``bm_p`` is the sum of ``s`` over the used
lanes, clamped to 255.

Trellis. The detector has ``STATES = 2^M`` states, 8 in this design (``M = 3``). The state before
position ``n`` is the last ``M`` decided bits, ``b(n-1)`` in its least significant bit. The pattern
of position ``n`` is ``p = (state << 1) | b(n)``, and the next state is ``p mod STATES``. There are
``2 * STATES`` patterns, each with one 9-bit target per lane.

Add-compare-select. For next state ``s``, candidate 0 comes from state ``s >> 1`` with pattern
``s`` and candidate 1 from state ``(s >> 1) + STATES/2`` with pattern ``s + STATES``. Each
candidate is the old path metric plus the branch metric, modulo 2048. Candidate 1 wins when
``(c1 - c0) mod 2048`` is 1024 or more, so a tie goes to candidate 0. At a sector's first position
the old path metrics are all zero.

Survivors. Each state keeps the last 48 decided bits of its path by register exchange. After the
step of position ``n``, the best state is the one with the smallest path metric, by the same
modulo compare, the lowest index winning a tie. For ``n >= 48`` the block outputs the bit of
position ``n - 48`` on the path into the best state. After the sector's last position it outputs
the remaining ``min(N, 48)`` bits of the best state's path, oldest first.

Noise estimator
---------------

The estimator collects, over up to 4,096 positions of one sector, the statistics from which
firmware computes new coefficients and targets. For a counted position with decided pattern
``d`` (its own bit and the ``M`` bits before it, bits before the sector's first position taken as
zero) it adds

* ``w_l`` to ``SUM[d][l]`` for each lane (21 bits signed, 0 for an unused lane),
* 1 to ``COUNT[d]`` (13 bits),
* ``r_i * r_j`` to ``XPROD[k]`` for the ten pairs ``j <= i`` (30 bits signed), where
  ``r_l = sat9(w_l - t_dl)`` for a used lane and 0 otherwise.

The pairs are in the order (0,0), (1,0), (1,1), (2,0), (2,1), (2,2), (3,0), (3,1), (3,2), (3,3),
the same order as the coefficients.

Writing 1 to ``CONTROL.EST_START`` clears every result and arms the estimator. The first sector
whose first position reaches the whitening output after that write is counted, for its first
``min(N, EST_LENGTH)`` positions. ``EST_DONE`` is then set, no later than four core cycles after the
decision beat that holds the last counted position is first offered on ``m_axis``. Every result
holds until the next ``EST_START``, so results never mix two sectors. An ``EST_START`` written
during a sector counts that sector if its first position has not yet reached the whitening output,
and the next one otherwise. An ``EST_START`` while armed or running clears and arms again.

Registers
---------

Registers are one byte wide at 16-bit addresses. Multi-byte values are little endian, and signed
values read sign-extended to the full slot. Unlisted addresses read as zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 22 22 8 10 38

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D
     -
   * - 0x0001
     - ``VERSION``
     - RO
     - 0x01
     -
   * - 0x0002
     - ``CONTROL``
     - WO
     - 0x00
     - bit 0 ``EST_START``; reads 0
   * - 0x0003
     - ``STATUS``
     - RO, W1C
     - 0x00
     - bit 0 ``SECTOR_ACTIVE``, bit 1 ``EST_ARMED``, bit 2 ``EST_RUNNING``, bit 3 ``EST_DONE``,
       bit 4 ``WRITE_DROPPED`` (sticky, write 1 to clear). Bits 1 to 3 are the estimator's state,
       with at most one set, and ``EST_START`` sets ``EST_ARMED`` and clears the other two. Bits 7
       to 5 read 0, and writing bits 0 to 3 has no effect.
   * - 0x0004, 0x0005
     - ``EST_LENGTH``
     - RW*
     - 4096
     - 13 bits, read back as written. Values 1 to 4096 count that many positions, and 0 and
       values above 4096 count 4096.
   * - 0x0010 + 2k
     - ``COEF[k]``
     - RW*
     - see below
     - 10 bits signed, coefficient of pair ``k`` in product order
   * - 0x0040 + 8p + 2l
     - ``TARGET[p][l]``
     - RW*
     - 0
     - 9 bits signed
   * - 0x0100 + 4k
     - ``XPROD[k]``
     - RO
     - 0
     - 30 bits signed in a 4-byte slot
   * - 0x0200 + 16p + 4l
     - ``SUM[p][l]``
     - RO
     - 0
     - 21 bits signed in a 4-byte slot
   * - 0x0300 + 2p
     - ``COUNT[p]``
     - RO
     - 0
     - 13 bits in a 2-byte slot

The coefficients reset to the identity: ``COEF`` of the pairs (0,0), (1,1), (2,2) and (3,3) is 128
(1.0) and the others are 0.

``SECTOR_ACTIVE`` is set from a sector's first accepted beat until the last decision beat of every
accepted sector has been taken. A write to an RW* register while ``SECTOR_ACTIVE`` is set is
dropped, reported as refused on the ring and sets ``WRITE_DROPPED``. ``CONTROL`` and ``STATUS`` can
be written at any time. Firmware reads results only after ``EST_DONE``, because a running estimate
changes between the bytes of one value.

Register ring
-------------

Every byte that arrives on ``ring_in_*`` leaves on ``ring_out_*`` exactly two ring cycles later,
valid included, whatever the core does. A frame is a run of consecutive valid bytes. Byte 0 is
``{write, node}``, and a frame whose 7-bit node field is 0x12 is addressed to this block. Frames for
other nodes pass unchanged.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - byte
     - arriving
     - leaving, in a frame for this node
   * - 0
     - ``{write, node}``
     - unchanged
   * - 1
     - address bits 15 to 8
     - unchanged
   * - 2
     - address bits 7 to 0
     - unchanged
   * - 3
     - write data (any value for a read)
     - unchanged
   * - 4 to 7
     - any
     - unchanged
   * - 8
     - any
     - read data of this access, or 0 for a write or an access not done
   * - 9
     - any
     - status: bit 0 ``DONE``, bit 1 ``REFUSED``, bit 2 ``BUSY``, bit 3 ``PENDING``
   * - 10 on
     - any
     - unchanged

Byte ``k`` of a frame is on ``ring_in_*`` in ring cycle ``k`` and leaves in cycle ``k + 2``. The
access is issued when byte 3 arrives, in cycle 3. The core performs or refuses it as a unit and
acknowledges it by cycle 7 at the latest. Its outcome is fixed when byte 8 is loaded into the
output register, at the end of cycle 9, so bytes 8 and 9 always agree. Read data therefore returns
in byte 8 of the same frame.

* ``DONE``: the access was performed. Byte 8 holds the read data, or 0 for a write.
* ``REFUSED``: the core did not perform the access, because the core was in reset or because a
  write to an RW* register came during a sector. Byte 8 is 0.
* ``BUSY``: an earlier access was still open when byte 3 arrived, so this one was dropped and
  firmware must repeat it. The held address and data of the open access are not changed.
* ``PENDING``: the access was issued but not acknowledged when byte 8 left. This happens only when
  the core clock is stopped or much slower than specified. The access finishes later, and the next
  frame may see ``BUSY``. Around a ring reset the limit under Resets applies instead.

Apart from the limit around a ring reset given under Resets, the core clock may be stopped or run
at any speed below 900 MHz, and frames then see ``PENDING`` and ``BUSY`` as described above.

Exactly one status bit is set in byte 9 of a frame that reached byte 3. A frame for this node
shorter than four bytes makes no access. A frame that ends after byte 3 but before byte 9 makes
its access and has no status byte. Byte 8, where the frame has one, is replaced as in the table.
Byte 0 of a frame for this node must come at least 8 ring cycles after byte 0 of the previous frame
that issued an access, or it may see ``BUSY``. A 10-byte frame followed by one idle cycle always
meets this.

Resets
------

Each reset is asynchronous at its port and synchronized inside its own domain. The logic behind a
reset port is in reset from the third rising edge of its clock after the port falls until the third
rising edge after the port rises. No port accepts or offers a transfer in that time, but a transfer
can still complete at the third rising edge after the port falls. After the rise, a ring frame can
start at the fourth rising edge and a sample beat can be taken from the fifth.

A core reset clears the datapath, the window buffer's state, any beat held on ``m_axis``, every
register to its reset value and the estimator. While it acts, ``s_axis_tready`` and
``m_axis_tvalid`` are low. The ring keeps forwarding every frame with the same latency. A ring
access that the core has not yet acknowledged is refused, an access already acknowledged keeps its
read data, and no access is performed twice. The first beat accepted after the reset starts a new
sector, so the retry DMA must restart at a sector's first beat, and the decoder must discard the
part of a sector that it received before the reset.

A ring reset sets ``ring_out_valid`` low and drops the bytes in flight and the rest of a frame that
was under way. An open access is abandoned and reports nothing. If the core had already seen its
request, the core completes it, so a write can still take effect. The node issues no new access
until the core's acknowledge of the abandoned one has fallen, so the first frame after a ring reset
may see ``BUSY``. The sector in progress and every register are untouched.

A ring reset needs the core clock running at 200 MHz or faster from the access that it cuts until
the first access after the reset has been answered. With a slower or stopped core clock, that access
can report the cut access's outcome as its own.

Ordering and conflicts
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - write to an RW* register during a sector
     - dropped, ``REFUSED``, ``WRITE_DROPPED`` set
   * - ``EST_START`` during a sector
     - clears results, counts that sector if its first position has not yet reached the whitening
       output, and the next one otherwise
   * - a second frame while an access is open
     - dropped, ``BUSY``; the open access is unchanged
   * - ring access during a core reset
     - ``REFUSED``, with no effect on any register
   * - core reset while a decision beat waits on ``m_axis``
     - beat withdrawn; the sector is lost
   * - mask change between back-to-back sectors
     - each sector is detected with its own mask, including the last window of the earlier one
   * - ``tlast`` at any even ``N``
     - exactly ``N`` decisions, ``tlast`` on beat ``ceil(N/32)``
   * - ``m_axis_tready`` low for any time
     - no decision lost or repeated; ``s_axis_tready`` falls once the halves fill
   * - ``s_axis_tvalid`` gaps of any length
     - no effect on the decisions
