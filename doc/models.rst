Models
======

The stager's behaviour at its ports is given twice: in words by the interface
specification, and as a program by the reference model in
``model/stager_model.py``. Two Murphi models check the link protocol and the
scoreboard pipeline, which carry the ordering and ownership rules of the
design, and a cycle model of the credit loop checks the queue depth against
the ring rate. ``make model`` runs all of them outside CI. It needs the
``rumur`` package and a C compiler, and takes about six minutes with four
threads.

Reference model
---------------

``model/stager_model.py`` holds a class ``Stager`` whose ``step()`` is one
rising edge of ``clk``. The ring beat and the descriptor given to ``step()``
are sampled at that edge, and it returns the registered outputs that follow
it. The model keeps the SRAM contents of one buffer pair as 512-bit beats and
builds every output row from them, so the rows it gives are the expected
``array_data`` values, transposed rows included. It uses only the Python 3.11
standard library.

.. list-table::
   :header-rows: 1

   * - Call or field
     - Use
   * - ``Stager(transpose_depth=16)``
     - A stager after power-up, with the core reset flag set.
   * - ``step(header, data, descriptor)``
     - One edge. ``header`` and ``descriptor`` are ``Header`` and
       ``Descriptor`` objects, their encoded integers, or ``None``. Returns
       ``Outputs``.
   * - ``core_reset(cycles)``
     - A core reset alone. SRAM contents are kept.
   * - ``register_access(write, address, data)``
     - A register request for this node. Returns status and read data.
   * - ``ring_packet(command, data)``
     - A packet on ``cfg_in``. Returns the packet on ``cfg_out``, passed on
       or answered.
   * - ``acknowledge_reset()``
     - The node's reset acknowledge reaches the core, which clears its flag.
   * - ``rows_out``, ``released``, ``status``, ``error_info``,
       ``issued_rows``, ``credits_returned``
     - What has been seen so far: rows with their origin and edge, release
       reports, and the registers.
   * - ``Bench``
     - A link partner that spends its credits three edges after they are
       driven and an engine that offers descriptors while ``desc_ready`` is
       high. The scenarios and self-checks use it.

``python3 model/stager_model.py --scenario NAME`` prints the expected row
sequence of a small scenario (``reuse``, ``arrival-order``, ``generations``,
``transposed``): one line a row with its edge, tag, generation, buffer, row,
lane and the low 64 bits of its data, then the release reports and
``STATUS``. ``python3 model/stager_model.py --self-test`` runs ten checks of
concrete outcomes and exits 1 if any fails. All ten pass. The latency check
was also run once against a deliberately wrong expectation (10 cycles
instead of 11) and failed as it should.

The model's timing follows the latency budget of the architecture plan. The
testbench compares order, data, credit counts, release reports and status
with the model, and uses the edges below only where a figure or a rule of
this document names them.

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - Beat taken at the ring port
     - ``p``
   * - Earliest SRAM write and commit
     - ``p + 3``
   * - Tag popped by ``credit_return``
     - ``p + 5``
   * - Count update, pick and first row registered
     - ``p + 6``
   * - Credit on ``credit_return``
     - ``p + 7``
   * - Credit registered by the link partner
     - ``p + 8``
   * - Next beat on that credit at the port
     - ``p + 10``
   * - Row registered by the sequencer
     - ``s``
   * - SRAM read, writes to that buffer blocked in this cycle
     - ``s + 3``
   * - ``credit_release`` for the last row of a releasing descriptor
     - ``s + 1``
   * - Row on ``array_data``
     - ``s + 5``
   * - Column ``j`` of a transpose pass whose last read is at ``s``
     - ``s + 6 + j``
   * - ``skid_half`` acts on the sequencer
     - ``p + 6`` for the beat taken at ``p`` that brings the queue to 16,
       and 4 edges after the write that takes it below 16
   * - Descriptor taken at the west port reaches the queue
     - 2 edges later

