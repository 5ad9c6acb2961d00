Plan
====

The operand stager feeds one matrix engine of the training accelerator. Peer
weight and activation shards arrive over the collective ring as 512-bit beats
and are written into double-buffered operand SRAMs, while the array reads
2,048-bit rows of data that is already resident. The stager is built in ASAP7
at 1.0 GHz as a shared top level ``stager`` and eight identical hardened
slices ``stager_slice``, placed as ``u_slice[0..7]``. Slice ``k`` takes bits
``[64k+63:64k]`` of every beat and owns bits ``[256k+255:256k]`` of every row,
which feed 16 array rows of BF16 values.

Everything that can be seen at the ports and registers is specified in the
Interface document, which takes precedence over this plan. This plan gives the
structure, sizes, floorplan, clocking and budgets that implement it.

The core clock ``clk`` and the register ring clock ``reg_clk`` are
asynchronous to each other, and their frequencies are listed under Modes. The
parameter ``TRANSPOSE_DEPTH`` (``D`` below) sets the size of the transpose
array and is 8 or 16, with 16 as the default.

Data flow
---------

Write path
~~~~~~~~~~

A ring beat is registered at the north edge of the top, next to its pins. Its
tag, generation and peer enter the in-flight tag FIFO. Its data, buffer, row
and bank pass through a column register placed directly above each slice and
reach the slice's input register in the next cycle. If the slice's write skid
queue is empty and the bank is free, the beat is written into its SRAM in the
following cycle. Otherwise it waits in the queue.

Each slice writes up to four queued beats a cycle, one a bank, oldest first,
into banks whose buffer is not being read. Writes can therefore finish out of
order. An entry that has been written stays in the queue until every older
entry has been written, and the slice reports commits in arrival order on
``commit_count``.

Commit and count
~~~~~~~~~~~~~~~~

The column stage carries each slice's ``commit_count`` and ``skid_half`` to
the centre of the top. ``credit_return`` keeps a count of committed beats for
every slice. When all eight slices have committed the oldest beats in flight,
it pops their entries from the tag FIFO, up to four a cycle. The popped beats
are counted in the scoreboard under their tag and generation, and their
credits are added to a pending-credit counter, which sends one pulse a cycle
toward the west edge.

Issue path
~~~~~~~~~~

Descriptors enter at the west edge, pass one pipeline register on the way to
the centre and wait in a central queue of eight. Each cycle the oldest queued
descriptor whose scoreboard entry has room, and that has no older queued
descriptor of its tag, moves into its entry. An entry holds two descriptors in
order.

A chunk is ready when its descriptor heads its entry and its generation has
all its beats counted. The issue sequencer picks the oldest ready chunk and
broadcasts ``rd_valid``, buffer, row, the transposed flag and the transpose
pass index to all slices through the column stage. In each slice the row
address is registered at the north band and applied to the four banks of the
buffer. The 256 bits read are registered beside the macros and driven through
the output stage onto the south pins.

In transposed issue the row enters the transpose array instead, and the
output stage takes the array's output rows. The sequencer reads each 16-row
block ``16/D`` times, once a transpose pass.

When a descriptor with release set issues its last row, the scoreboard clears
the generation, and the release report leaves the west edge.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``ring_ingress``
     - top
     - Port registers at the north edge. Pushes each beat's peer, tag and
       generation into the tag FIFO. Ignores ``ring_valid`` while the core
       domain is in reset.
   * - ``column_stage``
     - top, eight
     - One register stage above each slice for the write scatter, the read
       broadcast, the slice reset and the commit path.
   * - ``credit_return``
     - top
     - Per-slice commit counts, tag FIFO pops, pending-credit counter and the
       ``credit_return`` pulse. Sends the 32 initial credits after reset.
   * - ``descriptor_queue``
     - top
     - Descriptor port registers, the pipeline register toward the centre,
       the eight-entry queue and the registered ``desc_ready``.
   * - ``chunk_scoreboard``
     - top
     - 32 entries of two descriptors each, beat counts and states of the 64
       tag and generation pairs, and the age matrix.
   * - ``issue_sequencer``
     - top
     - Oldest-ready pick, issue pointer, chunk and transpose passes, the empty
       slots for ``skid_half`` and for the transpose drain, and the release
       report.
   * - ``core_registers``
     - top
     - ``CONTROL``, ``STATUS``, ``ERROR_INFO``, ``ISSUED_ROWS``, the core's
       side of the register handshake and the core reset flag.
   * - ``reg_ring_node``
     - top
     - Register ring node on ``reg_clk``.
   * - ``reset_sync``
     - top
     - Two-flop reset synchronizer, one a domain.
   * - ``sram_256x64``
     - slice, eight
     - Wrapper of ``fakeram_256x64``, one bank.
   * - ``write_skid_queue``
     - slice
     - 32 entries in arrival order, held until every older entry is written.
   * - ``bank_arbiter``
     - slice
     - Read and write slots of the eight banks, ``skid_half``.
   * - ``transpose_array``
     - slice
     - ``D`` lanes of 16 rows in flops, clock gated by element.
   * - ``output_stage``
     - slice
     - Read data register, direct or transposed selection and the 256-bit
       output register on the south pins.

