Interface
=========

The operand stager takes 512-bit beats of peer weight and activation shards
from the collective ring, writes them into double-buffered operand SRAMs in
eight slices, and issues 2,048-bit rows to the matrix array. This document
gives everything that can be seen at the ports of the top level ``stager``
and of the slice partition ``stager_slice``, and the registers reached over
the register ring. Times are in cycles of ``clk`` unless stated otherwise.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Core clock, 1.0 GHz. Every port except the register ring and the
       resets is synchronous to its rising edge.
   * - ``rst_n``
     - Core reset, active low, asynchronous at the port. It is synchronized
       into ``clk`` by two flops, so it must stay low for at least four
       ``clk`` cycles with the clock running.
   * - ``reg_clk``
     - Register ring clock, 100 MHz, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - Register ring reset, active low, asynchronous at the port,
       synchronized into ``reg_clk`` by two flops. Minimum width four
       ``reg_clk`` cycles.

Every control register (valid bits, states, counters and pointers) is reset
synchronously from its own domain's synchronizer. Data registers whose
contents a valid bit qualifies are not reset.
If the synchronizer's first flop samples ``rst_n`` high at edge ``e``, the
core domain leaves reset at edge ``e + 2``. A beat is first taken at edge
``e + 2``, ``credit_return`` is first high after edge ``e + 3``, and
``desc_ready`` after edge ``e + 4``. The register ring domain likewise takes
its first flit at edge ``e + 2`` of ``reg_clk``, with ``e`` counted from its
own synchronizer. Transfers offered at a port before its domain has left
reset are ignored, as described for each port below.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``ring_valid``
     - in
     - 1
     - clk
     - A ring beat is offered in this cycle.
   * - ``ring_header``
     - in
     - 32
     - clk
     - Chunk header of the beat (format below).
   * - ``ring_data``
     - in
     - 512
     - clk
     - Beat data. Bits ``[64k+63:64k]`` go to slice ``k``.
   * - ``credit_return``
     - out
     - 1
     - clk
     - One ring credit is returned in each cycle in which it is high.
   * - ``credit_release``
     - out
     - 1
     - clk
     - A chunk was released in this cycle (see Release report).
   * - ``credit_release_tag``
     - out
     - 6
     - clk
     - ``{generation, tag}`` of the released chunk, valid with
       ``credit_release``.
   * - ``desc_valid``
     - in
     - 1
     - clk
     - A tile descriptor is offered.
   * - ``desc_data``
     - in
     - 64
     - clk
     - The descriptor (format below).
   * - ``desc_ready``
     - out
     - 1
     - clk
     - The stager takes a descriptor at a rising edge at which both
       ``desc_valid`` and ``desc_ready`` are high. Registered.
   * - ``array_valid``
     - out
     - 8
     - clk
     - Bit ``k`` marks a valid 256-bit row part on slice ``k``'s lanes.
   * - ``array_data``
     - out
     - 2048
     - clk
     - Row data. Bits ``[256k+255:256k]`` come from slice ``k``.
   * - ``cfg_in_valid``
     - in
     - 1
     - reg_clk
     - A register ring flit is present on ``cfg_in``.
   * - ``cfg_in``
     - in
     - 16
     - reg_clk
     - Register ring flit from the previous node.
   * - ``cfg_out_valid``
     - out
     - 1
     - reg_clk
     - A flit is present on ``cfg_out``.
   * - ``cfg_out``
     - out
     - 16
     - reg_clk
     - Register ring flit to the next node.
   * - ``scan_en``
     - in
     - 1
     - all
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in``
     - in
     - 54
     - all
     - Scan chain inputs (see Scan).
   * - ``scan_out``
     - out
     - 54
     - all
     - Scan chain outputs.

Every output is driven from a register. Every input is registered before it
is used, except the resets, which pass through their synchronizers.

Ring ingress
------------

Beat transfer
~~~~~~~~~~~~~

A beat is taken at every rising edge of ``clk`` at which ``ring_valid`` is
high and the core domain is out of reset. There is no ready signal. The
sender must hold a credit for each beat that it sends.

Header format
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[3:0]``
     - peer
     - Sending peer. Recorded with a beat error, otherwise not used.
   * - ``[8:4]``
     - tag
     - Chunk tag (K-slice chunk), selects one of 32 scoreboard entries.
   * - ``[9]``
     - generation
     - Generation of the chunk within its tag.
   * - ``[10]``
     - buffer
     - Operand buffer 0 or 1.
   * - ``[18:11]``
     - row
     - Row address in the buffer, 0 to 255.
   * - ``[20:19]``
     - bank
     - Bank, that is the 64-bit word of the row, 0 to 3.
   * - ``[31:21]``
     - reserved
     - Ignored.

