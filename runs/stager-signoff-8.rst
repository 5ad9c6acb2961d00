stager-signoff-8: the top's whole run
=====================================

A clean clone of commit e392acc, on an empty build folder, ran
``make stager-signoff-run SIGNOFF_FLAGS=--record`` at 10 cores; the chain started at 2026-12-23T07:40:24 UTC and this run ended at 13:48:35 UTC
(exit 0). This record was written from the run's log when it ended;
its verdict block is quoted as printed.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 74 s
           note: cells inside stager_slice are not counted
   PASS  structure    7 of 7 items passed, 89 s
           note: unread inputs that are listed: 48
   PASS  placement    4 of 4 items passed, 98 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  crossings    8 of 8 items passed, 665 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  grid         7 of 7 items passed, 727 s
   PASS  equiv        6 of 6 items passed, 744 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 49 more
   PASS  macros       7 of 7 items passed, 3652 s
           note: fakeram_256x64 is not placed at this level, so its views were not compared
   PASS  parasitics   3 of 3 items passed, 3660 s
   PASS  electrical   13 of 13 items passed, 3663 s
           note: neither Liberty nor the SDC limits fanout
   PASS  corners      11 of 11 items passed, 3692 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        36 of 36 items passed, 3743 s
           note: timed by the project's Liberty views as given, not flat: stager_slice
   PASS  coverage     4 of 4 items passed, 6122 s
           note: 2 of 411 points left out, in issue_sequencer: unreachable at TRANSPOSE_DEPTH 16: pass_q is loaded with 0 at each pick and only this branch would advance it, so it never differs from LAST_PASS (0)
   PASS  lvs          7 of 7 items passed, 6173 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: stager_slice
   PASS  power        4 of 4 items passed, 6312 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each stager_slice counts with the 45.51 mW of its own run
   PASS  bench        15 of 15 items passed, 6389 s
   PASS  gatesim      22 of 22 items passed, 6533 s
   PASS  mutants      2 of 2 items passed, 7495 s
           note: survivors were not tried for equivalence: yosys had not finished after 75 minutes (patience = 3 triples every time-out); see /var/cache/stager-clean/build/signoff/stager/mutants/proofs/proof.log
           note: survivors were not tried for differences that no output uses: yosys had not finished after 75 minutes (patience = 3 triples every time-out); see /var/cache/stager-clean/build/signoff/stager/mutants/proofs/spread.log
           note: survivor 3 (all): rtl/column_stage.sv:52: bit 0 of a constant inverted in 'if (reset) begin', in the logic of u_column[3].slice_rd_valid
           note: survivor 92 (control): rtl/bank_arbiter.sv:145: u_slice[5].u_arbiter.column_valid[0] stuck at 1 in 'column_valid[j % 4] && column_buffer[j % 4] == 1'(j / 4)', in the logic of u_slice[5].u_arbiter.bank_write
   PASS  rtl          6 of 6 items passed, 7503 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 49 more
   PASS  ir           2 of 2 items passed, 7674 s
           note: static, with ideal supplies: VDD at the 2112 points of power.sources; VSS at the 2112 points of power.sources
   PASS  drc          3 of 3 items passed, 9518 s
           note: the deck ran on 448 of the die's 2240 windows; --seed draws others
           note: 467202 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  clocks       16 of 16 items passed, 18966 s
   PASS  constrained  19 of 19 items passed, 18966 s
           note: timed by set_max_delay alone, with no port budget: reg_rst_n, rst_n
   PASS  exceptions   3 of 3 items passed, 18967 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/stager.func.sdc:70, constraints/stager.func.sdc:72
   PASS  sdc          23 of 23 items passed, 18971 s
           note: the design's flow.sdc names constraints/stager.shift.sdc, which the main [[mode]] does not list
   PASS  routing      6 of 6 items passed, 19497 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   figures: bench_ring_beats_per_cycle=1 bench_rows_per_cycle=1 bench_shared_ring_beats_per_cycle=1 bench_shared_rows_per_cycle=0.75 bench_chunk_latency_cycles=11 bench_transposed_rows_per_cycle=1 bench_transpose_depth=16 bench_cycles=5839 synth_cells=38187 die_area_um2=2.2157e+05 core_area_um2=2.1942e+05 cell_area_um2=7294.9 wire_length_um=5.4292e+05 power_mw=380.8 period_ns=1 setup_slack_ns=0.052854 hold_slack_ns=0.004608 timed_endpoints=31826 exceptions=21 excepted_endpoints=320 max_delays_ns=1 multicycles=3 transposed_issue_share=1
   SIGNOFF PASS stager: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
