stager-10: issue control in a gap between the middle slices
===========================================================

Runs stager-05 to stager-09 placed the issue control block (34,349 cells,
4,832 um² before repair) in the 25 um strip, where it spread 320 um along
the die. Its pick loop missed setup by 25 ps on wire alone, and detailed
routing ended with 5,989 violations on the horizontal layers at the centre.
This run widens the channel between slices 3 and 4 to 48.4 um and places the
block in that gap and in the strip above it. The outline becomes
1,152.6 x 185.0 um (6.23:1). The M6 result bands cross the gap, and the
gap's rail would reach the M7 straps only through M6, so the gap has rows
above, between and below the bands (4,416 um² of rows, first seen as two
power-grid channels that could not be repaired).

.. list-table::
   :header-rows: 1

   * - Figure
     - stager-07/08 (strip only)
     - stager-10 (gap and strip)
   * - Setup WNS after placement (ps)
     - -117.1
     - +46.3
   * - Trial global route: overflow, WNS (ps)
     - 13, -117.1
     - 0, +37.5
   * - Global route after repair: overflow, WNS (ps)
     - 3, -69.3
     - 0, +43.7
   * - Router violations after detailed routing
     - 4,950
     - 297

Clock tree
----------

With the central block on the taps of slices 3 and 4, those taps carried
2,730 and 2,644 registers and their trees ran 100 ps later than the other
taps. The ring port registers of columns 3 and 4 then missed hold by 86 ps
at FF, and repair added 3,902 hold buffers. The central registers now have a
tap of their own beside the trunk root, and the taps are balanced by padding
the early ones. Three further problems showed on the way:

* With a fixed target per round the taps leapfrogged; the target is now the
  latest tap's first figure.
* The session that built the tree did not see the slices' clock pins on the
  trunk nets, which made the column registers 39 ps later than it measured.
  Balancing now runs in a step of its own (``4_2_balance``) on the saved tree.
* The trunk's wire delay does not shrink at FF as the cells of the central
  tree do. With a repeat distance of 160 um the column registers were
  balanced at SS and 30 to 60 ps late at FF. Trunk wires of twice the width
  and a repeat distance of 100 um bring that swing down to about 35 ps, and
  the balance is taken halfway between SS and FF.

.. code-block:: text

   round 0: clock_trunk_centre_clk 190.5, ... west_east_east_clk 396.0, ... ps, target 396.0 ps
   round 11: clock_trunk_centre_clk 393.2, ... west_east_east_clk 396.0, ... ps, target 396.0 ps

Routed result
-------------

On the extracted layout the ring port registers lay 55 to 73 ps before the
mean clock arrival at SS and 14 to 25 ps before it at FF, against -27 to +21 ps
on the placement estimates. The estimates price the wide trunk wires as if
they were of the default width. The final report read a setup miss of
-2.5 ps on a ring input with eleven hold buffers, a hold miss of -13.4 ps at
SS from the west end's descriptor registers into the queue, and 3 slew
misses. The 297 router violations cluster at x = 575 to 578 um, y = 40 to
44 um, in the lowest rows of the gap, where the global route already had
its tightest spot (118% of what the detailed router can fill). These led to
the routed-layout step of stager-11.