Each slice holds 256 bits of every row as four 64-bit words, one a bank. A
beat writes its 64 bits for slice ``k`` into word ``bank`` of row ``row`` of
buffer ``buffer`` in slice ``k``. A chunk of ``R`` rows is complete when
``4R`` beats have been written for it. The beats of a chunk may come in any
order, but the throughput figures assume row by row, banks 0 to 3 within a
row.

Credits
~~~~~~~

The stager owns 32 credits, equal to the depth of each slice's write skid
queue. The core reset also clears the sender's credit count, since the two
share that reset. After the core domain leaves reset the stager returns the
32 initial credits on ``credit_return``, one a cycle. A credit for a beat is
returned once the beat, and every beat taken before it, has been written
into the SRAMs of all eight slices. Credits leave at most one a cycle; those
that wait are counted and leave in later cycles, so none is lost.

A beat taken while 32 beats are already in flight (taken and not yet
counted, see Generations, counts and readiness) has no credit behind it. It is dropped, not written, and sets
``STATUS.overflow``.

Release report
~~~~~~~~~~~~~~

Credits return on the SRAM write, not when a chunk's rows are free again.
When a descriptor with the release flag set has issued its last row, the
stager drives ``credit_release`` high for one cycle with
``credit_release_tag = {generation, tag}``. At most one release is reported
a cycle. ``credit_release`` is high in the cycle after the sequencer
registers the chunk's last read. If a direct chunk's last row is on
``array_valid`` after edge ``t``, the report is high after edge ``t - 4``,
and after ``t - D - 4`` for a transposed chunk (see Transposed issue). It is
still safe to act on at once, because the row's SRAM read happens before any
beat sent in answer to the report can reach a slice. After it, the sender may write new data into that chunk's rows and
may send the tag's next chunk in the same generation. Data written into the
rows of a chunk that has not been released, or beats of a generation whose
previous chunk has not been released, are the sender's fault.

Descriptors
-----------

Handshake and format
~~~~~~~~~~~~~~~~~~~~

``desc_ready`` is a registered output formed from the free space of an
eight-entry descriptor queue, with room for the descriptors that can be
taken before a fall of ``desc_ready`` reaches the queue. ``desc_ready`` is
low while the core domain is in reset and for at least one cycle after.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[4:0]``
     - tag
     - Chunk tag.
   * - ``[5]``
     - generation
     - Generation of the chunk to read.
   * - ``[6]``
     - buffer
     - Buffer that holds the chunk.
   * - ``[14:7]``
     - base_row
     - First row.
   * - ``[22:15]``
     - row_count
     - Number of rows minus one (1 to 256 rows). Row ``i`` of the chunk is
       at ``(base_row + i) mod 256``.
   * - ``[23]``
     - transposed
     - Issue the chunk transposed.
   * - ``[24]``
     - release
     - Release the chunk after this descriptor's last row.
   * - ``[26:25]``
     - passes
     - Number of times the whole chunk is read, minus one (1 to 4).
   * - ``[63:27]``
     - reserved
     - Ignored.

A transposed descriptor must cover whole 16-row blocks: ``base_row[3:0]``
must be 0 and the row count a multiple of 16. Any other transposed
descriptor is taken and dropped, and sets ``STATUS.bad_descriptor``.

Descriptor queue and scoreboard entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 32 scoreboard entries (one a tag) holds two descriptors in
order, the head and the next. Each cycle the oldest queued descriptor whose
entry has a free place, and that has no older queued descriptor of the same
tag, moves into its entry. A descriptor whose entry is full therefore waits
in the queue without holding back descriptors of other tags. Descriptors of
one tag always reach their entry in the order in which they were taken.

Generations, counts and readiness
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each entry keeps a beat count for each of its two generations. A beat is
counted when its credit is returned, that is once it and every older beat
have been written. The count of a generation holds up to 1,024.

A chunk is ready when its descriptor is the head of its entry and the count
of the descriptor's generation equals four times its row count. A
generation is complete while its count equals four times the row count of a
descriptor for it in the entry, and resident after a descriptor without
release has issued it, until a release clears it. A release sets the
generation's count to zero and clears both states.