SRAMs, clock gates and synchronizers are always instantiated through their
wrappers (``sram_256x64``, ``clock_gate``, ``sync_2ff``, ``reset_sync``).

Throughput and latency
----------------------

Rates
~~~~~

A beat brings each slice one 64-bit bank word, and a row takes one word from
each of the four banks of a buffer. One beat and one row a cycle therefore
need one bank write and four bank reads a cycle in each slice. While rows
issue from the other buffer, reads and writes never meet, and both rates are
1.0 a cycle. A row holds four beats, so at full rate in both directions each
resident row is read four times on average. The descriptor's passes field and
descriptors without release provide this reuse.

When compute reads the buffer that is filling, each read takes all four banks
and writes wait in the skid queue. Once 16 beats wait, a slice raises
``skid_half`` and the sequencer leaves one issue slot in four empty. In that
slot the arbiter writes one beat into each bank. Beats arrive row by row,
banks 0 to 3, so the queue always holds beats for every bank. Four beats leave
for every four that arrive, and three rows issue in every four cycles, which
gives 1.0 beat and 0.75 row a cycle.

The sequencer's two-bit slot counter waits at the write slot while
``skid_half`` is low. The first cycle in which the sequencer sees
``skid_half`` therefore leaves its slot empty, and every fourth cycle after it
does the same while ``skid_half`` stays high. Five registers lie between a
slice's queue count and the empty slot that it causes (the slice's
``skid_half`` register, the column register toward the centre, the register
of the eight slices' OR in ``credit_return``, the sequencer's row register and
the column register back). The beats written in that slot leave the queue a
cycle later, so the queue grows six beats past 16 before it drains, to 22 of
32 (Models, Credit loop).

A transposed chunk delivers ``D`` output rows for each 16 reads, because each
block is read once a transpose pass. The array loads one pass while it drains
the last, so the rate is ``D/16`` of a row a cycle, 1.0 at depth 16 and 0.5 at
depth 8.

The count update, the oldest-ready pick and the issue pointer update close in
one cycle, so a chunk follows the last with no empty slot. The second
descriptor of an entry takes over in the cycle in which the first issues its
last row, so a chunk that is read again also follows with no empty slot.

Latency
~~~~~~~

Edge 0 registers the last beat of a chunk at the ring port. Without contention
and in direct issue the first row appears as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 1
     - Column register above the slice
   * - 2
     - Slice input register
   * - 3
     - SRAM write with the skid queue bypassed, commit registered in the slice
   * - 4
     - Column register on the commit path
   * - 5
     - ``credit_return`` registers the eighth commit and pops the tag
   * - 6
     - Count update, pick and issue pointer in one cycle, first row registered
   * - 7
     - Column register above the slice
   * - 8
     - Slice input register applies the read address to the banks
   * - 9
     - SRAM read
   * - 10
     - Read data register
   * - 11
     - ``output_stage`` drives the first row

This uses 11 of the 12 cycles that the specification allows. A stage added on
this path must remove another.

Credit loop
~~~~~~~~~~~

A credit takes the same path as far as ``credit_return`` at edge 5, passes the
pipeline register toward the west at edge 6 and leaves the west output
register at edge 7. The link partner is expected to register it at edge 8 and
to have its next beat at the port register at edge 10. With an empty queue a
beat therefore holds its credit for 10 cycles. In shared issue it also waits
behind up to 22 queued beats, the 16 that raise ``skid_half`` and the six
that arrive before the beats written in the first empty slot leave the queue
(Rates). One beat a cycle therefore needs 10 + 16 + 6 = 32 credits. The
stager has 32, which leaves the link partner no spare cycle.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - Ring credits
     - 32
     - The 10 + 16 + 6 of the credit loop at one beat a cycle.
   * - Write skid queue
     - 32 entries of 75 bits
     - One entry for each credit, so it never overflows. An entry holds 64
       data bits, buffer, 8 row bits and 2 bank bits.
   * - ``skid_half`` threshold
     - 16 entries
     - Half the queue. Written entries that are held for order count too.
   * - Tag FIFO
     - 32 entries of 10 bits
     - One entry for each beat in flight (peer, generation and tag).
   * - Pending-credit counter
     - 0 to 32
     - Never more than the credits.
   * - Descriptor queue
     - 8 entries of 27 bits
     - Five descriptors on the way in the ready loop and three waiting.
   * - Scoreboard entries
     - 32 of two descriptors, 22 bits each
     - One a tag. The tag is implied by the entry.
   * - Beat counts
     - 64 of 11 bits
     - 0 to 1,024 beats, four for each of up to 256 rows.
   * - Age matrix
     - 2,016 bits
     - 64 × 63 / 2 for 64 tag and generation pairs.
   * - Transpose array
     - ``D`` × 16 × 16 bits a slice
     - 4,096 flops at depth 16 and 2,048 at depth 8.

