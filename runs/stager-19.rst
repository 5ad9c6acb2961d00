stager-19: the top's grid sized by drop analysis, taps balanced to the slices, slew repair on the scan nets
===========================================================================================================

Made at commit 1fe1671 from the frozen RTL, with the slice of slice-09.
The sign-off of stager-18 (run stager-signoff-2) and the project's checks
(run project-1) left four misses on the top, each traced to its cause before
this run.

Static IR drop
--------------

Sign-off read 9.16% on VDD (64.1 mV) and 6.05% on VSS against the top's 1.5%.
The sign-off log gives the sheet resistances and the way the slices' power
enters: each slice is one instance of 43.1 mW. The same static analysis,
run on the top's floorplan with only the slices' power and the same bump
points, gave 63.5 mV, so the grid could be judged there in 100 s a variant.
Making layers ideal one at a time:

.. list-table::
   :header-rows: 1

   * - Layers made ideal (stager-18's grid)
     - Worst VDD drop
   * - none
     - 63.5 mV
   * - M9
     - 30.7 mV
   * - M8, M9
     - 17.8 mV
   * - M7 to M9 and their cuts
     - 12.0 mV
   * - V6 and M7 to M9
     - 11.5 mV
   * - M5 and up
     - 0.02 mV

The solver feeds a hardened block at the middle of each of its supply pin
shapes, and the slices' M6 pins run the width of the slice, so each slice's
62 mA entered on its centre line and ran along the 0.288 um straps to the
nearest M7 strap: 11.5 mV of drop before the top's grid begins. The rest lay
in the mesh, whose M8 and M9 straps were 1.6 um wide with one M9 strap under
each bump column.

Fixes, each measured on the floorplan (VDD, slices' power only):

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst VDD drop
   * - stager-18: M7 pairs every 10.8 um, M8 and M9 1.6 um, one point a bump
     - 63.5 mV
   * - one M7 pair astride each slice's centre line (spacing 0.256 um), M8
       2.0 um pairs every 6 um, M9 2.0 um pairs every 7.14 um, one point a bump
     - 11.0 mV
   * - the same, each bump a 16 um pad over the straps of its net
     - 9.3 mV
   * - M7 pair spacing 0.072 um
     - 7.9 mV
   * - M9 1.776 um pairs every 5.56 um (a ninth of the bump pitch)
     - 6.9 mV (VSS 6.2 mV)

With the first change alone the part in the slices' pins fell from 11.5 to
1.7 mV. M7 straps are limited to 0.544 um by the technology's width table,
and M8 and M9 to 2.0 um by their maximum width.

The same top's first sign-off DRC windows (run stager-signoff-2, not
finished) showed 8,128 V6 spacing faults, nearly all in the strip: pdngen
put the two cuts of each M2-to-M7 stack 34 nm apart against the deck's
45 nm. The stacks now take a cut pitch of 78 nm.

Slew
----

All 22 pins over 150 ps in sign-off lay on the scan input nets, which the
functional constraints hold at 0 by case analysis. Both extractions of the
worst net agree (3,027 against 2,998 ohms, 29.4 against 28.7 fF), but the
router's timer gives a constant net no slew at its driver: on the same
layout and parasitics it read 102 ps at ``load_slew33248/A`` where the
sign-off's timer read 233 ps, and 0 ps at the port buffer's output where
sign-off read 199 ps. The slew repairs now lift the case analysis of
``scan_en`` and the scan inputs while they run.

Clock arrival across the levels
-------------------------------

Flat timing (run project-1) put the slices' registers 87 ps after the top's
at SS: the top's taps were balanced among themselves only. The balance step
now takes the slices' registers as the slice pin's arrival plus the
midpoint of the view's minimum and maximum clock tree path (227.8 ps in the
SS view, 137.5 ps in the FF view), and pads the taps until the top's
registers meet them. Round 0 put them at 441.4 ps against 194.2 to 417.1 ps
for the taps; thirteen rounds of pads brought the taps to 431 to 446 ps.

Routing check at the slices' pins
---------------------------------

The 976 end-of-line keep-out faults of stager-signoff-2 lay where top wires
end on the slices' pins. In the abstract, the slice's own wire that runs on
from a pin, and slivers of the merged obstruction, stood as obstructions
whose corners lay in the keep-out of the pin's inner end (107 pins of 364).
The exact shapes now reach 5 um past the pin band, and shapes that touch a
pin join it: 1 pin is left with an obstruction corner in that keep-out.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - stager-18
     - stager-19
   * - Setup WNS at SS, flow's extraction (ps)
     - +30.6
     - +40.4
   * - Hold WNS at SS, FF, flow's extraction (ps)
     - +22.0, +8.7
     - +32.8, +10.9
   * - Hold buffers inserted (before the routed step, in it)
     - 3,737 hold cells in all
     - 5,875, then 452
   * - Top cells
     - 54,113
     - 57,589
   * - SLVT share of the top's cells
     - 7.2%
     - 7.8%
   * - Column registers from the mean after the routed step's centring, SS
       and FF (ps)
     - -25 to +16, -8 to +18
     - -9.5 to +8.1, +12.2 to +23.1
   * - Router violations after the routed step
     - 0
     - 0 (seed 0)

The hold buffers rose by about 2,100: the slices' outputs now launch on the
same edge as the top's registers that capture them, where before those
registers clocked 87 ps early.

The project's checks on this layout (run project-2) and its sign-off in
groups (run stager-signoff-3) have records of their own.
