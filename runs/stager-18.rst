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

Histograms for the ECO revision
-------------------------------

``make histograms-stager`` on the routed top, one corner a session with the
flow's extraction (hold slack at FF, data-net transition at SS):

.. code-block:: text

   corner ff
   hold slack, ps: endpoints
        5 to   10: 1
       10 to   15: 137
       15 to   20: 2397
   timed endpoints 16596, hold slack under 5 ps: 0
   corner ss
   transition, ps: data nets
       90 to  100: 133
      100 to  110: 23
      110 to  120: 2
      120 to  130: 1
   data nets 56721, over 100 ps: 26

A hold uncertainty of 10 ps would put no endpoint into violation at FF, and a
transition limit of 100 ps would put 26 data nets into violation at SS,
against about 1,600 cells that 3% of the top's 54,113 instances allow. The
base flow keeps its hold margin of 5 ps and the slew margin of 35% (a target
of 97.5 ps); a larger hold margin would only add hold buffers on the ring
inputs, which already hold 90% of them.