A beat for a generation that is complete or resident, or whose count is
already 1,024, is not counted and sets ``STATUS.beat_error``. A beat counted
in the cycle in which its generation is released is such a beat, since it
was sent before the release report. Its data is
still written, so the sender must not do this. The peer, tag and generation
of the first such beat since ``STATUS`` was last cleared are held in
``ERROR_INFO``. Of several such beats counted in one cycle, the oldest is
recorded. A descriptor for a chunk of a generation makes that generation complete at
its own target, so a sender that describes a chunk before the previous chunk
of the same generation is released must give it the same row count.
A head descriptor that finds its generation's count above
four times its row count can never become ready. It is dropped and sets
``STATUS.over_count``.

Issue order
~~~~~~~~~~~

Chunks issue in arrival order, not program order. The age of a chunk is the
order of the first counted beat of its tag and generation, kept for both
generations of every tag. Pairs whose first beats are counted in the same
cycle are ordered by the arrival of those beats. Thus a tag's next chunk that starts to arrive while
the current one is resident is older than any chunk that starts later and
younger than any that started earlier. Each cycle in which no chunk is
issuing, or the issuing chunk issues its last row, the oldest ready chunk is
picked, and its first row issues in the next cycle. The count update, the
pick and the issue pointer update close in one cycle, so back-to-back chunks
issue with no empty cycle. When a head descriptor issues its last row, the
next descriptor of the entry becomes the head in the same cycle, so a
resident chunk that is read again follows with no empty cycle.

A chunk issues all its rows, from row 0 to its last, once for each of the
descriptor's passes. The transpose passes of a transposed chunk (below) are
a different thing and happen within each of these. If
``CONTROL.issue_enable`` is low, no new chunk is picked.

Write slots
~~~~~~~~~~~

A slice writes up to four queued beats a cycle, one a bank, oldest first,
into banks of the buffer that is not being read in that cycle. A read takes
all four banks of its buffer. Each slice raises its ``skid_half`` while 16
or more beats occupy its queue, counting beats that wait to be written and
beats that are written but held until every older beat is written. While any slice shows ``skid_half``, the
issue sequencer leaves one issue slot in four empty, so that every bank of
the read buffer takes a write in that slot. Reads are never dropped or split.

Transposed issue
~~~~~~~~~~~~~~~~

The slice's transpose array holds ``TRANSPOSE_DEPTH`` (``D``, 8 or 16) of
the 16 lanes of 16 rows. A lane is 16 bits (one BF16 value): lane ``l`` of a
row in slice ``k`` is bits ``[16l+15:16l]`` of that slice's 256-bit row. A
transposed chunk issues 16-row blocks in order. Each block is read
``16/D`` times (transpose passes ``p``), and pass ``p`` delivers the ``D`` output rows
for lanes ``l = Dp`` to ``Dp+D-1`` in increasing order. The output row for
lane ``l`` of block ``b`` carries, in its 16-bit element ``i``, lane ``l`` of
row ``16b+i`` of the chunk. The array loads one block while it drains the
last, so a transposed chunk delivers ``D/16`` of a row a cycle.
At depth 8 the eight rows of each pass leave on consecutive cycles, followed
by eight empty cycles.
After the last block of a transposed chunk, the sequencer leaves the slots
in which the array still drains empty before it issues an untransposed row,
so transposed and direct rows never meet at the output.

Array output
------------

An untransposed row ``r`` of buffer ``f`` appears on slice ``k`` as
``{word3, word2, word1, word0}``, where word ``b`` is bank ``b``'s 64 bits of
that row. Rows appear in issue order, with ``array_valid[k]`` high for one
cycle each. Every slice presents the same row in the same cycle, so
``array_valid`` is either all zeros or all ones.

Latency
~~~~~~~

Untransposed and without contention, the first row of a chunk appears 11
cycles after its last beat is taken: if the last beat is taken at the rising
edge ``t``, ``array_valid`` is high for the first row after edge ``t + 11``.
The limit is 12. Contention is any wait for a write or a read slot, for an
older chunk, or for the chunk's descriptor.

Register ring
-------------

The register ring is a 16-bit daisy chain on ``reg_clk``. A flit that is
passed on leaves on ``cfg_out`` one cycle after it arrived on ``cfg_in``. A
packet is two flits in consecutive cycles, a command flit and a data flit.

