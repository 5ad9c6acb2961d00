Verification
============

The testbench ``tb/stager_tb.sv`` drives the top level ``stager`` at its ports
and checks every output against the Interface document. The slice
``stager_slice`` is tested where it stands, as the eight ``u_slice`` instances
of the top. The sign-off command builds the testbench, measures its coverage
and the mutants that it catches, and runs it on the slice's netlists.

The routed slice holds six scan chains and the routed top holds 54, and every
output of the top is driven from a register that the core or register ring
reset clears. Sign-off does not trace the chains and runs the testbench in two
states, so short simulations of the project's own cover both. They run in the
simulator named in ``tools/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Design
     - Passes when
   * - ``scan-shift-stager_slice``
     - Routed netlist of the slice
     - Every chain passes the shifted pattern with its traced length and
       inversion
   * - ``scan-shift-stager``
     - Routed netlist of the top, with the routed slice in each ``u_slice``
     - As for the slice, over all 54 chains
   * - ``four-state-stager``
     - RTL of the top level
     - No control output is unknown after reset, and the testbench passes
   * - ``scan-shift-bad``, ``scan-shift-stager-bad``
     - Routed netlist of either level with one chain cut
     - The scan shift simulation fails
   * - ``four-state-bad``
     - RTL without the reset of ``credit_return``
     - The four-state simulation fails

Coverage
--------

The top level takes all eleven runs of ``tb/runs.txt``. The slice takes the
four that load its skid queue and bank arbiter hardest: ``workload``,
``bank_conflict``, ``commit_order`` and ``random +seed=3``.

``workload`` holds two runs in which reads and writes share one buffer. In
the first, the reads of resident chunks are queued ahead of the writes. The
second reads the filling buffer after a core reset. It sends 56 chunks of 16
rows into buffer 0 and reads each in three passes as soon as its own beats are
counted, and the testbench's link partner spends a credit, or answers a
release report, three edges after it sees it. The run fails unless the
window from the first row of chunk 12 to that of chunk 52 holds at least 1.0
beats and 0.75 rows a cycle. With ``+partner_delay=N`` the partner is ``N``
cycles slower, and the rates are printed but not judged.

Each level must reach 90% of its lines and of its branches over its runs. The
figures below are those of run coverage-1.

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - Lines
     - Branches
   * - Top
     - 11
     - 840 of 844 (99.5%)
     - 238 of 240 (99.2%)
   * - Slice
     - 4
     - 204 of 204 (100%)
     - 50 of 50 (100%)

One branch of ``issue_sequencer`` is excluded in the sign-off configuration. It
moves a block on to its next transpose pass, and at the built depth of 16 a
block is read in one pass. Two branches of ``reg_ring_node`` are not reached.
They hold an arriving flit for a cycle when it meets the data flit of a core
access's response, which only a master with two requests open can cause.

Mutants
-------

``bank_conflict`` ends with fifteen beats for buffer 0 queued behind
continuous reads of that buffer, one short of the 16 at which a slice raises
``skid_half``. The reader's 128 rows must then leave in 128 consecutive
cycles, and the queued chunk is read once its last beat follows. A skid queue
whose count resets to 2 instead of 0 (``rtl/write_skid_queue.sv`` line 106)
raises ``skid_half`` two beats early, and the run fails on the empty read slot.

Four other survivors change no port of their level, so no test is written
for them. In ``rtl/bank_arbiter.sv`` line 149, the stuck bank compare opens the
clock gate of buffer 0's bank 2 for every beat of buffer 0, and the stuck
buffer compare opens that of buffer 0's bank 3 for every beat of bank 3. Each
adds only clock edges at which the bank's ``ce_in`` is low, because every
access of a bank already opens its gate. With ``column_valid[0]`` stuck at 1
in line 145, the extra write of bank 0 of either buffer falls only in cycles
in which that bank's clock gate is closed. A column read valid set in reset
(``rtl/column_stage.sv`` line 52) reaches the slice only in cycles in which the
slice's own reset register, loaded from the same reset a cycle later, still
clears the slice's read valid. Applied in every slice or column and run beside
the unchanged design through all eleven runs, each of the four changed its own
signal in hundreds to tens of thousands of cycles and no port of the slice or
the top, nor any SRAM word.

Scan shift
----------

The chains are traced in the routed netlist by ``tests/scan/scan_chains.py``.
From ``scan_in[c]`` it follows the net through buffers and inverters to the
``SI`` pin of the next scan flop, and from that flop's ``QN`` on, until it
reaches ``scan_out[c]``. A net that reaches no ``SI`` pin, or more than one,
a loop, a chain that ends at another chain's port and a flop on no chain are
errors. The kit's scan flops have only the inverted output, so a chain
inverts when the count of its flops and inverters is odd.

.. list-table:: Chains of the routed slice
   :header-rows: 1

   * - Chain
     - Flops
     - Output
   * - 0 to 4
     - 1,276 each
     - as shifted in
   * - 5
     - 1,271
     - inverted

All 7,651 flops lie on a chain, and the lengths match those that the scan
stitch step printed.

At the top, a net that reaches a slice's ``scan_in[c]`` goes on from that
slice's ``scan_out[c]``, and the slice's chain counts with the length and
inversion traced in the slice's own netlist. Chain ``c`` of ``u_slice[k]``
must lie on chain ``6k + c`` of the top, and a slice chain on no chain or on
two is an error. The lengths below are those of the routed top of run
stager-09.

.. list-table:: Chains of the routed top
   :header-rows: 1

   * - Chain
     - Flops
     - Output
   * - ``6k`` to ``6k + 4``
     - 1,276 each, slice ``k`` alone
     - as shifted in
   * - ``6k + 5``
     - 1,271, slice ``k`` alone
     - inverted
   * - 48 to 51
     - 1,288 each
     - as shifted in
   * - 52
     - 1,284
     - as shifted in
   * - 53, on ``reg_clk``
     - 90
     - as shifted in

