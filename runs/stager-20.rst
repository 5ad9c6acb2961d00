stager-20: the top's signal wires from M2 up
============================================

Made at commit 0ce4482 from the frozen RTL, with the slice of slice-10; the
layout of stager-19 routed again from its global route.

The top's DRC (run stager-signoff-3) counted 5 V0.M1.AUX.3 markers in the
strip. At one of them the GDS holds two M1 wires of the top, 126 nm long,
each between two M1-M2 vias, on both sides of a V0 cut of an AOI22x1's M1
pin: the M1 around the cut is then wider than the cut. The top's detailed
routing and ECO routing started at M1, while the slice's start at M2; the
routed DEF of stager-19 held M1 segments of 36 nm or more on 2,704 nets.

Both routing steps now start at the design's lowest routing layer, M2, as
global routing did already. Detailed routing went from 4,452 violations in
its first pass to 3; the ECO step routed the 2,628 nets that it touched
with 0 violations left. The routed DEF holds no M1 wire:

.. code-block:: text

   Total wire length on LAYER M1 = 0 um.
   Total wire length on LAYER M2 = 79649 um.
   Total wire length on LAYER M3 = 114652 um.
   Total wire length on LAYER M4 = 189090 um.

Flow final report: setup +36.7 ps at SS, hold +31.0 ps at SS and +10.2 ps
at FF (stager-19: +40.4 in the ECO step, +10.9). A build of the same commit
in a clean clone gave the same routed DEF, netlist and parasitics, byte for
byte.

Of the first 96 DRC windows of a sign-off run of this layout (stopped
early, run t20-drc, not recorded), none held an M4.S.2 or V0.M1.AUX.3
marker; every other marker of a rule outside the command's list of stock
rules lay on a window's clipped edge.