.. list-table::
   :header-rows: 1

   * - Bits of the command flit
     - Field
   * - ``[15]``
     - response (0 request, 1 response)
   * - ``[14]``
     - write (1) or read (0)
   * - ``[13:10]``
     - hop count
   * - ``[9:8]``
     - status of a response: 0 done, 1 core in reset, 2 busy, 3 no such
       register
   * - ``[7:0]``
     - register address

A request whose hop count is not zero is passed on with its hop count less
one. A request with hop count zero is for this node, which takes it off the
ring and answers with a response packet that carries the same write bit and
address, hop count zero, a status and, in its data flit, the read data (zero
for a write). Responses are passed on unchanged. The ring master keeps one
request open on the ring at a time.

A request to a node register is answered in the slots of the request: the
response leaves with the one-cycle delay of a passed flit. Requests answered
with status 1 or 3 without reaching the core are answered in their own slots
in the same way. Any other request to a core register opens a request and
acknowledge handshake with the core domain through two-flop synchronizers,
and its slots leave empty. The response is sent when the handshake closes,
starting in the first cycle in which no flit arrives. A core access already
open when the node sees the flag (see Core reset alone) is answered with
status 1 in the first cycle in which no flit arrives. A further request for
the node while a core access is open is answered with status busy. Such a
request can only come from a master that breaks the one-request rule, and
its busy answer leaves in its own slots unless the core access's data flit
takes the cycle after an idle one. The flit that arrives in that cycle then
waits one cycle in a hold register, and the flits behind it follow one cycle
late until the next idle cycle.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Description
   * - 0x00
     - ``CONTROL``
     - core
     - read, write
     - 0x0001
     - Bit 0 ``issue_enable``. Other bits read 0.
   * - 0x01
     - ``STATUS``
     - core
     - read, write 1 to clear
     - 0x0000
     - Sticky errors: bit 0 ``beat_error``, bit 1 ``overflow``, bit 2
       ``bad_descriptor``, bit 3 ``over_count``. An error in the cycle of a
       write that clears its bit leaves the bit set.
   * - 0x02
     - ``ERROR_INFO``
     - core
     - read
     - 0x0000
     - ``{peer[3:0], generation, tag[4:0]}`` in bits ``[9:0]`` of the first
       beat error since ``STATUS.beat_error`` was last clear. While
       ``STATUS.beat_error`` is clear it holds the last value recorded (0
       after a core reset).
   * - 0x03
     - ``ISSUED_ROWS``
     - core
     - read
     - 0x0000
     - Row reads issued to the slices (including each transpose pass),
       modulo 65,536.
   * - 0x80
     - ``NODE_STATUS``
     - ring
     - read
     - 0x0001
     - Bit 0: the node treats the core as in reset (see below).
   * - 0x81
     - ``SCRATCH``
     - ring
     - read, write
     - 0x0000
     - Free for software.

Any other address answers status 3. A write to a read-only register is
answered with status 3 and changes nothing.

Resets
------

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears every scoreboard entry, the descriptor queue, the skid
queues, the in-flight beats, pending credits, the transpose arrays and the
core registers. SRAM contents are kept but belong to no chunk.

If the synchronizer's first flop samples ``rst_n`` low at edge ``a``, beats
are ignored from edge ``a + 2``. ``credit_return``, ``credit_release`` and
``desc_ready`` are low after edge ``a + 3``, and ``array_valid`` after edge
``a + 4``. Beats and descriptors taken from edge ``a`` on are cleared with
the rest of the state, and their data may still reach the SRAMs. While the
core domain is in reset, ``ring_valid`` is ignored, ``desc_ready`` is low,
``credit_return``, ``credit_release`` and ``array_valid`` are low. After it
the 32 initial credits go out. The register ring node goes on passing flits.

The core keeps a reset flag, set by the core reset and held after it, until
the node acknowledges it. The node sees the flag through a synchronizer.
While it sees the flag, it answers every request for a core register with
status 1, abandons an open core handshake with status 1 and raises no
request. It then raises a reset acknowledge with its request low, and the
core clears the flag when it sees the acknowledge with the request low. The
core ignores register requests while its flag is set. The flag is read as
``NODE_STATUS`` bit 0. A core reset that is too short for ``reg_clk`` to
sample is therefore still seen by the node.

Register ring reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A register ring reset clears the node, its ``SCRATCH`` register and any
request that it holds, which gets no response. Flits arriving while the
node is in reset are lost, and ``cfg_out_valid`` is low. A core access that
was open completes in the core and is not answered. The core domain and the
data path go on unaffected.