Descriptor queue
~~~~~~~~~~~~~~~~

Four registers lie in the ready loop. A change of the queue's ready passes the
pipeline register toward the west and the ``desc_ready`` register, and a
descriptor taken at the pin passes the port register and the pipeline
register toward the centre. After the cycle in which the queue forms its
ready, up to five descriptors can still reach it: two already in the port and
pipeline registers, two allowed by the ready values in the pipeline and
``desc_ready`` registers, and one allowed by the value formed in that cycle.
The queue therefore raises its ready only while at most three entries are
taken. Three descriptors can then wait for a full entry with ready still
high, and 3 + 5 = 8 entries are needed.

Age matrix
~~~~~~~~~~

Chunks issue in the order in which their first beat is counted, and both
generations of a tag can hold counted beats at once. The matrix therefore
keeps one row for each of the 64 tag and generation pairs. A pair's row is set
when its first beat is counted, marking every live pair as older, and it is
cleared when the generation is released. When several pairs start in one
cycle, their order in the tag FIFO decides. Only the generation named by an
entry's head descriptor can be ready, so at most 32 pairs take part in a pick.

Transpose array
~~~~~~~~~~~~~~~

The array holds lanes ``Dp`` to ``Dp+D-1`` of the 16 rows of a block during
transpose pass ``p``. A lane is one 16-bit BF16 value. Each element of 16 bits
is a small register in a grid of 16 rows and ``D`` columns, 4,096 flops at
depth 16. The array alternates between two layouts from pass to pass, writing
rows into the places that the drain of the last pass has already read, so it
needs no second copy. Each 16-bit element has its own clock gate, because a
gate per row would need a hold multiplexer on every flop for the column-wise
loads. Outside transposed issue every gate is closed.

SRAM organisation
~~~~~~~~~~~~~~~~~

Each slice has eight ``fakeram_256x64`` macros of 256 words of 64 bits.
Buffer 0 is banks 0 to 3 and buffer 1 banks 4 to 7, and bank ``b`` of a
buffer holds word ``b`` of every row. A read applies one address to the four
banks of a buffer, and a write uses one bank.

.. list-table::
   :header-rows: 1

   * - Unit
     - Capacity
   * - One bank
     - 256 × 64 bits, 2 KB
   * - One buffer in one slice
     - 256 rows of 256 bits, 8 KB
   * - One slice
     - 16 KB in eight macros
   * - One buffer over eight slices
     - 256 rows of 2,048 bits, 64 KB
   * - Stager
     - 128 KB in 64 macros

The kit provides only the macro's abstract and a typical-only timing view
(0.7 V, 25 C). The view gives 218 ps from clock to read data and 50 ps of
input setup. These arcs are used unchanged at every corner, so every figure
on a path through an SRAM is an estimate.

Cell estimate
~~~~~~~~~~~~~

The storage above gives about 7,200 flops in a slice at depth 16, about 6,500
in the top's core domain and about 100 in the register ring domain. The
slice's 26,000 cells are taken as those flops at 0.36 um² (a scan flop) and
18,800 other cells at 0.09 um², which is 2,590 + 1,690 = 4,280 um². The top's
13,000 cells are taken as 6,500 flops and 6,500 other cells, about
2,900 um².

The first synthesis of the slice gives 28,000 cells at depth 16, of which
7,651 are registers, with 4,567 um² of cells and 10,071 um² with the SRAMs
(run slice-02). A trial synthesis at depth 8 gives 19,816 cells, 7,900 fewer,
almost all of them in the transpose array. Depth 16 is built, since it comes
nearer to the 26,000 cells planned for a slice and it alone gives one
transposed row a cycle. The top's first synthesis gives 37,680 cells of its
own, 6,526 of them registers (run stager-04), about three times the 13,000
planned. The issue control block takes about 29,400 of them in a
synthesis of its own, with 10,700 in the 64-pair age matrix and 18,400 in
the scoreboard's 32 entries of two generations and two descriptors each.

Order and hazards
-----------------

Commit order
~~~~~~~~~~~~

