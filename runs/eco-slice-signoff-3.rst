eco-slice-signoff-3: the ECO slice's whole run from an empty build
===================================================================

A clean clone of commit 09cf1d4, on an empty build folder, ran ``make
views-stager_slice`` and then ``make signoff-eco-stager_slice
SIGNOFF_FLAGS=--record`` (``-j 8``), the first steps of ``make
signoff-eco-stager``, from 17:03 to 17:29 UTC. The top's base and ECO
layouts were built beside it in the same build (``make gds-eco-stager``),
for the ECO top's run that follows. It gives ``SIGNOFF PASS``, with the
``frozen`` table that eco-slice-signoff-2 could not start now judged.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 40 s
           note: unread inputs that are listed: 1
   PASS  placement    4 of 4 items passed, 47 s
   PASS  grid         7 of 7 items passed, 84 s
   PASS  design       14 of 14 items passed, 89 s
   PASS  parasitics   3 of 3 items passed, 139 s
   PASS  electrical   13 of 13 items passed, 139 s
           note: neither Liberty nor the SDC limits fanout
   PASS  frozen       7 of 7 items passed, 145 s
   PASS  corners      11 of 11 items passed, 145 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        36 of 36 items passed, 146 s
           note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
   PASS  crossings    2 of 2 items passed, 164 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  macros       7 of 7 items passed, 169 s
   PASS  equiv        6 of 6 items passed, 170 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 1 more
   PASS  lvs          7 of 7 items passed, 192 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  exceptions   3 of 3 items passed, 384 s
   PASS  clocks       10 of 10 items passed, 386 s
   PASS  constrained  19 of 19 items passed, 386 s
   PASS  sdc          22 of 22 items passed, 387 s
           note: the design's flow.sdc names constraints/stager_slice.func.sdc, which the main [[mode]] does not list
   PASS  coverage     3 of 3 items passed, 969 s
   PASS  rtl          6 of 6 items passed, 1000 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 1 more
   PASS  routing      6 of 6 items passed, 1089 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      8 of 8 items passed, 1096 s
   PASS  bench        7 of 7 items passed, 1111 s
           note: tested through a level above, as stager_tb.dut.u_slice[7], stager_tb.dut.u_slice[6], stager_tb.dut.u_slice[5], stager_tb.dut.u_slice[4], stager_tb.dut.u_slice[3] and 3 more
   PASS  drc          3 of 3 items passed, 1205 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
           note: the deck ran on 45 of the die's 224 windows; --seed draws others
           note: 32275 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  power        3 of 3 items passed, 1300 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 1362 s
           note: static, with ideal supplies: VDD over its 19 pin shapes on M6; VSS over its 19 pin shapes on M6
   PASS  mutants      2 of 2 items passed, 1467 s
           note: survivor 13 (all): rtl/write_skid_queue.sv:106: bit 1 of the value after 'if (reset) begin' inverted, in the logic of u_queue.count (Yosys's $mux, pin Y, bit 1 of 6)
           note: control: set aside by rule, without proof, and redrawn: 92. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 100 (control): rtl/bank_arbiter.sv:149: 'beat_bank == 2'(j % 4)' stuck at 1, in the logic of u_arbiter.bank_clock_enable
           note: survivor 103 (control): rtl/bank_arbiter.sv:149: beat_buffer stuck at 0 in 'beat_buffer == 1'(j / 4)', in the logic of u_arbiter.bank_clock_enable
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS stager_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures
-------

.. code-block:: text

   frozen    ports, pins, pin order, outline, clock tree, logic, placement: 0 changes
   goals     eco_cells_changed 658 (at most 1131): 437 added, 221 resized
   slack     setup/func/SS 0.11917 ns, read_valid$_SDFF_PP0_/QN to g_bank[7].u_sram.u_ram/wd_in[45]
   slack     hold/func/FF 0.000684 ns, u_transpose.g_square[0].g_row[15].g_element[4].value[2]$_DFF_P_/QN
             to u_transpose.g_square[0].g_row[15].g_element[7].value[2]$_DFF_P_/SI
   electrical slew/func/SS 0 pins over; worst rebuffer7189/A 0.09571 ns (at most 0.1)
   ir        drop/VDD 0.91557 % (at most 1); drop/VSS 0.92229 % (at most 1)
   power     45.53 mW on the workload at TT
   coverage  lines 100 % (204 of 204), branches 100 % (50 of 50)
   mutants   all 29 of 30 caught; control 18 of 20 caught, 1 set aside

The layout and its timing are those of eco-slice-signoff-1 to the last
digit. The IR drop rose from 0.80% to 0.92% and the power from 43.14 to
45.53 mW because the workload now also reads the filling buffer. The hold
slack at FF stays thin (+0.68 ps at 10 ps of uncertainty), on a shift
path inside the transpose array.
