slice-signoff-9: the slice's whole run, ahead of the top's
==========================================================

A clean clone of commit e392acc, on an empty build folder, ran
``make slice-signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12``; the chain started at 2026-12-23T07:40:24 UTC and this run ended at 08:21:07 UTC
(exit 0). This record was written from the run's log when it ended;
its verdict block is quoted as printed.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 66 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    7 of 7 items passed, 74 s
           note: unread inputs that are listed: 1
   PASS  design       14 of 14 items passed, 78 s
   PASS  grid         7 of 7 items passed, 97 s
   PASS  crossings    2 of 2 items passed, 185 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  macros       7 of 7 items passed, 290 s
   PASS  equiv        6 of 6 items passed, 291 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 1 more
   PASS  parasitics   3 of 3 items passed, 301 s
   PASS  electrical   13 of 13 items passed, 302 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 307 s
           note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 311 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  lvs          7 of 7 items passed, 348 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  coverage     3 of 3 items passed, 697 s
   PASS  rtl          6 of 6 items passed, 791 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 1 more
   PASS  exceptions   3 of 3 items passed, 1028 s
   PASS  constrained  19 of 19 items passed, 1029 s
   PASS  clocks       10 of 10 items passed, 1029 s
   PASS  sdc          22 of 22 items passed, 1030 s
   PASS  bench        7 of 7 items passed, 1124 s
           note: tested through a level above, as stager_tb.dut.u_slice[7], stager_tb.dut.u_slice[6], stager_tb.dut.u_slice[5], stager_tb.dut.u_slice[4], stager_tb.dut.u_slice[3] and 3 more
   PASS  routing      6 of 6 items passed, 1287 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 1502 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
           note: the deck ran on 45 of the die's 224 windows; --seed draws others
           note: 30868 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1612 s
           note: survivor 13 (all): rtl/write_skid_queue.sv:106: bit 1 of the value after 'if (reset) begin' inverted, in the logic of u_queue.count (Yosys's $mux, pin Y, bit 1 of 6)
           note: control: set aside by rule, without proof, and redrawn: 92. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 100 (control): rtl/bank_arbiter.sv:149: 'beat_bank == 2'(j % 4)' stuck at 1, in the logic of u_arbiter.bank_clock_enable
           note: survivor 103 (control): rtl/bank_arbiter.sv:149: beat_buffer stuck at 0 in 'beat_buffer == 1'(j / 4)', in the logic of u_arbiter.bank_clock_enable
   PASS  gatesim      8 of 8 items passed, 1730 s
   PASS  power        3 of 3 items passed, 2093 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 2224 s
           note: static, with ideal supplies: VDD over its 19 pin shapes on M6; VSS over its 19 pin shapes on M6
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: bench_ring_beats_per_cycle=1 bench_rows_per_cycle=1 bench_shared_ring_beats_per_cycle=1 bench_shared_rows_per_cycle=0.75 bench_chunk_latency_cycles=11 bench_transposed_rows_per_cycle=1 bench_transpose_depth=16 bench_cycles=5839 synth_cells=27992 die_area_um2=20223 core_area_um2=19610 cell_area_um2=6385.4 wire_length_um=4.1467e+05 power_mw=45.511 period_ns=1 setup_slack_ns=0.13664 hold_slack_ns=0.00181 timed_endpoints=32914 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS stager_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
