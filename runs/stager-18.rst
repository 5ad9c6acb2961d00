stager-18: slew margin of 35%, and the routed-layout step's reroute seeds
=========================================================================

The sign-off of stager-15's timing found 15 pins over the 150 ps slew limit
at SS, worst 197.9 ps, on nets that the repair had left just under its
target of 120 ps before routing. The repairs now aim at 97.5 ps (a margin of
35%), which also meets the ECO revision's limit of 100 ps where it can.

The step on the routed layout took two pads off the central clock tap,
repaired 93 slew violations on the extracted wires (84 cells resized, 50
buffers) and moved 13,244 SLVT cells to LVT. Its own route of the 417
touched nets left 104 faults among the old wires, and routing every net again
left between 1 and 9, by the router's seed:

.. code-block:: text

   eco: 104 violations after routing the touched nets
   eco: 5 violations after routing every net again with seed 0
   eco: 1 violations after routing every net again with seed 1
   eco: 9 violations after routing every net again with seed 2
   eco: 3 violations after routing every net again with seed 3
   eco: 2 violations after routing every net again with seed 4
   eco: 4 violations after routing every net again with seed 5
   eco: 4 violations after routing every net again with seed 6
   eco: 0 violations after routing every net again with seed 7

The faults were single pairs of nets at end-of-line and corner rules on M1
and M2 beside pin-dense cells, one to three places at a time. The step now
tries up to eight seeds and keeps the best; seed 0 to 7 are fixed, so a
rebuild repeats the result.

.. list-table::
   :header-rows: 1

   * - Figure, the flow's extraction
     - stager-17
     - stager-18
   * - Setup WNS at SS (ps)
     - +34.0
     - +30.6
   * - Hold WNS at SS, FF (ps)
     - +27.0, +10.3
     - +22.0, +8.7
   * - Pins over 150 ps
     - 1 (152.1 ps)
     - 0
   * - Column registers from the mean, SS and FF (ps)
     - -28 to +17, -7 to +16
     - -25 to +16, -8 to +18
   * - SLVT share
     - 7.2%
     - 7.2%
   * - Router violations
     - 0
     - 0
