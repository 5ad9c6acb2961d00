release-stager_slice: the base slice under the release bars
============================================================

``signoff run signoff/stager_slice.toml --release -j 8 --out
build/signoff/release-stager_slice`` ran in the clean clone of commit
98df06f on the base slice of slice-10 (rebuilt there), alone on the
machine. With ``signoff/pending`` empty, and no fault or extra bench that
only a release adds, it applies the checks of a whole run with nothing
allowed to stay open.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 48 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  electrical   13 of 13 items passed, 251 s
   PASS  parasitics   3 of 3 items passed, 252 s
   PASS  corners      11 of 11 items passed, 253 s
   PASS  slack        36 of 36 items passed, 254 s
   PASS  lvs          7 of 7 items passed, 269 s
   PASS  grid         7 of 7 items passed, 318 s
   PASS  crossings    2 of 2 items passed, 407 s
   PASS  equiv        6 of 6 items passed, 641 s
   PASS  exceptions   3 of 3 items passed, 985 s
   PASS  constrained  19 of 19 items passed, 986 s
   PASS  clocks       10 of 10 items passed, 986 s
   PASS  sdc          22 of 22 items passed, 986 s
   PASS  routing      6 of 6 items passed, 1399 s
   PASS  rtl          6 of 6 items passed, 1475 s
   PASS  coverage     3 of 3 items passed, 1481 s
   PASS  macros       7 of 7 items passed, 1552 s
   PASS  bench        7 of 7 items passed, 1580 s
   PASS  gatesim      8 of 8 items passed, 2185 s
   PASS  drc          3 of 3 items passed, 2314 s
   PASS  mutants      2 of 2 items passed, 2357 s
   PASS  power        3 of 3 items passed, 2460 s
   PASS  ir           2 of 2 items passed, 2553 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS stager_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
