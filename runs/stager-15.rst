stager-15 to stager-17: a clean route, and a routed-layout step that keeps it
=============================================================================

stager-15 is stager-14 with the slice's pin edges redrawn in its abstract.
Detailed routing then closed with no violation. The routed-layout step took
three pads off the central clock tap and moved 1,879 SLVT cells to LVT, but
its own routing ended with 35 violations, one at each header pin. The
header pins stood on a 0.288 um pitch counted from the die's edge, 12 nm off
the M5 tracks:

.. code-block:: text

   Violations left: 35 RightWayOnGridOnly on M5.
     5 at ( 552.95 198.34 ) - ( 554.12 198.72 ): more nets than tracks

The first header pin now stands on an M5 track. With that change alone
(stager-16) the placement came out differently, and the central region at a
fill of 0.55 crowded near x = 583 um, y = 180 um: detailed routing ended with
264 violations, and the routed-layout step, which routed 648 nets again
among the old wires, with 1,324. stager-17 lowers the central region's fill
and the placement density to 0.45 (a region 274.6 um long), and detailed
routing closed again. The routed-layout step's own route left 159 faults
where its new wires met the old ones, so it now routes every signal net
again on its global routes when that happens, which closed.

.. list-table::
   :header-rows: 1

   * - Figure, extracted
     - stager-15
     - stager-16
     - stager-17
   * - Router violations after detailed routing
     - 0
     - 264
     - 0
   * - Router violations after the routed-layout step
     - 35
     - 1,324
     - 159, then 0
   * - Setup WNS at SS (ps)
     - +40.6
     - +44.1
     - +34.0
   * - Hold WNS at SS, FF (ps)
     - +31.4, +11.6
     - +31.1, +11.3
     - +27.0, +10.3
   * - Column registers from the mean, SS and FF (ps)
     - -23 to +1, +4 to +21
     -
     - -28 to +17, -7 to +16
   * - SLVT share
     - 3.9%
     -
     - 7.2%
   * - Hold buffers
     - 3,737 (3,668 of the kit's hold cells)
     -
     -

A sign-off of the timing group on the layout of stager-15
(``--only timing``) passed setup and hold in both modes at every corner,
including hold in scan shift, which the shift-mode repair closed, and the
port buffers. It failed on 15 pins over the 150 ps slew limit at SS (worst
197.9 ps at ``load_slew19666/A``), and on pending rows that no longer fail.
The flow's own final report showed one of them (152.1 ps) on stager-17, so
stager-18 repairs slew with a margin of 35% instead of 20%.