A younger beat for a free bank can be written before an older beat that waits
for a busy buffer. The scoreboard counts beats by their position in the tag
FIFO, not by identity, so a commit out of order would count a younger beat
against the older chunk and could make it ready before its last beats are
written. Each queue entry therefore carries a written bit, and an entry leaves
the queue only when it and every older entry are written. Held entries occupy
the queue and count toward ``skid_half``.

Release and reuse
~~~~~~~~~~~~~~~~~

Credits return on the SRAM write, so they say nothing about when a chunk's
rows or its generation are free again. The release report does. If the
sequencer registers the last row of a released chunk at edge ``e``, the slices
read it from the SRAMs at ``e + 3``. The report leaves the west output
register at ``e + 1``. Even a partner that answers without a register puts
the first new beat into the port register at ``e + 2``, so it is written at
``e + 5`` at the earliest, two cycles after the last read. The count, the
states and the age row of the released pair are cleared at ``e``.

A beat counted in the cycle of its generation's release is judged against the
state before the release, so it is a beat error.

Late chunks
~~~~~~~~~~~

One descriptor covers up to four reads of a whole chunk through its passes
field, and a descriptor whose entry is full waits in the queue while younger
descriptors of other tags pass it. Without this, the repeated descriptors of a
chunk whose beats arrive late would block chunks that have already arrived,
and a partner waiting for their release could never send the late beats.

Transposed then direct
~~~~~~~~~~~~~~~~~~~~~~

After the last block of a transposed chunk, the sequencer leaves empty the
slots whose rows would reach the output stage while the array still drains.
A direct row and a transposed row therefore never meet in ``output_stage``.

Errors and registers
~~~~~~~~~~~~~~~~~~~~

Up to four beats are counted a cycle. They are checked in tag FIFO order, and
``ERROR_INFO`` takes the oldest error among them. An error that is set in the
cycle of a write that clears its ``STATUS`` bit stays set.

Floorplan
---------

Slice
~~~~~

The outline follows from the cell estimate at 52% starting utilization with
the macros counted. The eight macros take 8 × 16.72 × 42 = 5,620 um², so the
slice needs (4,280 + 5,620) / 0.52 = 19,040 um². At 1:1.2, taller than wide,
this gives a width of √(19,040 / 1.2) = 126 um and a height of 151 um. The
outline is recomputed by the same rule from the first synthesis area (see
Runs).

The macros stand in two rows of four in the middle of the slice, buffer 0
above buffer 1. Each row is two mirrored pairs whose pin edges face a shared
8 um channel. In each pair the west macro is mirrored about the y axis and the
east macro is unrotated, and both rows use the same orientations, so banks
``b`` and ``b + 4`` share a channel and the two rows' channels line up. Half a
channel offers 111 M3 and 83 M5 tracks to the 139 signal pins of the macro
that it faces, so every pin gets its own vertical track at 72% use. The macro
block is 4 × 16.72 + 2 × 8 = 83 um wide and is centred, which leaves columns
of about 21.5 um on both sides for routes from north to south and for cells
that the placer spreads from the bands.

.. list-table::
   :header-rows: 1

   * - Region, from south to north
     - Height (um)
     - Contents
   * - South band
     - 35
     - Transpose array and output stage, above the array pins
   * - Halo
     - 2
     -
   * - Buffer 1 row
     - 42
     - Banks 4 to 7, one M6 band
   * - Gap
     - 3
     -
   * - Buffer 0 row
     - 42
     - Banks 0 to 3, one M6 band
   * - Halo
     - 2
     -
   * - North band
     - 25
     - Input registers, write skid queue and bank arbiter, below the
       north pins

The north band's cells take about 40% of its area and the south band's about
half of its area at depth 16, which leaves whitespace for timing repair and
the ECO. At depth 8 the bands keep their heights.

The transpose array is placed as a grid in the south band, with grid column
``j`` above the south pins of lanes ``j`` (at depth 16) or ``2j`` and
``2j + 1`` (at depth 8). Each element then connects to one 16-bit bus along
its grid row and one along its grid column, so the array's all-to-all wiring
becomes 32 tracks a grid row (one input lane and one output position) and 48
a grid column.

The array pins are on the south edge in lane order. All other signal pins are
on the north edge. The 64 write data pins are spread over the width above the
skid queue's bit slices, and the read, commit, clock, reset and scan pins are
near the centre. Pins are on M5.

Signal wires use M2 to M6; M1 holds only the cells' pins, which the router
reaches with M1-M2 vias. A third of the M6 tracks are reserved for the
accelerator's result buses, which cross the stager from east to west. A third
of 151 um is 50.33 um of M6, 786.5 tracks at the 64 nm pitch, so each of two
bands over the macro rows is at least 25.2 um tall. The band edges are set on
the M6 track grid so that the two bands hold at least 787 tracks. No slice
wire or strap enters them. The bands lie over the macros, where the slice
needs mostly vertical routes, and away from the skid queue and arbiter, whose
horizontal routes keep the full M6 of the north band.

