stager-11: clock centring, Vt recovery and repair on the routed layout
======================================================================

The slices now stand on the M6 pitch (y = 3.008 um) instead of the row grid
(3.24 um), so that their own M6 tracks line up with the top's. A step on the
routed layout (``5_3_eco``) then works from extracted parasitics:

* It measures the column registers against the mean clock arrival at SS and
  FF, and takes pads off the central tap (or adds them) until the worst
  distance is least. One step shows what a pad moves, and the count follows
  from it, then one step back is tried.
* It repairs slew, setup and hold.
* It moves SLVT cells with more than 60 ps of setup slack to LVT, which has
  the same footprint, and puts back the cells on any path that falls under
  15 ps.
* It routes again every net whose pins changed or moved and every net that
  the router's report names.

.. code-block:: text

   clock: column registers from the mean slow -65.3 to -44.5, fast -21.6 to -6.5, worst 65.3 ps
   clock: 4 pads removed, column registers slow +2.0 to +22.8, fast +16.9 to +31.9, worst 31.9 ps
   clock: one pad added back, column registers slow -13.1 to +7.7, fast +9.2 to +24.2, worst 24.2 ps
   vt recovery: 14683 SLVT cells to LVT

.. list-table::
   :header-rows: 1

   * - Figure, extracted
     - Before the step
     - After it
   * - Setup WNS at SS (ps)
     - -4.3
     - +29.9
   * - Hold WNS at SS, FF (ps)
     - +2.9 at the worst corner
     - +36.7, +13.8
   * - Ring port registers from the mean, SS and FF (ps)
     - -65 to -45, -22 to -7
     - -28 to -7, -4 to +11
   * - SLVT share of the top's cells
     - 30.0%
     - 9.8%
   * - Router violations
     - 330
     - 331

The timing closed, but the router's violations did not: the lowest rows of
the gap (x = 574 to 577 um, y = 40 to 44 um) stay over capacity, and
rerouting their nets moves the faults about. The cells there fill 69% of the
rows, and 75% in the pieces above, against the 60% that the region was sized
for. The layout also carries 6,708 hold buffers (4,814 BUFx2, 1,558 BUFx4,
336 SLVT), about nine in ten of them on the ring data inputs, which need
about 50 ps of hold at FF against the mean clock arrival. Both led to
stager-12.
