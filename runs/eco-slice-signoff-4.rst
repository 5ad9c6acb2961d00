eco-slice-signoff-4: the ECO slice's whole run with the slew round
===================================================================

A clean clone of commit 37b4977, on an empty build folder, ran ``make
views-stager_slice``, built the ECO slice, and ran ``make
signoff-eco-stager_slice SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` from
18:20 to 18:47 UTC, with the top's base and ECO layouts built beside it
for the ECO top's run that follows in the same build. The ECO now ends in
the slew round, which found no net over the limit in the slice. The run
gives ``SIGNOFF PASS``, with every figure equal to that of
eco-slice-signoff-3 (setup +119.2 ps, hold +0.68 ps, 437 cells added and
221 resized, IR drop 0.92%, 45.53 mW, 29 of 30 and 18 of 20 mutants).

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 43 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  structure    7 of 7 items passed, 59 s
           note: unread inputs that are listed: 1
   PASS  design       14 of 14 items passed, 85 s
   PASS  macros       7 of 7 items passed, 90 s
   PASS  crossings    2 of 2 items passed, 113 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  parasitics   3 of 3 items passed, 167 s
   PASS  electrical   13 of 13 items passed, 168 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 171 s
           note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 173 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  frozen       7 of 7 items passed, 190 s
   PASS  lvs          7 of 7 items passed, 242 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  exceptions   3 of 3 items passed, 335 s
   PASS  constrained  19 of 19 items passed, 336 s
   PASS  clocks       10 of 10 items passed, 336 s
   PASS  sdc          22 of 22 items passed, 336 s
           note: the design's flow.sdc names constraints/stager_slice.func.sdc, which the main [[mode]] does not list
   PASS  equiv        6 of 6 items passed, 508 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 1 more
   PASS  rtl          6 of 6 items passed, 509 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 1 more
   PASS  coverage     3 of 3 items passed, 588 s
   PASS  routing      6 of 6 items passed, 706 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  bench        7 of 7 items passed, 708 s
           note: tested through a level above, as stager_tb.dut.u_slice[7], stager_tb.dut.u_slice[6], stager_tb.dut.u_slice[5], stager_tb.dut.u_slice[4], stager_tb.dut.u_slice[3] and 3 more
   PASS  drc          3 of 3 items passed, 854 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
           note: the deck ran on 45 of the die's 224 windows; --seed draws others
           note: 32275 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 974 s
           note: survivor 13 (all): rtl/write_skid_queue.sv:106: bit 1 of the value after 'if (reset) begin' inverted, in the logic of u_queue.count (Yosys's $mux, pin Y, bit 1 of 6)
           note: control: set aside by rule, without proof, and redrawn: 92. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 100 (control): rtl/bank_arbiter.sv:149: 'beat_bank == 2'(j % 4)' stuck at 1, in the logic of u_arbiter.bank_clock_enable
           note: survivor 103 (control): rtl/bank_arbiter.sv:149: beat_buffer stuck at 0 in 'beat_buffer == 1'(j / 4)', in the logic of u_arbiter.bank_clock_enable
   PASS  gatesim      8 of 8 items passed, 1127 s
   PASS  power        3 of 3 items passed, 1589 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 1663 s
           note: static, with ideal supplies: VDD over its 19 pin shapes on M6; VSS over its 19 pin shapes on M6
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS stager_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