The reference model leaves out the register ring's timing: the two-cycle
slots of a packet, the request and acknowledge handshake, the busy status of
a second request while a core access is open, and a reset of the ring node
alone. A core reset is one call, so ``ring_valid`` during the reset is not
modelled. Slices are not modelled one by one, since all eight see the same
writes and reads.

Message model of the link
-------------------------

``model/murphi/link.m`` holds the link partner, the engine, one slice, the
credit return, the scoreboard and the sequencer as agents that exchange
messages: ring beats spending credits, commits, credits, descriptors, row
reads on their way to the SRAMs, release reports, and the core reset, which
clears the link partner's credits too. A program plans chunks into rows. The
link partner sends a chunk's beats only once every chunk that held those rows
before has been reported released, and the engine sends one or two
descriptors for each chunk, the last with release. The slice writes waiting
beats in any order and commits them in arrival order. Each message that a
state does not expect ends the run with an error: a beat without a credit, a
credit beyond the 2 owned, a release report for a chunk not sent, a beat for
a complete or resident generation, and two ready chunks without an oldest.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Size
   * - Tags and generations
     - 2 and 2
   * - Credits, equal to the skid queue depth
     - 2
   * - Rows
     - 2
   * - Beats a chunk
     - 1 (generation 0) or 2 (generation 1)
   * - Passes a descriptor
     - 1 (tag 0) or 2 (tag 1)
   * - Descriptors a chunk
     - 1 or 2, chosen by the program
   * - Descriptor queue and places an entry
     - 2 and 2
   * - Reads on their way to the SRAMs
     - 1
   * - Core resets a run
     - 1, at any state

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership
     - A row is written only when it holds no data of a chunk that is not
       released and no read of it is on its way.
   * - Data
     - A picked chunk has every beat written, every read finds its own
       chunk's data, and a counted beat is always written.
   * - Order
     - The picked chunk is the one whose first beat arrived first among the
       ready chunks, checked against a record of arrival kept for both
       generations of each tag. Commits and counts follow arrival order
       while writes complete in any order.
   * - Credits
     - Outside a reset, the link partner's credits and the beats not yet
       committed add up to the credits owned.
   * - Deadlock
     - From every state, a state can be reached in which every descriptor
       has issued and every chunk is released (rumur's ``liveness``). A state
       with no rule enabled is an error.

The model leaves out time, so it covers every order in which messages can
meet but not a cycle count. One slice stands for eight, because all slices
see the same writes and reads in the same cycles. Write slots and bank
conflicts are covered by letting any waiting beat be written at any time.
Transposed issue, the descriptor ready loop, errors by a faulty link partner,
the register ring and more than one reset a run are left out. Each slot (tag
and generation) keeps one chunk shape, which keeps the run within five
minutes, and the four slots together hold both sizes and both pass counts. With
free shapes the state space passed 100 million states without finishing. A
deadlock that needs no reset is still found, because the state after the
reset is the initial state. The link partner interleaves the beats of its
chunks freely, and a partner that sends chunks strictly in plan order was
not modelled.

Scoreboard pipeline model
-------------------------

``model/murphi/scoreboard.m`` is one rule a clock cycle. Its inputs in a
cycle are up to two beats counted in arrival order (lanes), a descriptor
taken at the west port, and whether the cycle is a write slot given up under
``skid_half``. A cycle of the model does the following, in this order:

1. The sequencer registers its row, unless the cycle is a write slot or, for
   an untransposed row, in the transposed drain gap.
2. The counts take the lanes. The first beat of a chunk stamps its age
   behind the chunks of the lower lanes.
3. A head whose last row issued is released or kept resident, and its next
   descriptor is promoted.
4. The oldest ready chunk is picked with the counts and promotions of the
   same cycle.
5. One queued descriptor moves into its entry, the west register enters the
   queue, and ``desc_ready`` is registered for the next cycle.

These are the only stalls and bypasses in the model.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Size
   * - Tags and generations
     - 2 and 2
   * - Lanes a cycle
     - 2
   * - Rows a chunk
     - 1 (generation 0) or 2 (generation 1)
   * - Passes
     - 1 (tag 0) or 2 (tag 1)
   * - Descriptors a chunk
     - 2 (tag 0) or 1 (tag 1)
   * - Transposed chunks
     - tag 1, generation 1
   * - Drain gap after a transposed chunk
     - 2 cycles
   * - Descriptor queue, west register, places an entry
     - 2, 1 and 2

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - No empty cycle
     - After a pick, a row issues in the next cycle unless it is a write
       slot or the drain gap. When a head issues its last row and the next
       descriptor of its tag is complete, a row issues in the next cycle if
       that descriptor is in the entry, or has spent a whole cycle as the
       oldest queued descriptor.
   * - Order
     - As in the link model, with several first beats in one cycle.
   * - No lost descriptor
     - A descriptor that reaches a full queue is an error, and from every
       state every descriptor can issue and every chunk be released.
   * - Counts
     - A row issues only from a complete chunk, and no beat arrives for a
       complete or resident generation.

The model leaves out data, rows and credits: the lanes are an input. A write
slot may fall in any cycle, which covers one slot in four while
``skid_half`` is seen. The drain gap is two cycles, the transpose passes
(``16/D`` reads of a block) are not modelled, and the descriptor path has one
register where the design has two. Resets, ``CONTROL.issue_enable``, over-count
and bad descriptors are left out. Each slot keeps one chunk shape. Letting
every chunk take two descriptors gave 22 million states, whose liveness
proof did not finish in 15 minutes.

Credit loop
-----------

``model/credit_loop.py`` is a cycle model of one slice's write path and the
credit loop at full size: 32 credits and skid queue entries, writes of up to
four beats a cycle, one a bank and oldest first, into banks of the buffer that
is not read in that cycle, entries that retire in arrival order a cycle after
their write, one credit a cycle from a pending counter, the edges of the table
in the reference model section, and the write slots of decision 12 while
``skid_half``, raised by 16 entries, is seen. ``--half-delay N`` sets the
registers between the queue count and the empty slot, five as in the RTL,
and ``--partner-delay N`` adds ``N`` cycles to the partner's turnaround.

The model runs two workloads, with beats row by row and banks 0 to 3. In the
first the ring and the array run at full demand, and rates are taken over
8,000 cycles after 2,000. The second follows the testbench's run that reads
the filling buffer. It sends 56 chunks of 16 rows back to back into one
buffer, reads each in three passes as soon as its own beats are counted, and
takes rates over the window from the first row of chunk 12 to that of chunk
52.

.. list-table::
   :header-rows: 1

   * - Figure
     - Separate buffers
     - Shared, full demand
     - Shared, filling buffer
   * - Ring beats per cycle
     - 1.000
     - 1.000
     - 1.000
   * - Rows per cycle
     - 1.000
     - 0.750
     - 0.750
   * - Most skid queue entries in use
     - 0
     - 22
     - 22
   * - Most beats sent and not yet credited
     - 
     - 
     - 30

The credit round trip measured with one credit is 10 cycles, and a one-row
chunk without contention gives its first row 11 cycles after its last beat,
both as the plan's budget has them. In both shared workloads 32 credits
sustain one beat a cycle, and 3 rows issue in every 4 cycles. The
filling-buffer figures equal those of the testbench's run, and so do its
rates with a slower partner (0.985 and 0.970 beats a cycle with
``--partner-delay 1`` and ``2``). That workload has no spare cycle in the
loop, and ``--half-delay 6`` and ``7`` also give 0.985 and 0.970 beats a
cycle, while 3 and 4 give 1.000. At full demand ``skid_half`` stays high once
raised, and every delay from 3 to 10 gives 1.000, with the queue peaking at
20 to 27 entries. With the ``skid_half`` threshold kept at half the depth, the smallest
depth that sustains 1.0 is 23 at full demand, where depths 16 to 22 give
0.667 to 0.941, and 31 with the filling buffer. The figures come from
``python3 model/credit_loop.py``, ``--sweep``, ``--half-delay N`` and
``--partner-delay N``.

After a long stall, in which the array read the buffer being filled, the
queue stands at 19 to 22 entries. When the reads stop, it drains three beats
a cycle net, and each later chunk issues as soon as it is complete. The table
gives the last-beat to first-row latency over the 16 phases at which the
stall can end.

.. list-table::
   :header-rows: 1

   * - Rows a chunk
     - First chunk after the stall
     - Later chunks
   * - 1
     - 13 to 15
     - 11 to 13
   * - 4
     - 11 to 15
     - 11
   * - 16
     - 11
     - 11

The first chunk's beats wait behind the standing queue, which is contention
in the sense of the interface specification. From the next chunk on, chunks of
4 and 16 rows take 11 cycles. A later one-row chunk can take 13 cycles,
because the read of the chunk before it blocks one cycle of writes and a beat
written from the queue is committed a cycle after its write. That wait for a
write slot is contention too.

Results
-------

``make model`` gave these results with four threads (``rumur --threads 4
--pack-state off --deadlock-detection stuck``, the verifier compiled with
``cc -O2 -mcx16``). Times are the spread over several runs on one machine.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Memory
     - Result
   * - ``link.m``
     - 4,823,170
     - 160 to 174 s
     - 413 MB
     - no error, liveness proved
   * - ``scoreboard.m``
     - 960,290
     - 180 to 212 s
     - 74 MB
     - no error, liveness proved
   * - ``stager_model.py --self-test``
     - 
     - 0.3 s
     - 
     - 10 of 10 pass
   * - ``credit_loop.py --sweep``
     - 
     - 3 to 6 s
     - 
     - figures above

``make model-counterexamples`` sets each rejected rule below in turn and
requires its counterexample. All six are found, in 4.5 minutes together.

Counterexamples and bench cases
-------------------------------

Each case below gives the sequence found by the model at its size, then the
testbench case at full size that covers it.

Descriptor of a later chunk ahead of a release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``link.m`` with ``ENGINE_MAY_RUN_AHEAD``: deadlock, found after 27 million
states.

1. Chunk A (tag 0, generation 0) is planned in row 0, chunk B (tag 0,
   generation 1) in rows 0 and 1, so B must wait for A's release.
2. The engine sends B's descriptor, then A's beat is written and counted.
3. B's descriptor becomes the head of entry 0, and A's descriptor, with
   release, is taken after it and becomes the next.
4. B's beats wait for A's release report, and A waits behind B in its entry.
   Tag 1's two chunks are held the same way. No rule can fire.

Bench case: chunk A (tag 0, generation 0, one row at row 0 of buffer 0) is
sent and counted. Descriptors are taken in this order: B (tag 0, generation
1, rows 4 and 5, release), then A (release). B's beats are held back for 200
cycles, in which no row of tag 0 may issue and ``STATUS`` must stay 0. Then
B is sent, and B's two rows must issue before A's row.

Release report before the last read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``link.m`` with ``RELEASE_AT_LAST_ISSUE``: ownership error after 239,497
states.

1. Chunk A (tag 1, generation 0, one beat in row 1, two passes) is read
   once, with release.
2. The beat is written and counted, and the descriptor is picked.
3. Pass 0's read reaches the SRAM. Pass 1's read is issued, and the release
   report goes out at once.
4. The link partner takes the report, plans the next chunk of tag 1,
   generation 0 in row 1, and its beat is written while pass 1's read of
   row 1 is still on its way.

Bench case: chunk A (tag 1, generation 0, one row in buffer 0) is read with
two passes and release. The bench's link partner sends the next chunk of
tag 1, generation 0, into the same row on the first edge that the release
report allows. Both passes of A must carry A's data, and ``credit_release``
must rise exactly four edges before A's last row appears on ``array_valid``.

Initial credits while the partner is in reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``link.m`` with ``STAGER_MAY_LEAVE_RESET_FIRST``: credits not conserved,
after 5,106 states.

1. A core reset puts both the stager and its link partner in reset.
2. The stager leaves reset first and drives its initial credits, which the
   partner, still in reset, does not count.
3. The partner leaves reset with no credits, and the link never carries a
   beat again.

Bench case: a core reset in mid-traffic, with the bench's link partner
leaving reset at the edge at which the core domain does. Exactly 32 pulses
must appear on ``credit_return`` after the reset, the first at the first
edge after the core domain leaves reset, and none while it is in reset.

Queue move blind to a place freed in the same cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scoreboard.m`` with ``MOVE_SEES_REGISTERED_ROOM``: empty cycle after
153,679 states. Chunk X is tag 0, generation 0 (one row) and chunk Y is
tag 0, generation 1 (two rows), both complete in cycles 1 and 2.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Events
   * - 2
     - X1 (X, no release) taken.
   * - 3
     - X2 (X, release) taken. X1 enters the queue.
   * - 4
     - X1 moves into entry 0. X2 enters the queue.
   * - 5
     - X2 moves into entry 0. X1 is picked.
   * - 6, 7
     - Write slots. Y1 (Y, no release) and Y2 (Y, release) taken.
   * - 8
     - X1's row issues, X2 is promoted and picked. Y1 stays in the queue,
       because the entry held two at the start of the cycle.
   * - 9
     - X2's row issues and releases X. Y1 moves into the entry too late
       for the pick.
   * - 10
     - No row issues, although Y1 had waited a whole cycle at the head of
       the queue with its chunk complete.

Bench case: chunks X (tag 0, generation 0, one row) and Y (tag 0,
generation 1, two rows) are complete, and no other tag has descriptors. The
descriptors X, X with release, Y, and Y with release are offered back to
back. The six rows X, X, Y0, Y1, Y0, Y1 must appear on six consecutive
cycles.

First beats of two chunks in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scoreboard.m`` with ``AGE_IGNORES_LANE_ORDER``: ready chunks without an
oldest, after 17,904 states.

1. In cycle 1 the first beats of P (tag 0, generation 0, one row) and Q
   (tag 1, generation 1, two rows) are counted in lanes 0 and 1.
2. Their descriptors reach the heads of entries 1 and 0 in cycles 4 and 5.
3. In cycle 6 Q's second beat is counted and both chunks are ready, but each
   was stamped younger only than the chunks counted before the cycle, so
   neither is older.

Bench case: the array reads buffer 0 continuously from a resident chunk
with four passes, and a one-row chunk of another tag fills the skid queue to
``skid_half``. Then the beats of two one-row chunks A (tag 2) and B (tag 3)
into buffer 0 are sent as A bank 0, B bank 1, A bank 1, B bank 0, A bank 2,
B bank 3, A bank 3, B bank 2, so that the first beats of A and B are written
in the same write slot and committed together. Both are read once with
release. A's row must issue before B's.

Ready that ignores descriptors on their way
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scoreboard.m`` with ``READY_IGNORES_DESCRIPTORS_ON_THE_WAY``: descriptor
lost, after 2,845 states. X and Y are tag 0, generations 0 and 1, and Z is
tag 1. All are complete by cycle 2.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Events
   * - 2 to 5
     - X, X with release, Y and Y with release are taken, one a cycle.
       Both X descriptors reach entry 0, which is then full.
   * - 6
     - Write slot. Z is taken, because ``desc_ready`` counted only the
       queue, which held one. Y with release enters the queue, which is
       now full with both Y descriptors.
   * - 7
     - Z leaves the west register for the full queue and is lost.

Bench case: entry 0 is filled with two descriptors for a chunk of tag 0
that is not sent. The engine then offers 7 more descriptors of tag 0, one of
tag 1 whose chunk is complete, and 4 more of tag 0, with ``desc_valid`` high
in every cycle. ``desc_ready`` must fall before the queue overflows, the tag
1 descriptor must issue first, and once the tag 0 chunk is sent all 13 of
its descriptors must issue.

Shared-buffer rate and latency after a stall
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the credit loop model. Bench case: the two runs of the sustained
workload in which reads and writes share one buffer, one with the reads queued
ahead of the writes and one that reads the filling buffer (Verification,
Coverage). ``shared_ring_beats_per_cycle`` and ``shared_rows_per_cycle`` give
the worse of the two. After the first run, and after the stall of
``bank_conflict``, a one-row chunk into the other buffer is sent 10 cycles
after the reads end, and it must take at most 12 cycles from its last beat to
its first row.

Decisions
---------

These rules were decided while building the models. They complete the
interface specification where it was silent or could be read two ways.

1. ``credit_release`` for a releasing descriptor is driven at edge ``s +
   1``, where ``s`` is the edge at which the sequencer registers the last
   read of its last pass (for a transposed chunk, the last read of its last
   block).
2. A descriptor for a chunk that takes rows, or a tag generation, still held
   by an earlier chunk must follow that chunk's release descriptor in the
   engine's program order. Descriptors of one tag issue in the order taken,
   so a descriptor taken ahead of the release it depends on blocks that
   release forever.
3. The first of the 32 initial credits is driven on ``credit_return`` at the
   first edge after the core domain leaves reset. The link partner's credit
   count must be out of reset by then, or the credits are lost. The minimum
   reset width of four cycles is longer than any message's time on the
   wires, so nothing sent before a core reset arrives after it.
4. A place in an entry counts as free for the queue move in the cycle in
   which its head issues its last row, so that a one-row chunk read by
   back-to-back descriptors issues with no empty cycle.
5. Beats counted in one cycle are stamped in arrival order: a chunk whose
   first beat is in a lower lane is older than one whose first beat is in a
   higher lane.
6. ``desc_ready`` is high only if the queue's free places, less the
   descriptors taken and not yet in the queue, are at least one more than
   the number of edges by which ``desc_ready`` lags the queue. The reference
   model computes it at the queue with a lag of two edges, so it requires
   three.
7. The promise that a chunk read again follows with no empty cycle holds
   for the next descriptor of the entry, and for a queued descriptor that
   has spent a whole cycle as the oldest in the queue. A descriptor behind
   older ones of other tags may leave one empty cycle, since one
   descriptor moves a cycle. Short chunks are re-read through the passes
   field instead.
8. A beat has no credit when the credits driven on ``credit_return`` since
   the core reset, less the beats taken, are zero. Counting beats taken and
   not yet written, as the interface specification reads, cannot reach 32
   while four writes a cycle drain the queue, so a partner sending ahead of
   its credits would go unseen.
9. Every descriptor of a chunk gives the chunk's full row count. A chunk is
   ready when its count equals four times the row count, so a descriptor
   for part of a chunk is either dropped for over-count or, as the next of
   its entry, makes the chunk complete early and stops its later beats.
10. ``ISSUED_ROWS`` counts rows read by the sequencer, so a transposed block
    at depth 8 counts twice.
11. The ``D`` columns of each transpose pass leave ``output_stage`` on
    consecutive edges from 6 edges after the pass's last read, which is the
    timing of finding R5 of the design review (issue + 21 to + 36 at depth
    16). An untransposed row is registered only at an edge ``s`` with
    ``s + 5`` later than the last column, which leaves ``D`` empty slots
    after a transposed chunk.
12. The write slot under ``skid_half`` is the first cycle in which the
    sequencer sees ``skid_half``, and every fourth cycle after it while
    ``skid_half`` stays high, because the two-bit slot counter waits at 3
    while ``skid_half`` is low. ``skid_half`` counts beats that have reached
    the slice input register and are not yet written, and written beats held
    behind an older one.

The release report of decision 1 leaves one edge after the sequencer
registers the last read (Interface, Release report), since the beat that a
partner sends in answer still needs four registers to reach an SRAM, which
the read reaches two edges after the report. The interface specification
settles two of the decisions differently, and the RTL follows it. A place
freed in an entry is taken by the queue from the next cycle, so a descriptor
that was not yet in its entry can leave one empty cycle, as decision 7
already allows. A beat has no credit when 32 beats are taken and not yet
counted (Interface, Credits), which drops every beat beyond the 32 that the
queues can hold but does not see a partner that runs ahead of its credits
while the queues drain.
