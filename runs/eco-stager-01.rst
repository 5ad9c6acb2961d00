eco-stager-01: the top's ECO on the routed base, on the ECO slice
==================================================================

``make eco-stager gds-eco-stager`` ran the ECO stage ``eco/eco.tcl`` on the
routed top of stager-21 (``5_3_eco.odb``), with the ECO slice of
eco-slice-01 under its eight instances (its LEF abstract and its SS and FF
Liberty views), and the top's constraints patched to a hold uncertainty of
10 ps and a transition limit of 100 ps; then fill, the final step and the
merged GDS with the base scripts. The layout was built at commit c870cd8
(setup margin 20 ps) and again, with the same figures to the last digit, on
the rebuilt base of commit 98df06f. The stage takes about three minutes.

Steps
-----

The stage is the slice's (eco-slice-01). The base top already meets hold at
10 ps in the router's timer (+5.1 ps at FF), so no hold buffer was needed;
the work is the transition limit. Sizing brought 14 of the 50 pins over
100 ps under it; the rest, behind gates that have no stronger cell or no
room beside them, took buffers from ``repair_design``. The buffers cost
setup (+39.0 to +10.3 ps at SS), and ``repair_timing -setup`` with sizing
and swaps only took it back to +22.3 ps, above the stage's 20 ps margin
(``eco_setup_margin``): the base top's sign-off had read setup 8 ps under
the router's timer.

.. code-block:: text

   eco start: setup slow 39.0, hold slow 25.1, hold fast 5.1, pins over 100 ps 50
   eco pass 0 sized: setup slow 39.0, hold slow 25.1, hold fast 5.1, pins over 100 ps 36
   eco pass 0 buffered: setup slow 10.3, hold slow 25.1, hold fast 5.1, pins over 100 ps 0
   eco pass 0 held: setup slow 10.3, hold slow 25.1, hold fast 5.1, pins over 100 ps 0
   eco pass 0 setup: setup slow 22.3, hold slow 25.1, hold fast 5.1, pins over 100 ps 0
   eco: pass 0, 15 cells put back where they stood
   eco: pass 0, 20 resized cells that no longer fit, and keep their size from now on
   eco: pass 0, 910 nets to route again
   eco: pass 0, 0 violations after routing the touched nets
   eco pass 0 routed: setup slow 24.6, hold slow 24.5, hold fast 4.9, pins over 100 ps 2
   eco pass 1 routed: setup slow 24.0, hold slow 24.5, hold fast 4.9, pins over 100 ps 0
   eco: 48 cells added and 380 resized, of 57757 start cells

The 57,757 start cells count taps and fill; ``make eco-changes`` counts the
level's 54,093 standard cells. Of the 20 cells that no longer fit at the
size that setup repair gave them, 19 are hold buffers of the base between
their neighbours.

An earlier build of this stage, at commit add59ef with no setup margin,
ended at setup +13.2 ps at SS in the router's timer with the same hold.
The margin of 20 ps took it to +24.0 ps.

Project checks
--------------

.. code-block:: text

   make eco-changes
   base standard cells 54093, ECO standard cells 54141
   added 48, resized 380: 0.79 % of the base's cells (at most 3 %)
   removed 0, moved 0
   PASS

   make eco-hold-cells
   hold cells 2824 (5.22 % of standard cells), area 223.4 um2 = 3.09 % of standard-cell area (at most 8 %)
   PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Base at the ECO limits
     - ECO
   * - Hold at FF, 10 ps uncertainty (router's timer)
     - +5.1 ps (0 endpoints under 5 ps at 5 ps, histogram of project-4)
     - +4.9 ps
   * - Worst data-net transition at SS
     - 18 nets over 100 ps (histogram), 50 pins (router's timer)
     - 0 pins over 100 ps (router's timer)
   * - Setup at SS (router's timer)
     - +39.0 ps
     - +24.0 ps
   * - Cells added and resized
     -
     - 48 and 380, 0.79% of 54,093 (``make eco-changes``)
   * - Hold cells, share of standard-cell area
     - 2,824, 3.03%
     - 2,824, 3.09% (``make eco-hold-cells``)

The ECO's own sign-off and the flat timing of both ECO levels are recorded
in eco-project-1 and in the README.
