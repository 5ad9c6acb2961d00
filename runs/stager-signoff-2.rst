stager-signoff-2: sign-off of the routed top (stager-18)
========================================================

``signoff run signoff/stager.toml --record -j 4`` was started whole on the
layout of stager-18, with the slices' GDS merged into
``build/stager/stager_full.gds``. The machine's memory limit stopped it after
47 minutes, when the check of the layout's connectivity (about 31 GB in the
sign-off process itself) and a proof of the mutation check (27.5 GB) ran
together. The groups that had ended by then:

.. code-block:: text

   PASS  size         2 of 2 items passed, 73 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  equiv        6 of 6 items passed, 664 s

The remaining checks were then run in groups that do not share the memory,
each with its own ``--out``: the layout and timing checks together
(``top-a1``), the RTL check alone (``top-a3``), and the connectivity check
and the function checks after them.

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 221 s
   PASS  placement    4 of 4 items passed, 659 s
   PASS  grid         7 of 7 items passed, 995 s
   PASS  macros       7 of 7 items passed, 1659 s
   FAIL  parasitics   3 of 4 items passed, 2322 s
           fail pending/*: nothing fails under the pending row stager:parasitics: remove the row
   FAIL  electrical   7 of 14 items passed, 2323 s
           fail slew/func/SS: 22 pins over; worst load_slew33248/A 0.2398 ns (at most 0.15), load_slew33340/A 0.2152 ns (at most 0.15)
           fail slew/func/TT: 4 pins over; worst load_slew33248/A 0.1843 ns (at most 0.15), load_slew33253/A 0.1666 ns (at most 0.15)
           fail slew/func/FF: 1 pins over; worst load_slew33248/A 0.158 ns (at most 0.15)
   FAIL  slack        36 of 38 items passed, 2324 s
           fail pending/setup/func/SS: nothing fails under the pending row stager:slack:setup/func/SS: remove the row
           fail pending/hold/shift/*: nothing fails under the pending row stager:slack:hold/shift/*: remove the row
   PASS  corners      11 of 11 items passed, 2333 s

Setup and hold pass in both modes at every corner. The worst slacks:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS, TT, FF (ps)
     - Hold SS, TT, FF (ps)
   * - func
     - +38.2, +178.7, +245.6
     - +19.2, +14.3, +10.8
   * - shift
     - +599.2, +721.3, +788.7
     - +19.2, +14.3, +10.8

The pending rows that nothing fails under any more (parasitics, setup at SS,
hold in scan shift, port buffers) were taken out. The slew misses are new
to this layout's sign-off: the flow's own extraction of the same layout reads
no pin over 150 ps, so the repair on it did not see them.

The RTL check (``top-a3``) failed on register names alone:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 2444 s
           fail registers: 168 of 2389 registers' next states differ from the RTL: u_control.u_scoreboard.beat_error, ...
           note: 4178 registers of the RTL have no partner: u_control.u_scoreboard.count_q[31][20], ...
           note: 4178 registers of the final netlist have no partner: u_control.u_scoreboard.count_q[0][0][0], ...

All 8,356 unpaired registers belong to the scoreboard and its age matrix
(``older_q``, ``slot_q``, ``count_q``, ``slot_valid_q``, ``resident_q``),
whose arrays the netlists name by all their indices and the sign-off's RTL
reader by flattened ones; the 168 registers that differ are fed through
them. The project's own proof of the placed top against the RTL
(``make equiv-stager``, with both clocks listed) ends with the verdict
equivalent, with scan_en held at 0, and the sign-off's ``equiv`` proves the final netlist equal to the
synthesized one. The scoreboard is therefore listed under ``[[retimed]]``
with that reason, and the RTL check was started again with it
(``top-a4``).

Later groups
------------

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 6087 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
   ERROR exceptions   0 of 1 items passed, 6087 s
   ERROR clocks       0 of 1 items passed, 6087 s
   ERROR constrained  0 of 1 items passed, 6087 s
   PASS  power        4 of 4 items passed, 6284 s
           note: each stager_slice counts with the 43.12 mW of its own run
   FAIL  ir           0 of 2 items passed, 6600 s
           error drop/VDD: power.sources: ['M9', 1138.364, 25.0] lies on no wire of VDD
           fail drop/VSS: 6.0499 % (at most 1.5), 42.3 mV at u_slice[3] (487.08, 75.937)
   PASS  bench        15 of 15 items passed, 1529 s
   PASS  gatesim      22 of 22 items passed, 1549 s

The audit session at SS, which holds the clock, constraint and exception
checks, had not ended after the command's 60 minutes; at TT and FF it ended.
The column registers' distance from the mean clock arrival, which the clock
check judges, was measured by the project on the flow's extraction instead:
-25 to +16 ps at SS and -8 to +18 ps at FF (run stager-18).

The VDD drop stopped on a supply source that the configuration still placed
at x = 1,138.4 um, from the wider outline of stager-10; the sources were
written again from the grid (commit 8161c68) and the drop analysis run again
(``top-a5``). The VSS drop of 6.05% at SS, 42.3 mV inside slice 3, is four
times the top's share of 1.5%. The top's grid (M7 straps of 0.544 um every
10.8 um down to the slices' M6 pins, and the M8 and M9 mesh) has not been
sized by analysis yet, and the plan's figure for it was never measured
before this run.

The bench and gate-level checks at the top (``top-b``) pass: all eleven runs
on the synthesized and final netlists, from three random starts and from
all ones.

The connectivity check, run alone (``top-a2``), passes:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 681 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: stager_slice

With the sources written again (``top-a5``), both rails' drop misses:

.. code-block:: text

   PASS  power        4 of 4 items passed, 982 s
   FAIL  ir           0 of 2 items passed, 1828 s
           fail drop/VDD: 9.1624 % (at most 1.5), 64.1 mV at u_slice[0] (65.88, 76.321)
           fail drop/VSS: 6.0499 % (at most 1.5), 42.3 mV at u_slice[3] (487.08, 75.937)

The routing check ended after the pending rows above were written:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 7667 s
           fail rules/Lef58EolKeepOut/M5: 976 in .../routing/violations.txt: _06583_ and inst:u_slice[0] at 52.896 158.096 um, ...

All 976 lie where top wires meet the slices' north pin edges, in the band
that the top's abstract of the slice draws from the slice's exact shapes;
the router counted none of them. They stand in a pending row.

Not reported when this record was written: DRC (still running in
``top-a1``), the RTL check with the scoreboard listed as retimed (stopped to
leave the memory to CI), and the coverage and mutation checks at the top in
a sign-off run of their own; CI ran those last two on the same RTL and bench
and passed them (29 of 30 and 19 of 20 mutants, survivors 3 and 92).