Top
~~~

The slices stand in one row along the south edge, 3 um above it, which leaves
room for the short jogs from slice pins to the top's array pins. A strip along
the north edge holds all top logic, and the channels between the slices hold
no logic.

The first estimate put about 2,900 um² of cells in a strip of 26 um. The
eight slices of 126 um take 1,008 um, and a margin of 1 um at each end and
seven channels of width ``c`` give a width of 1,010 + 7c um. At 6:1 the height
is a sixth of that, and a strip of 26 um with channels of 10 um gave
1,080 x 180 um. That estimate did not hold once the issue control took the
64-pair age matrix and the two-generation scoreboard. Synthesis gives about
4,800 um² for that block alone, which a 25 um strip could hold only as a band
320 um long. Every wire of the pick loop then ran along the strip, the loop
missed by 25 ps at SS, and detailed routing did not close on the horizontal
layers (runs stager-05 to stager-09). A gap of 48 um between the middle
slices, tried next, could not be wired, since the result bands left only the
upright layers between its rows (stager-10 to stager-12). The strip is
therefore 39.1 um tall, which holds the central block in a region of about
225 x 39 um at a fill of 0.55 (stager-13 onwards).

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
   * - Slice, from its routed layout
     - 130.0 x 155.5
   * - Slice step, on the 0.432 um grid of sites and M5 tracks
     - 140.4
   * - Channel
     - 10.4
   * - Slice row above the south edge, on the M6 pitch
     - 3.008
   * - Strip
     - 39.1
   * - Outline
     - 1,115.0 x 198.7 (5.61:1)

The outline is the 6:1 of the requirement as nearly as the row of slices,
the 12 um limit on plain channels and a strip that can be wired allow. A
strip that keeps 6:1 exactly would be 26 um tall.

Each slice column has its ring port registers and its column stage directly
above the slice, and ring data pins ``[64k+63:64k]`` lie above slice ``k``.
The scoreboard, sequencer, tag FIFO and credit counters sit at the centre of
the strip below the header pins, between the columns of slices 3 and 4. The
descriptor, credit, register ring and scan logic sit at the west end, with
their pipeline registers placed by timing on the way to the centre.

The west edge carries 219 pins (descriptors, credits, release reports,
register ring, ``reg_clk``, ``reg_rst_n`` and the scan ports). Slice 0 stands
1 um from the west edge, so these pins must lie within the strip's 39 um. On
M4 and M6 that height holds about 810 and 610 tracks, one pin in six tracks.

Signal wires use M2 to M7, and M8 and M9 carry power. The router drew M1
jumpers at the top at first, and where one ran beside a cell's M1 pin over
the pin's V0 cut, the M1 there became wider than the cut (rule V0.M1.AUX.3,
5 markers in run stager-signoff-3); with M2 as the lowest routing layer it
draws no M1. The M6 bands continue at the
slices' heights across the whole width, through the channels and the
margins. Each slice's origin lies on the M6 track grid, so its bands line up
with those of the top.

The strip's rows are mostly free: the top's cells take 7,228 um² of the
57,643 um² of core outside the slices (run stager-signoff-5). The free sites are filled with decap cells, DECAPx10 down to DECAPx1,
and the fillers only where those do not fit. With fillers alone the fill
was 1.29 million instances and made the routed database two and a half
times its unfilled size; with the decaps it is 166,600 (run stager-22).

Clocks
------

Core clock
~~~~~~~~~~

In the slice, the clock tree starts at the ``clk`` pin at the centre of the
north edge. The SRAM clock pins are taken off the separate macro tree and hung
on the register tree, so that the input registers, the macros and the read
data registers share their last branches and the SRAM paths see little skew.

At the top, ``clk`` enters at the centre of the north edge and drives a
designed trunk along the strip. The trunk is a balanced binary tree with one
tap for each slice column. The root at the centre of the die branches to the
mean of each half's taps, and so on down to the column centres. The halves
are mirror images, so all taps are balanced without padding. Each tap drives
the slice's clock pin and a local tree for the port registers and column
stage above it, so the ring port registers along the die stay within the
port skew limit. The central block, with about 5,000 registers, has a tap
of its own beside the root, and the west units take the west tap.