All 6,526 flops of the top lie on chains 48 to 53.

The testbench ``tests/scan/scan_shift_tb.sv`` shifts every chain of a level at
once, through a wrapper of that level (``tests/scan/scan_dut_stager_slice.sv``
or ``tests/scan/scan_dut_stager.sv``) that holds ``scan_en`` high, the resets
asserted and the functional inputs low. At the top, ``clk`` and ``reg_clk``
take the same shift clock of 100 MHz, since no chain mixes them. The run lasts
twice the longest chain plus a walk of 64 cycles for up to 31 chains and 128
for more (2,616 cycles in the slice and 2,704 at the top). In the walk each
chain is given a lone one, then a lone zero, at a position of its own, so
that crossed chains show. After it each chain takes a sequence from a 16-bit
LFSR with a seed of its own. From cycle ``L`` on, where ``L`` is the chain's traced length,
``scan_out[c]`` must equal the bit shifted into ``scan_in[c]`` exactly ``L``
cycles before, inverted where the chain inverts. A difference or an unknown
value on any chain gives ``BENCH FAIL`` and a failing exit. A chain that is
cut, shorter, longer or of the other polarity therefore fails.

The netlists run with the kit's Verilog cell models, without their timing,
and with the SRAM model of ``tb/models``. The kit models its cells at RVT
only, so a copy under ``build/`` takes every cell under its LVT and SLVT
names. The clock gates pass the clock through their ``SE`` input. In the copy
every flop output has a delay of 20 ps, so that no flop at the end of a deeper
clock branch can take its neighbour's new value in the same zero-delay step.

Four-state simulation
---------------------

The top-level testbench ``tb/stager_tb.sv`` runs from the RTL of the design
inside ``tests/four_state/four_state_tb.sv``, a wrapper that watches the ports
of ``stager``. Every register starts unknown, as does every SRAM word. The
testbench's own limit of ten failures is lifted, so the monitor sees every
run to its end.

.. list-table:: Runs
   :header-rows: 1

   * - Plusargs
     - Content
   * - ``+test=core_reset +seed=1``
     - Core reset from time zero, then again in mid-traffic, briefly during
       an open register write, and in eleven steps of one ``reg_clk`` period
       across further writes
   * - ``+test=reg_reset +seed=2``
     - Register ring reset in mid-traffic with a core read open

Each domain is watched from the first rising edge of its clock at which its
reset is sampled high. From then on the following must be known at every
rising edge of the domain's clock.

.. list-table:: Outputs that must be known
   :header-rows: 1

   * - Output
     - Clock
     - Checked
   * - ``desc_ready``, ``credit_return``, ``credit_release``, ``array_valid``
     - ``clk``
     - always
   * - ``credit_release_tag``
     - ``clk``
     - while ``credit_release`` is high
   * - Slice ``k``'s 256 bits of ``array_data``
     - ``clk``
     - while ``array_valid[k]`` is high
   * - ``cfg_out_valid``
     - ``reg_clk``
     - always
   * - ``cfg_out``
     - ``reg_clk``
     - while ``cfg_out_valid`` is high

The Interface document (Resets) requires ``desc_ready``, ``credit_return``,
``credit_release`` and ``array_valid`` to be low while the core domain is in
reset, and ``cfg_out_valid`` while the register ring node is. If the
synchronizer's first flop samples the reset high at edge ``e``, the domain
leaves reset at edge ``e + 2``, so after a reset of at least four cycles
these outputs must also be low after edges ``e`` to ``e + 2``. The Interface document
requires no data output to be low in reset.

A run passes when the wrapper prints ``FOUR STATE PASS`` and the testbench
``BENCH PASS``.

Bad cases
---------

Each check is shown to fail on a faulty input kept in ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Result
   * - ``scan-shift-bad``
     - ``scan_shift_cut_chain.sed`` ties ``SI`` of ``beat_bank[1]`` low in a
       copy of the routed netlist, the 1,269th of the 1,276 flops of chain 2. The
       expected chains are those of the routed netlist.
     - Chain 2 gives 658 wrong bits of 1,340, the others none.
       ``BENCH FAIL: 1 of 6 chains``
   * - ``scan-shift-stager-bad``
     - ``scan_shift_stager_cut_chain.sed`` ties ``SI`` of
       ``u_credit.pending[3]`` low in a copy of the routed top, the 456th of
       the 1,288 flops of chain 49. The expected chains are those of the
       routed netlists.
     - Chain 49 gives 700 wrong bits of 1,416, the others none.
       ``BENCH FAIL: 1 of 54 chains``
   * - ``four-state-bad``
     - ``four_state_credit_return_reset.patch`` removes the reset of the
       ``credit_return`` register in a copy of the RTL
     - ``credit_return`` is unknown at 4 edges after the first reset and
       high at 3 edges at the end of a later core reset. ``FOUR STATE FAIL``

Results
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Wall time
   * - ``scan-shift-stager_slice``
     - Six chains, 1,340 to 1,345 bits compared on each, none wrong
     - 6 s, of which the chain trace takes 3 s
   * - ``scan-shift-stager``
     - 54 chains, 1,416 to 2,614 bits compared on each, none wrong
     - 14 s, of which the chain trace takes 10 s
   * - ``four-state-stager``
     - 7,499 and 5,229 ``clk`` edges, no unknown output, both runs pass
     - 6 s
   * - ``scan-shift-bad``
     - Fails as intended
     - 3 s
   * - ``scan-shift-stager-bad``
     - Fails as intended
     - 5 s
   * - ``four-state-bad``
     - Fails as intended
     - 4 s
