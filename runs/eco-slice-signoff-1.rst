eco-slice-signoff-1: whole sign-off of the ECO slice from a clean checkout
==========================================================================

In the clean clone of commit 98df06f (that of stager-signoff-4), after the
top's run had been stopped, ``make eco-stager_slice gds-eco-stager_slice
views-eco-stager_slice`` rebuilt the slice's ECO on the routed base slice
(the figures of eco-slice-01 to the last digit) and ``make
signoff-eco-stager_slice SIGNOFF_FLAGS=--record`` ran the ECO slice's whole
sign-off (``signoff/stager_slice_eco.toml``, ``-j 8``), alone on the
machine, in 43 minutes. It gives ``SIGNOFF PASS``.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 303 s
   PASS  electrical   13 of 13 items passed, 310 s
   PASS  slack        36 of 36 items passed, 317 s
   PASS  lvs          7 of 7 items passed, 420 s
   PASS  equiv        6 of 6 items passed, 427 s
   PASS  sdc          22 of 22 items passed, 702 s
   PASS  drc          3 of 3 items passed, 2389 s
   PASS  mutants      2 of 2 items passed, 2455 s
   PASS  ir           2 of 2 items passed, 2554 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS stager_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   electrical slew/func/SS pass 0 pins over; worst rebuffer7189/A 0.09571 ns (at most 0.1)
   slack setup/func/SS pass 0.11917 ns (at least 0), read_valid$_SDFF_PP0_/QN to g_bank[7].u_sram.u_ram/wd_in[45]
   slack hold/func/FF pass 0.000684 ns (at least 0), u_transpose.g_square[0].g_row[15].g_element[4].value[2]$_DFF_P_/QN to ...
   ir drop/VDD pass 0.79914 % (at most 1); ir drop/VSS pass 0.80429 %
   goals die_area_um2/min pass 20223 (at least 19500); die_area_um2/max pass 20223 (at most 20400)
   goals eco_cells_changed pass 658 (at most 1131)
   mutants all pass 96.667 % (at least 85), 29 of 30 caught; control pass 90 %, 18 of 20 caught

The 100 ps transition limit and the 10 ps hold uncertainty of the ECO's
constraints are what the run judged (the electrical items' bound, and the
hold paths' clock uncertainty shown in eco-slice-01). The figures that
``--record`` wrote are in ``runs/signoff.csv`` under ``stager_slice_eco``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (slice-signoff-5)
     - ECO (this run)
   * - Hold at FF, sign-off
     - +1.8 ps at 5 ps
     - +0.68 ps at 10 ps
   * - Worst data-net transition at SS
     - under 150 ps
     - 95.7 ps
   * - Setup at SS, sign-off
     - +136.6 ps
     - +119.2 ps
   * - Cells added and resized
     -
     - 437 and 221 (658, goal at most 1,131)
   * - Hold cells, share of standard-cell area
     - 3.95%
     - 4.01%
   * - Power on the workload at TT; IR drop
     - 43.12 mW; 0.81% and 0.82%
     - 43.14 mW; 0.80% and 0.80%

The hold margin at FF, +0.68 ps, is thin, and the same three mutants
survive as in the base (the RTL and bench are those of the base).
