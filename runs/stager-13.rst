stager-13: a taller strip instead of the gap
============================================

With the gap ruled out (stager-12), the top goes back to plain channels of
10.4 um and one strip that holds all top logic, now 39.1 um tall instead of
25. The outline becomes 1,115.0 x 198.7 um (5.61:1). The central region is
224.6 um long at a fill of 0.55, against 320.7 um at 0.6 in the 25 um strip,
so the block's horizontal wiring is about two thirds as long and has half as
many tracks again to run on.

.. list-table::
   :header-rows: 1

   * - Figure
     - stager-07/08 (25 um strip)
     - stager-11 (gap)
     - stager-13 (39 um strip)
   * - Setup WNS after repair, placement parasitics (ps)
     - +10.1
     - +39.2
     - +49.9
   * - Global route: share of the die over capacity
     - 2.0%
     - 0.3%
     - 0.2%
   * - Setup WNS on the global route after repair (ps)
     - -69.3
     - +43.7
     - +41.7
   * - Router violations after detailed routing
     - 4,950
     - 330
     - 856

Of the 856 violations, about 190 are M5 spacing and off-grid faults at the
slices' pins (``inst:u_slice[k]`` against a top net at y = 3.0 to 3.4 um and
155.1 to 155.5 um above the slice origin), which every run since stager-09
carried. The rest sit at x = 589 um, y = 177 to 185 um, in a column of the
power grid's via stacks. Each M7 strap dropped a stack of vias 0.5 um wide to
every M2 rail, which closed 10 to 12 M3 and M5 tracks and one M4 track a row
beside every strap. Run stager-14 keeps the same placement settings and
limits those stacks to two cuts (``add_pdn_connect -max_columns 2``), which
narrows them to 0.05 to 0.09 um on M3 to M5. The router's violations fell
from 856 to 414, with the slice pins' faults unchanged.

The slice pins' faults come from the slice's abstract. Its M5 obstruction
along each pin edge is one rectangle over the whole width, pins included:

.. code-block:: text

   PIN array_data[0] ... LAYER M5 ; RECT  0.384 0 0.408 0.432 ;
   OBS ... LAYER M5 ; RECT  0.384 0 129.624 0.432 ;

so every top wire that reaches a pin lies inside an obstruction. The top now
redraws those bands from an abstract of the slice written without bloating
(``scripts/abstract_pins.py``): 146 exact shapes in place of two bands, with
the pins' own wires left to the pins. The slice's layout is unchanged.
