eco-stager-signoff-2: the ECO top's whole run
=============================================

In a clean clone of commit 37b4977, on an empty build folder, ``make
views-stager_slice``, the ECO slice's whole run (eco-slice-signoff-4) and
the ECO top's layout were built, and ``make signoff-eco-stager-run
SIGNOFF_FLAGS=--record`` (``-j 10``) ran the ECO top's whole sign-off
from 18:47 UTC to 21:25 UTC. This record was written from the run's log and
report when it ended.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 58 s
           note: cells inside stager_slice are not counted
   PASS  structure    7 of 7 items passed, 68 s
           note: unread inputs that are listed: 48
   PASS  placement    4 of 4 items passed, 79 s
   PASS  design       14 of 14 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 206 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 49 more
   PASS  frozen       7 of 7 items passed, 208 s
   PASS  grid         7 of 7 items passed, 298 s
   PASS  crossings    8 of 8 items passed, 397 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  parasitics   3 of 3 items passed, 561 s
   PASS  electrical   13 of 13 items passed, 562 s
           note: neither Liberty nor the SDC limits fanout
   PASS  macros       7 of 7 items passed, 563 s
           note: fakeram_256x64 is not placed at this level, so its views were not compared
   PASS  slack        36 of 36 items passed, 564 s
           note: timed by the project's Liberty views as given, not flat: stager_slice
   PASS  corners      11 of 11 items passed, 568 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  lvs          7 of 7 items passed, 720 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: stager_slice
   PASS  power        4 of 4 items passed, 1033 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each stager_slice counts with the 45.53 mW of its own run
   PASS  coverage     4 of 4 items passed, 1069 s
           note: 2 of 411 points left out, in issue_sequencer: unreachable at TRANSPOSE_DEPTH 16: pass_q is loaded with 0 at each pick and only this branch would advance it, so it never differs from LAST_PASS (0)
   PASS  bench        15 of 15 items passed, 3401 s
   PASS  gatesim      22 of 22 items passed, 3902 s
   PASS  ir           2 of 2 items passed, 4241 s
           note: static, with ideal supplies: VDD at the 2112 points of power.sources; VSS at the 2112 points of power.sources
   PASS  rtl          6 of 6 items passed, 4768 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 49 more
   PASS  mutants      2 of 2 items passed, 4871 s
           note: control: set aside by rule, without proof, and redrawn: 92. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  drc          3 of 3 items passed, 5540 s
           note: the deck ran on 448 of the die's 2240 windows; --seed draws others
           note: 471260 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 7295 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  clocks       16 of 16 items passed, 9383 s
   PASS  exceptions   3 of 3 items passed, 9383 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at /var/cache/clean/build/eco/stager/stager.func.sdc:70, /var/cache/clean/build/eco/stager/stager.func.sdc:72
   PASS  constrained  19 of 19 items passed, 9383 s
           note: timed by set_max_delay alone, with no port budget: reg_rst_n, rst_n
   PASS  sdc          23 of 23 items passed, 9385 s
           note: the design's flow.sdc names constraints/stager.func.sdc, constraints/stager.shift.sdc, which the main [[mode]] does not list
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS stager_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Figures
-------

.. code-block:: text

   electrical slew/func/SS: 0 pins over; worst load_slew29685/A 0.09927 ns (at most 0.1)
   slack      setup/func/SS: 0.052822 ns (at least 0), u_control.u_scoreboard.slot_q[9][0][0]$_DFFE_PP_/QN to u_control.u_sequencer.row_q[1]$_DFFE_PP_/D
   slack      output_setup/func/SS: 0.31238 ns (at least 0), u_west.credit_release_tag[3]$_SDFFE_PP0P_/QN to credit_release_tag[3]
   slack      hold/func/FF: 0.005438 ns (at least 0), cfg_in[4] to u_ring_node.scratch[4]$_DFFE_PP_/D
   slack      output_hold/func/FF: 0.03855 ns (at least 0), u_ring_node.hold_flit[13]$_DFFE_PP_/QN to scan_out[53]
   ir         drop/VDD: 1.0466 % (at most 1.5), 7.33 mV at u_slice[0] (65.88, 76.321)
   ir         drop/VSS: 0.94114 % (at most 1.5), 6.59 mV at u_slice[3] (487.08, 75.937)
   goals      eco_cells_changed: 1199 (at most 1622)
   frozen     logic: 0 changes
   frozen     placement: 0 changes

   power_mw 381.11194730573453, ir_drop_pct 1.0465714285714205, cells_added 28, cells_resized 1171

   coverage 99.5 % of lines and 99.2 % of branches; mutants 30 of 30 (1 other proved equivalent)
   and 20 of 20 (1 set aside); clock-pin slew 24.1 ps; port skew 27.1 ps (limit 30)

Summary
-------

The ECO top is signed off, after the ECO slice's eco-slice-signoff-4 in
the same build, in 2 hours 38 minutes at 10 cores. The slew round's two
resized drivers cleared the two pins that failed eco-stager-signoff-1. The
worst data transition at SS is now 99.3 ps (``load_slew29685/A``) against
100 ps, which leaves almost no margin. The hold at FF is +5.4 ps at 10 ps
of uncertainty, on a register ring input. The IR drop is 1.05% against
1.5%, with each ECO slice counted at its own run's power.