For the first three ``reg_clk`` cycles after a register ring reset the node
treats the core as in reset: requests for core registers are answered with
status 1, and ``NODE_STATUS`` can read 1.

Conflicts and order
-------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A read and a write on one buffer in one cycle
     - The read takes all four banks, and the write waits in the skid queue.
   * - A read and a write on different buffers
     - Both go ahead in the same cycle.
   * - Two queued writes to one bank
     - The older goes first.
   * - Writes finish out of order
     - Credits and counts follow arrival order: a beat is counted only once
       every older beat is written.
   * - A write and a later read of the same row
     - Not ordered by the stager. A chunk is read only once all its beats are
       counted, hence written.
   * - A beat for a complete or resident generation
     - Not counted, data written, ``STATUS.beat_error`` set.
   * - A beat with no credit
     - Dropped, ``STATUS.overflow`` set.
   * - A descriptor for an entry that holds two
     - Waits in the queue; later descriptors of other tags pass it.
   * - Two ready chunks
     - The one whose first beat was counted first issues first.
   * - Transposed issue followed by untransposed issue
     - The untransposed row waits until the array has drained.
   * - A register request during a core reset, or with the reset flag set
     - Answered with status 1, no effect.
   * - A second register request while a core access is open
     - Answered with status 2, no effect.

Slice partition ports
---------------------

The slice ``stager_slice`` is hardened and placed eight times
(``u_slice[0..7]``). Its ports other than the array outputs come from, or
go to, the top's column registers above it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, registered in the top.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 6, 6
     - Scan.
   * - ``wr_valid``
     - in
     - 1
     - A beat for this slice.
   * - ``wr_data``
     - in
     - 64
     - The slice's 64 bits of the beat.
   * - ``wr_buffer``, ``wr_row``, ``wr_bank``
     - in
     - 1, 8, 2
     - Where the beat goes.
   * - ``rd_valid``
     - in
     - 1
     - A row read this cycle.
   * - ``rd_buffer``, ``rd_row``
     - in
     - 1, 8
     - Row to read.
   * - ``rd_transposed``
     - in
     - 1
     - The row goes into the transpose array.
   * - ``rd_pass``
     - in
     - 1
     - Pass index of a transposed read (always 0 at depth 16).
   * - ``commit_count``
     - out
     - 3
     - Beats committed this cycle, 0 to 4, in arrival order.
   * - ``skid_half``
     - out
     - 1
     - 16 or more beats wait in the skid queue.
   * - ``array_valid``, ``array_data``
     - out
     - 1, 256
     - The slice's part of each output row.

A slice commits a beat once it and every beat that arrived before it are
written. A slice never delays a read.

Scan
----

Every flop is a scan flop. In the slice, ``scan_in[c]`` feeds chain ``c``
and ``scan_out[c]`` ends it. At the top, ``scan_in[6k+c]`` and
``scan_out[6k+c]`` connect chain ``c`` of slice ``k``, bits 48 to 52 are the
top's core-clock chains and bit 53 is the register ring chain. In the scan
shift mode ``scan_en`` is high and every clock runs at 100 MHz. Clock gates
pass the clock while ``scan_en`` is high. ``scan_out`` is defined only in
the shift mode. The tester samples it before each shift edge, and never
while ``scan_en`` is low.

Performance
-----------

The figures below are measured by the testbench's sustained workload over a
steady window whose length is a multiple of four cycles, and printed as
``FIGURE name value`` lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
     - Goal
   * - ``ring_beats_per_cycle``
     - Beats taken while rows issue from the other buffer
     - at least 1.0
   * - ``rows_per_cycle``
     - Rows issued in the same window
     - at least 1.0
   * - ``shared_ring_beats_per_cycle``
     - Beats taken while reads and writes share one buffer, the lower of a
       run whose reads are queued ahead and a run that reads the buffer as it
       fills
     - at least 1.0
   * - ``shared_rows_per_cycle``
     - Rows issued in the windows of those runs, the lower of the two
     - at least 0.75
   * - ``chunk_latency_cycles``
     - Worst last-beat to first-row latency, untransposed, no contention
     - at most 12
   * - ``transposed_rows_per_cycle``
     - Output rows a cycle during transposed issue
     - times 16 over ``transpose_depth``, at least 1.0
   * - ``transpose_depth``
     - ``TRANSPOSE_DEPTH`` as built
     - 8 or 16

Full rate in both directions needs each resident row read about four times,
so a workload reuses chunks through the passes field and through
descriptors without release, and reuses tags through both generations.