The top's tree is balanced against the clock latency in the slice's timing
view, so that the slice's registers and the column registers above it see the
same clock edge. Each slice pin hangs on the net that feeds its column's tap
buffer. The balance step then pads the taps, one buffer a round, until the
top's registers arrive with the slices' registers, taken as the slice pin's
arrival plus the midpoint of the view's minimum and maximum clock tree path
(227.8 ps in the SS view, 137.5 ps in the FF view), averaged over SS and FF.
The first routed top was balanced among its own taps only, and flat timing
found the slices' registers 87 ps behind the top's at SS (run project-1),
which cost hold buffers on every path into a slice and setup on every path
out of one. The slice's mean register latency, without derates, is 210 ps at SS,
158 ps at TT and 129 ps at FF, and the registers on its port paths lie within
17.1 ps of the mean (runs slice-09 and slice-signoff-2).

Clock gates
~~~~~~~~~~~

Clock gates are ``ICGx1`` cells behind the ``clock_gate`` wrapper, with the
test enable on ``scan_en`` so that every gate passes the clock in scan shift.
Each slice has one gate for each element of the transpose array, one for
each skid queue entry (in place of about 2,400 enable multiplexers) and one
for each bank. A bank's gate opens while its buffer is read or a beat for the
bank waits, and the exact access is selected on the macro's ``ce_in``. An
exact gate enable was tried and left 13 ps of setup slack before layout,
against about 340 ps for this one. The top has no clock gates.

Register ring clock and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_clk`` enters at the west edge and drives a small tree for the register
ring node and its synchronizers at the west end of the strip. Every signal
that crosses between the two domains goes through one of the crossings below.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Method
   * - ``rst_n``
     - pin
     - ``clk``
     - ``reset_sync``
   * - ``reg_rst_n``
     - pin
     - ``reg_clk``
     - ``reset_sync``
   * - Register request
     - ``reg_clk``
     - ``clk``
     - ``sync_2ff``, level of a four-phase handshake
   * - Address, write bit and write data
     - ``reg_clk``
     - ``clk``
     - Held stable from before the request until the acknowledge falls
   * - Register acknowledge
     - ``clk``
     - ``reg_clk``
     - ``sync_2ff``
   * - Read data and response status
     - ``clk``
     - ``reg_clk``
     - Held stable while the acknowledge is high
   * - Core reset flag
     - ``clk``
     - ``reg_clk``
     - ``sync_2ff`` with reset value 1
   * - Reset acknowledge
     - ``reg_clk``
     - ``clk``
     - ``sync_2ff``

Every path between the two clocks is constrained to a maximum delay of one
core period, 1 ns, which is shorter than the two clock edges that a
synchronized request or acknowledge takes. Hold is not checked between the
two clocks, because their edges have no fixed relation.

Reset
-----

Each domain has one ``reset_sync`` next to its pin, and every register is
reset synchronously from it, because the kit's scan flops have no
asynchronous reset. The core reset synchronizer sits at the centre of the
strip. Its output reaches the top's registers in the same cycle and each slice
through a register in its column stage, so the slices leave reset one cycle
after the top. A beat taken in the top's first cycle out of reset reaches the
slice input register two cycles later and always finds the slice out of
reset. In practice no beat comes that early, because the partner's credits
are cleared by the same reset.

The behaviour of each reset alone is specified in the Interface document
(Resets). The core reset flag is a register in ``core_registers``. The core
reset sets it, and it stays set after the reset until the core sees the
node's reset acknowledge with the register request low. While it is set the
core ignores register requests. The node answers core accesses with status 1
while it sees the flag and then raises the acknowledge, so even a core reset
too short for ``reg_clk`` to sample is seen by the node.

After its own reset the node raises no request until it sees the register
acknowledge low, so that a handshake that the core completes after a ring
reset does not meet a new request.

Scan
----

Every flop is a scan flop. Chains hold at most about 1,600 flops, never mix
clocks and never end on the first stage of a synchronizer. The scan ports are
in the RTL of both levels, and the chains are stitched by location after the
first global placement.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Flops a chain (estimate)
   * - Slice
     - 6
     - ``clk``
     - 1,200
   * - Top
     - 5
     - ``clk``
     - 1,300
   * - Top
     - 1
     - ``reg_clk``
     - 100

Five chains would hold the slice's flops at 1,440 a chain. Six keep a quarter
of the limit in reserve for flops that synthesis adds. Four chains at the top
would exceed the limit, so five are used. With eight slices, the top's ports
number 8 × 6 + 5 + 1 = 54 (Interface, Scan). The first scan insertion gives
1,276 flops in the longest chain of the slice (run slice-02).

Power grid
----------

The slice grid has M1 and M2 rails on the cell rows, vertical M5 straps over
the whole slice, and horizontal M6 straps outside the reserved bands. The M5
straps connect to the macros' M4 supply pins, since the macros block only M1
to M4. After routing, the vias that would end within 100 nm of a macro
signal pin in the same track are taken out (step ``5_3_supply_vias``): the
macro's abstract ends each supply pin 24 nm from a signal pin, and the
router's wire on that pin would stand closer to the via than M4's 40 nm
end-to-end spacing. The M6 straps are the slice's supply pins. Strap pitches start at
5.4 um and are set by the IR analysis.

