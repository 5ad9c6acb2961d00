slice-signoff-6: the slice's whole run in the top's build
=========================================================

After stager-signoff-5 failed ``levels`` for want of the slice's own run in
its build, the same clean clone (flows at commit 12930b5, clone at
448fb26) ran ``make slice-signoff SIGNOFF_FLAGS=--record`` on the slice's
GDS and views that the top had been built on, from 04:02 to 04:51 at 8
cores.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 51 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  grid         7 of 7 items passed, 76 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  crossings    2 of 2 items passed, 224 s
   PASS  lvs          7 of 7 items passed, 273 s
   PASS  parasitics   3 of 3 items passed, 278 s
   PASS  electrical   13 of 13 items passed, 278 s
   PASS  slack        36 of 36 items passed, 278 s
   PASS  corners      11 of 11 items passed, 278 s
   PASS  rtl          6 of 6 items passed, 470 s
   PASS  equiv        6 of 6 items passed, 1154 s
   PASS  exceptions   3 of 3 items passed, 1410 s
   PASS  constrained  19 of 19 items passed, 1411 s
   PASS  clocks       10 of 10 items passed, 1411 s
   PASS  sdc          22 of 22 items passed, 1411 s
   PASS  bench        7 of 7 items passed, 1860 s
   PASS  coverage     3 of 3 items passed, 1862 s
   PASS  macros       7 of 7 items passed, 1958 s
   PASS  routing      6 of 6 items passed, 2154 s
   PASS  gatesim      8 of 8 items passed, 2239 s
   PASS  drc          3 of 3 items passed, 2273 s
   PASS  mutants      2 of 2 items passed, 2349 s
   PASS  power        3 of 3 items passed, 2683 s
   PASS  ir           2 of 2 items passed, 2784 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   SIGNOFF PASS stager_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures, the same as slice-signoff-5's on the same layout: setup +136.6 ps
at SS, hold +1.8 ps at FF, 43.12 mW, IR drop 0.815%, clock skew 42.8 ps,
DRC 0, lines and branches 100%, mutants 96.7% (29 of 30) and control 90%
(18 of 20).

The top's own whole run was not repeated after it (about 3 hours 40
minutes). A working run of the top's ``levels``, ``power`` and ``ir``
groups in the same build followed (top-levels).
