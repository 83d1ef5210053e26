Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan.
Each finding below was worked through as a concrete case, and the plan was changed before the RTL
was written. A second reading of the plan gave cases S1 to S3. The last column names the bench run
or flow run that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One mask latch for two sectors in flight. Sector A at mask 1111, then B at 0011: B's first
       beat arrives while A's last window is still detected, so A's tail loses lanes 2 and 3.
     - high
     - The mask is sampled on a sector's first beat, kept with its window buffer half and carried
       with a sector-start marker to every unit's lane enables.
     - bench ``masks`` (both orders)
   * - R2
     - Alignment counted in cycles slips at bubbles, so decisions repeat or skip and residuals pair
       a sample with another position's decision.
     - high
     - Everything is aligned in positions. The shifted-out column and the path metrics of one step
       pass the same valid-qualified tree stages. Whitened samples wait in a FIFO that is read
       once per decision.
     - bench ``stalls``, ``stalls_long``
   * - R3
     - The end-of-sector flush gives N+1 bits, and a sector shorter than 48 positions emits cleared
       bits.
     - high
     - One bit is shifted out per step from position 48 on, then ``min(N, 48)`` bits are flushed.
     - bench ``lengths`` (2, 46, 48, 50, 1024, 1026), ``workload`` (32,768)
   * - R4
     - A synchronous reset never reaches flops behind closed clock gates, so metrics, sums and a
       held output beat stay stale.
     - high
     - The synchronized reset is ORed into every gate enable. A core reset clears the output beat.
       No port accepts or offers a transfer during its reset.
     - four-state reset simulation ``scripts/xcheck.sh``; bench ``core_reset``
   * - R5
     - The two-read power target was met only inside an estimator pass.
     - high
     - Power runs are whole back-to-back sectors with the estimator on for 4,096 positions of each.
       Lane isolation and gating cut the fixed share.
     - power script on ``workload``, ``two_reads``, ``idle``, at placement and on the routed
       database of the release run at commit 775f9ff: idle 4.9%, two reads 64.8% against 65% (65.9%
       on v7, closed by the clock tree's leaf, delay-buffer and dummy-load steps)
   * - R6
     - Isolation by input lane leaves an unused lane's row switching, seven multipliers instead of
       three at two reads.
     - medium
     - A product is live only when its row and column lanes are both used; an unused lane's
       whitened output is zero.
     - bench ``two_reads``, ``masks``; two-read power run; ``make lane-gating``, which counts clock
       edges at unused lanes' gates, checks each of the 122 gates in some run and catches both
       surviving mutants
   * - R7
     - The ACS budget left out setup time and derates.
     - medium
     - Budgets are slack in the full sign-off setup: at least -55 ps after placement, positive at
       sign-off.
     - placement timing report at SS (run place-4: +60.2 ps); sign-off of the release run at commit
       775f9ff, setup +11.5 ps at SS without a threshold-voltage swap
   * - R8
     - Straps on M5 and M6 take a fifth of two signal layers.
     - medium
     - M1 and M2 rails and an M8 and M9 mesh joined by via stacks, nothing on M3 to M7.
     - floorplan check (passes); supply-short and grid checks on the floorplan database of run v8;
       sign-off of the release run at commit 775f9ff: no signal net above M7, static drop 2.49% on
       VDD and 2.66% on VSS
   * - R9
     - A notch made only of blockages gives a hand-off LEF that covers the data converter.
     - medium
     - The hand-off LEF gives the L as its outline, with no obstruction in the notch.
     - check of the written views in ``make views`` (the release run at commit 775f9ff): one
       ``OVERLAP`` polygon of the L, no obstruction or pin in the notch, nothing drawn in the notch
       of the GDS
   * - R10
     - A core reset during the acknowledge of a ring read clears the held data while the ack is
       still crossing, so the ring takes zero data without an error. A short reset can repeat an
       access.
     - medium
     - The core side completes or refuses each access as a unit. It keeps the handshake running in
       reset, never drops an ack early and never repeats an access. The ring reports only refused
       accesses as errors.
     - bench ``core_reset``
   * - S1
     - Back-to-back ring frames overrun the single handshake, and the second write is lost
       silently.
     - high
     - A frame that arrives while an access is open is dropped and reported ``BUSY``; the open
       access keeps its address and data.
     - bench ``registers``
   * - S2
     - After a core reset in mid-sector the DMA resumes mid-sector, and the block takes that beat as
       a first beat.
     - medium
     - The specification requires the DMA and the decoder to abandon their sector on a core reset.
       The block takes the next beat as a sector's first beat.
     - bench ``core_reset``
   * - S3
     - The estimator restarts at every sector, so firmware can read results that mix two sectors.
     - high
     - The estimator starts only on ``EST_START`` and holds its results until the next one.
     - bench ``registers``, ``workload``