The top grid is an M8 and M9 mesh fed at bump sites about 50 um apart, with
M7 straps down to the slices' M6 pins and to the strip's M1 and M2 rails
(two-cut stacks, 78 nm between cuts, since the deck wants 45 nm between V6
cuts). The first top grid (M7 pairs of 0.544 um every 10.8 um, M8 and M9 straps
of 1.6 um, one bump a strap) dropped 9.16% on VDD at sign-off (run
stager-signoff-2), six times the top's share. The drop analysis of the
static solver was reproduced on the top's floorplan with only the slices'
power (63.5 mV against sign-off's 64.1 mV), and two causes were separated
there by making layers ideal one at a time:

* The solver feeds a hardened block at the middle of each of its supply pin
  shapes. The slices' M6 pins run across the slice, so each slice's 62 mA
  entered at its centre line and ran along the 0.288 um M6 straps to the
  nearest M7 strap: 11.5 mV with every layer above M6 ideal. One M7 pair
  now stands astride each slice's centre line (VSS west, VDD east, 72 nm
  apart), and that part fell to 1.7 mV.
* The mesh: M8 and M9 straps are now as wide as the rules allow (2.0 um on
  M8, pairs every 6 um; 1.776 um on M9, pairs every 5.56 um, a ninth of the
  bump pitch, so that each bump column stands on a strap of its net).

Each bump is taken as a 16 um pad over the M9 straps of its net: the
sources for sign-off are points every 2 um along each such strap under the
pad, written by ``scripts/bump_sources.py`` from the grid. VSS columns stand
12.5 um from the core's west edge and VDD columns 25 um further, 50 um
apart for each net, in rows 50 um apart. On the floorplan with the slices'
power, the drop came to 6.9 mV on VDD and 6.2 mV on VSS (0.99% and 0.89%).

The static IR drop limit of 2.5% a rail is shared out as 1.0% inside the
slice, from its M6 pins, and 1.5% at the top, from the bumps to the slice
pins. The top takes the larger share because it carries the current of all
eight slices over the length of the die. The analysis uses 3 mW for each SRAM
macro, 24 mW a slice, and the activity of the sustained workload for the
logic. The sign-off analysis gives 0.82% at the slice (run slice-signoff-2); the
top's figure is in the Runs table of the README.

Timing
------

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C),
with extracted parasitics. On-chip variation is modelled by a 5% derate,
late 1.05 and early 0.95 on cell and net delays of data and clock paths.

.. list-table::
   :header-rows: 1

   * - Limit
     - Base revision
     - ECO revision
   * - Setup uncertainty
     - 30 ps
     - 30 ps
   * - Hold uncertainty
     - 5 ps
     - 10 ps
   * - Maximum transition, data nets
     - 150 ps
     - 100 ps

Synthesis maps to LVT. Timing repair may use SLVT, which stays at most 32% of
cells. Hold buffers are the LVT ``HB`` cells in the top's hold repair and in
the ECO, and LVT buffers in the slice's base repair.

Port budgets
~~~~~~~~~~~~

Every top port is registered beside its pin, so the time left inside the top
is the period less the budget and the setup uncertainty. Minimum delays are
0 ps on every port of both levels. Inputs are driven by ``BUFx4_ASAP7_75t_R``
and outputs load 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget
     - Left inside
   * - ``ring_valid``, ``ring_header``, ``ring_data``
     - north
     - input 550 ps
     - 420 ps
   * - ``credit_return``, ``credit_release``, ``credit_release_tag``
     - west
     - output 500 ps
     - 470 ps
   * - ``desc_valid``, ``desc_data``
     - west
     - input 400 ps
     - 570 ps
   * - ``desc_ready``
     - west
     - output 400 ps
     - 570 ps
   * - ``array_valid``, ``array_data``
     - south
     - output 350 ps
     - 620 ps, from the slice's output register
   * - ``cfg_in_valid``, ``cfg_in``, ``cfg_out_valid``, ``cfg_out``
     - west
     - 4 ns both ways on ``reg_clk``
     - 5.97 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - 4 ns both ways in shift
     - 5.97 ns
   * - ``clk``, ``rst_n``
     - north, centre
     - clock, asynchronous reset
     -
   * - ``reg_clk``, ``reg_rst_n``
     - west
     - clock, asynchronous reset
     -

The specification gives no budget for ``desc_ready``, so it takes the
descriptor inputs' 400 ps. The resets are asynchronous at their pins and are
not timed up to the first flop of their synchronizer.

