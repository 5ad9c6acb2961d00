stager-signoff-7: the top's whole sign-off passes
=================================================

A clean clone of commit eb891e2, on a machine with an empty build folder,
ran both halves of ``make stager-signoff`` on one build: the slice's flow
and its whole run (slice-signoff-8, ``SIGNOFF PASS``, 17:05 to 17:52),
beside the top's flow to GDS and its picture (17:09 to 17:20), then the
top's whole run, ``make stager-signoff-run SIGNOFF_FLAGS=--record`` at 10
cores (``STAGER_SIGNOFF_CORES``), from 17:52 to 21:43: 3 hours 51 minutes.
The layout, flows and checks are those of commit 21f13ba (the later commits
change only records and documents).

Verdict
-------

The block below is the verdict as the run printed it, with its notes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 51 s
           note: cells inside stager_slice are not counted
   PASS  structure    7 of 7 items passed, 62 s
           note: unread inputs that are listed: 48
   PASS  design       14 of 14 items passed, 92 s
   PASS  placement    4 of 4 items passed, 102 s
   PASS  crossings    8 of 8 items passed, 131 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  grid         7 of 7 items passed, 1236 s
   PASS  equiv        6 of 6 items passed, 1247 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 49 more
   PASS  lvs          7 of 7 items passed, 1426 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: stager_slice
   PASS  parasitics   3 of 3 items passed, 1586 s
   PASS  bench        15 of 15 items passed, 1586 s
   PASS  electrical   13 of 13 items passed, 1586 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 1588 s
           note: timed by the project's Liberty views as given, not flat: stager_slice
   PASS  corners      11 of 11 items passed, 1591 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  macros       7 of 7 items passed, 4124 s
           note: fakeram_256x64 is not placed at this level, so its views were not compared
   PASS  coverage     4 of 4 items passed, 4378 s
           note: 2 of 409 points left out, in issue_sequencer: unreachable at TRANSPOSE_DEPTH 16: pass_q is loaded with 0 at each pick and only this branch would advance it, so it never differs from LAST_PASS (0)
   PASS  power        4 of 4 items passed, 5302 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each stager_slice counts with the 43.12 mW of its own run
   PASS  gatesim      22 of 22 items passed, 5466 s
   PASS  routing      6 of 6 items passed, 6125 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  rtl          6 of 6 items passed, 6646 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 49 more
   PASS  ir           2 of 2 items passed, 6694 s
           note: static, with ideal supplies: VDD at the 2112 points of power.sources; VSS at the 2112 points of power.sources
   PASS  mutants      2 of 2 items passed, 7164 s
           note: control: set aside by rule, without proof, and redrawn: 92. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  drc          3 of 3 items passed, 8252 s
           note: the deck ran on 448 of the die's 2240 windows; --seed draws others
           note: 464362 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  clocks       16 of 16 items passed, 13727 s
   PASS  exceptions   3 of 3 items passed, 13727 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/stager.func.sdc:70, constraints/stager.func.sdc:72
   PASS  constrained  19 of 19 items passed, 13727 s
           note: timed by set_max_delay alone, with no port budget: reg_rst_n, rst_n
   PASS  sdc          23 of 23 items passed, 13731 s
           note: the design's flow.sdc names constraints/stager.shift.sdc, which the main [[mode]] does not list
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   figures: bench_ring_beats_per_cycle=1 bench_rows_per_cycle=1 bench_shared_ring_beats_per_cycle=1 bench_shared_rows_per_cycle=0.75 bench_chunk_latency_cycles=11 bench_transposed_rows_per_cycle=1 bench_transpose_depth=16 bench_cycles=1919 synth_cells=37642 die_area_um2=2.2157e+05 core_area_um2=2.1942e+05 cell_area_um2=7228.5 wire_length_um=5.3627e+05 power_mw=361.21 period_ns=1 setup_slack_ns=0.045579 hold_slack_ns=0.00959 timed_endpoints=31826 exceptions=21 excepted_endpoints=320 max_delays_ns=1 multicycles=3 transposed_issue_share=1
   SIGNOFF PASS stager: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

What it settles
---------------

``SIGNOFF PASS`` for ``stager``, with ``levels`` passing on the slice's
run in the same build (slice-signoff-8 on the same GDS and RTL). This
closes the failure of stager-signoff-5, whose build lacked the slice's run.
Figures from the run's report: setup +45.6 ps at SS (func), hold +9.6 ps
at FF, no pin over its slew or capacitance limit (worst slew 91.6 ps at a
slice's clock pin, SS), IR drop 0.99% on VDD and 0.89% on VSS against 1.5%,
power 361.21 mW with each slice counted at the 43.12 mW of its own run,
mutants 30 of 30 and 20 of 20 caught (no survivor in the top's draw), DRC
with no marker in a judged rule on 448 of the 2,240 windows.

The ``exceptions`` group notes that the multicycle path to ``scan_out`` in
the functional mode (constraints/stager.func.sdc, lines 70 and 72) is not
proved by the command and needs the project's proof or assertion. The
project has neither: its reason, in the constraints document, rests on the
test procedure (``scan_out`` is read only while shifting). This is listed
under Open in the README.

Where the time went
-------------------

The SS audit sessions (modes func and shift, one thread each) were the
long pole, as in stager-signoff-5. Both started at 18:19, 27 minutes into
the run; shift ended at 21:21 (3 hours 2 minutes) and func at 21:41 (3
hours 22 minutes). Their output (audit.tsv in the run's timing folder),
read while they worked, shows two passes over the port bits, 2,715 in func
and 2,769 in shift. The first pass reached 2,400 port bits in about 70
minutes; the 512 bits of ``ring_data`` and the 54 ``scan_out`` bits then
went at 7 to 21 bits a minute, and one ``scan_out`` bit took over four
minutes. The second pass repeated that shape. The longer session ended 1
hour 38 minutes inside the 5 hours that ``patience = 5`` gives it.

Memory: the machine has 48 GB and 76 GB of swap. At 18:51, while the
mutation check's two proofs (14 GB and 11 GB) and the command's own
process (up to 28 GB) ran beside the audit, 48.3 GB of memory and 51.5 GB
of swap were in use, and the machine paged hard; the audit's rate in that
hour was the lowest of the run. No process was killed.
