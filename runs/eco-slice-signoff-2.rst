eco-slice-signoff-2: the ECO slice's whole run from an empty build
===================================================================

A clean clone of commit 805326b, on an empty build folder, ran ``make
gds-eco-stager_slice views-eco-stager_slice`` and then ``make
signoff-eco-stager_slice SIGNOFF_FLAGS=--record`` (``-j 8``), from 16:27
to 16:55 UTC. It gives ``SIGNOFF FAIL``, with every group passed but two.

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 0 s
           error run: frozen.start: there is no file build/stager_slice/6_2_final.def
   ERROR goals        2 of 3 items passed, 0 s
           error eco_cells_changed: this run measured no figure cells_added; ...
   SIGNOFF FAIL stager_slice_eco (not signed off): 27 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record

Cause and fix
-------------

The ECO stage starts from the routed base database ahead of fill
(``5_3_supply_vias``), so from an empty build nothing had written the base
slice's final stage, whose DEF the ``[frozen]`` table starts from. The
goal on cells added and resized reads the figures of that check, so it
failed with it. In the earlier build of eco-slice-signoff-1 the base
slice's GDS had been built first. Commit 09cf1d4 makes both ECO sign-off
targets build the base level's final database. The same empty build also
showed that the base top under the ECO top took the stand-in slice views
when the routed slice's had not been written, and stopped at the clock
balance stage. Commit 152ca94 makes ``make signoff-eco-stager`` write them
first.

Figures of the groups that ran
------------------------------

The ECO slice's layout is that of eco-slice-signoff-1 (same cell area,
setup and hold). Its power, IR drop, coverage and mutants follow the
current bench, whose workload now reads the filling buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-slice-signoff-1
     - eco-slice-signoff-2
   * - Setup at SS, func
     - +119.2 ps
     - +119.2 ps
   * - Hold at FF, func, 10 ps uncertainty
     - +0.68 ps
     - +0.68 ps
   * - Worst data slew at SS (limit 100 ps)
     - 95.7 ps
     - 95.7 ps (``rebuffer7189/A``)
   * - Power on the workload at TT
     - 43.14 mW
     - 45.53 mW
   * - Static IR drop, VDD and VSS (limit 1.0%)
     - 0.80% and 0.80%
     - 0.92% and 0.92%
   * - Lines and branches covered
     - not in its record
     - 100% and 100%
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