The slice's north ports each meet a column register of the top within about
20 um. Neither side of that hop has logic, so the cycle is split evenly. The
slice's inputs get 500 ps of input delay, and ``commit_count`` and
``skid_half`` 500 ps of output delay. The top's side is checked against the
slice's timing view. The array outputs get the top's 350 ps plus 10 ps for
the 3 um jog and the top's pin, 360 ps. The slice's scan ports get 5 ns in
shift, the top's 4 ns plus 1 ns for up to 1,000 um of buffered route along
the strip. Flat timing across both levels is the final judge of every
boundary path.

Timing exceptions
~~~~~~~~~~~~~~~~~

Only three kinds of exception are used, each with its reason in the
constraints. The reset pins are not timed to their synchronizers. Paths
between ``clk`` and ``reg_clk`` have the maximum delay given under Clocks and
no hold check. ``scan_en`` is a constant in each mode.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``reg_clk``
     - ``scan_en``
     - Ports timed
   * - ``func``
     - 1.0 GHz
     - 100 MHz
     - 0
     - All but scan
   * - ``shift``
     - 100 MHz
     - 100 MHz
     - 1
     - Scan ports

The two clocks stay asynchronous in both modes. Since no chain mixes clocks,
no shift path crosses between them. ``scan_en`` is held constant in both
modes, so its tree is built for transition only. The slice's timing views
carry the arcs of both modes and are written one corner a session.

Revisions
---------

The base revision closes at the base limits above and tapes in. The ECO
revision is for the next stepping. Both are delivered for the slice and the
top.

The ECO revision starts from the routed base databases and applies the ECO
limits. Its rules are these:

* No setup violation may appear at SS.
* Function, macros, pins and the clock tree stay frozen.
* Cells added or resized stay within 3% of the instances of each level,
  about 780 in the slice and 390 in the top by the cell estimate.
* Cells move only to legalize.
* Hold buffers stay under 8% of cell area.
* Each ECO netlist is proved equivalent to the unchanged RTL.

The ECO is a script on the base database, and the base RTL and scripts stay as
they are, so make rebuilds the base database before it applies the ECO. The
ECO has its own sign-off configuration, which holds the specification's
limits with the ECO's hold uncertainty and transition and lists what is
frozen.

The base layout keeps whitespace beside every logic region for the ECO's
cells. The base flow's hold margin and slew target are set from the first
routed run's histograms of fast-corner hold slack and of data-net transition,
so that the endpoints and nets that the ECO must mend stay within its 3%. The
first routed slice has 8 endpoints that a 10 ps hold uncertainty would put
into violation at FF and 274 data nets between 100 ps and 150 ps at SS,
against about 1,131 cells that 3% of the slice's instances allow (run
slice-09). The routed top has no endpoint that a 10 ps hold uncertainty would
put into violation and 26 data nets over 100 ps, against about 1,600 cells
(run stager-18). Both levels therefore keep a hold margin of 5 ps. The top's
repairs aim at 97.5 ps (a slew margin of 35%), which the sign-off of its
timing called for at 150 ps already (run stager-15); the slice keeps its
120 ps, since its layout is signed off.

RTL freeze
----------

The RTL is frozen at commit d519e33, the last that changed a file under
``rtl/``. The first full pass through layout, sign-off, flat timing and
coverage called for no further change of the RTL. One mismatch between the
ring node and the Interface document, the timing of a busy answer that only a
master with two requests open can draw, was settled in the document.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Synthesized area (um²)
     - Outline at 52% starting utilization
     - Outline as built
   * - ``stager_slice``
     - 28,000
     - 10,071, SRAMs included
     - 127.0 x 152.5 um (1:1.2)
     - 130.0 x 155.5 um
   * - ``stager``
     - 37,650
     - 5,001 of its own, 100,115 with the slices' views
     - 1,074.8 x 179.1 um (6:1)
     - 1,115.0 x 198.7 um

The synthesized areas are those of synthesis for the slow corner, before
scan, the clock tree and repair. The top's area with the slices counts each
slice by the area of its timing view (11,889 um²), not by its outline. The
top as built is set by the row of eight slice outlines and the seven
channels, 1,113 um together, and by the strip that the central block needs
(Floorplan, Top). Coverage joins continuous integration from the freeze.

Verification
------------

The Interface document and a reference model come before the RTL. Two small
models are checked before the RTL of the units that they describe. One covers
the link messages (beats, credits and release reports), the other the
scoreboard pipeline cycle by cycle. The self-checking testbench is written
from the Interface document. Its sustained workload measures the figures of
the Interface document (Performance) and gives the activity for the power
analysis. Each failing case of the design review is covered by a named run,
listed in the Design review document.
