Design review
=============

The plan was reviewed by working concrete cases through it step by step. Each
row below is a fault that such a case showed, with the fix that the plan now
carries and the test or run that covers it. Rows R1 to R12 come from the
review of the plan before design work began, rows S1 to S5 from the review of
the changed architecture, and row W1 from the testbench's workload. Bench runs
are named by their ``+test`` argument, and layout runs by their record in
``runs/``. A run that does not exist yet is marked planned.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Shared buffer with one write in each empty slot. Every read takes all
       four banks, so the skid queue drains one beat in four cycles, the
       credits run out and the ring falls to 0.25 beat a cycle.
     - serious
     - Up to four writes a cycle, one a bank, oldest first, and a goal of
       1.0 for ``shared_ring_beats_per_cycle``.
     - bench workload (shared window), ``model/credit_loop.py``
   * - R2
     - The credit loop is 10 cycles, not 9. In shared issue a beat also
       waits behind half the queue and the ``skid_half`` delay, so 16
       credits hold the ring at 0.6 to 0.94 beat a cycle.
     - serious
     - Credits, skid queue and tag FIFO of 32, the 10 + 16 + 6 that the
       loop needs at one beat a cycle.
     - bench workload (both shared runs), ``model/credit_loop.py``
   * - R3
     - After a write stall, a queue that drains one beat a cycle while one
       arrives each cycle stands at six entries, and a later chunk without
       contention takes 17 cycles to its first row.
     - serious
     - The four-bank drain empties a standing queue within a few cycles
       once its buffer is free.
     - bench bank_conflict (latency right after the stall), workload
   * - R4
     - A chunk is read four times with release clear. Each further
       descriptor waits at the west port until the entry frees, which
       leaves three empty slots a reuse and gives 0.991 row a cycle (0.88
       with 16-row chunks).
     - serious
     - Two descriptors an entry, the second taking over in the cycle of the
       first's last row.
     - bench workload and desc_queue (reuse through passes and
       descriptors)
   * - R5
     - A transposed chunk's output rows occupy the output stage from issue +
       21 to issue + 36, while a direct chunk issued right after reaches it
       at issue + 21. At depth 8 half of each block is lost, and a one-row
       transposed chunk never fills.
     - serious
     - The sequencer reads each block 16/depth times with a pass index and
       leaves the drain slots empty before a direct row. Depth is 8 or 16,
       and transposed descriptors cover whole 16-row blocks.
     - bench transpose; a depth-8 build passed workload, transpose, random
       and core_reset in the four-state simulator but is not in CI
   * - R6
     - A 16 × 16 array written by rows frees no row until its 16th column
       is read, so it delivers 16 rows in 32 cycles, half the required
       rate.
     - serious
     - The array alternates its layout from block to block, so it loads one
       block while it drains the last.
     - bench workload (``transposed_rows_per_cycle``)
   * - R7
     - Chunk A of tag 9 waits to issue while the partner, holding credits,
       sends chunk B of tag 9. B's first beat takes the count to 5 of 4, so
       A is never ready and every later descriptor hangs behind it.
     - serious
     - A generation bit in header and descriptor, a count for each
       generation, and a sticky error for a beat that cannot belong.
     - bench arrival_order and errors, Murphi model ``link.m``
   * - R8
     - ``desc_ready`` cannot be formed from busy bits 540 um away within
       400 + 400 ps, so it must be registered, and descriptors offered in
       the three cycles before it falls have nowhere to wait.
     - serious
     - A central descriptor queue of eight with a registered ready formed
       from its free space.
     - bench desc_queue
   * - R9
     - A core reset alone with 12 beats in flight clears them, then 16
       initial credits go out while the partner still holds 4, and the 17th
       beat overflows the queue. A register write during the core reset is
       taken, never acknowledged, and lands after the reset.
     - serious
     - The core reset also clears the partner's credit count. The register
       ring node answers core register accesses with an error status during
       the core reset and abandons an open handshake.
     - bench core_reset and reg_reset
   * - R10
     - About 1,600 endpoints a slice sit a few ps above zero hold slack at
       5 ps of uncertainty. At 10 ps each needs a cell, against the 780
       that 3% of 26,000 instances allows.
     - serious
     - The base flow's hold margin and slew target are set from the first
       routed run's histograms, so that the ECO's work fits within 3%.
     - run slice-09 (histograms of the routed slice); planned: the ECO
       revision and the top's histograms
   * - R11
     - After reset, the initial credits and the first returned credit fall
       in the same cycle on a one-credit pulse, and one credit is lost.
     - minor
     - A pending-credit counter drives ``credit_return``.
     - bench core_reset (32 credits after reset), every run (all credits
       back at the end)
   * - R12
     - Two M6 bands of 25 um in a slice 151 um tall hold 781 of 2,359
       tracks, five short of a third.
     - minor
     - Each band is at least 25.2 um, with its edges on the track grid.
     - floorplan check in CI (``scripts/check_floorplan.py``)
   * - S1
     - A younger beat for a free bank is written before an older beat that
       waits for a busy buffer. Commits carry no identity, so the older
       chunk is counted complete before its last beats are written, and
       stale data would issue.
     - serious
     - Writes may finish in any order, but a written entry is held until
       every older entry is written, and commits are reported in arrival
       order. Held entries count toward ``skid_half``.
     - bench commit_order
   * - S2
     - Credits return on the SRAM write, so nothing tells the ring sender
       when a chunk's rows or a tag's generation may be used again.
     - serious
     - A release report on ``credit_release`` and ``credit_release_tag`` at
       the west edge after the released chunk's last row. Rows and
       generations are reused only after it.
     - bench arrival_order (rows and generations reused on the report)
   * - S3
     - Descriptors repeated for a chunk whose beats arrive late stand at
       the head of the central queue and block chunks that have already
       arrived.
     - serious
     - A passes field (1 to 4) lets one descriptor cover every read of a
       chunk, and the queue dispatches past a descriptor whose entry is
       full while keeping the order within each tag.
     - bench desc_queue (a late chunk must not block a later tag)
   * - S4
     - A (tag 0, generation 0), B (tag 1) and C (tag 0, generation 1) start
       to arrive in that order and must issue as A, B, C. With one age a
       tag, C inherits the age of A, which is still resident, and issues
       before B.
     - serious
     - The age matrix orders all 64 tag and generation pairs by their first
       counted beat.
     - bench arrival_order, Murphi model ``scoreboard.m``
   * - S5
     - After a short core reset, a register write answered with an error
       still takes effect, and a very short core reset is never seen by the
       register ring node.
     - serious
     - The core holds a reset flag until the node acknowledges it with its
       request low, and ignores register requests until then.
     - bench core_reset (a short core reset during an open register
       write)
   * - W1
     - Compute reads the buffer that is filling, each chunk as soon as its
       own beats are counted. Five registers lie between the queue count and
       the empty slot, and the free-running slot counter adds up to three
       cycles more, so the queue outgrows what 32 credits cover. With a
       partner at the specified turnaround the ring falls to 0.970 beat and
       0.727 row a cycle.
     - serious
     - The slot counter waits at 3 while ``skid_half`` is low, so the first
       cycle in which the sequencer sees ``skid_half`` leaves its slot
       empty. The loop then fits the 32 credits with no spare cycle.
     - bench workload (reads of the filling buffer),
       ``model/credit_loop.py``
