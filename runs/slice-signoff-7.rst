slice-signoff-7: the slice's whole run on a new machine, ahead of the top's
=========================================================================

A clean clone of commit 6bf944e, on a machine with an empty build folder,
built the slice from its RTL to GDS and views (``make views-stager_slice
gds-stager_slice``, 10:29 to 10:31) and ran ``make slice-signoff
SIGNOFF_FLAGS=--record`` at 8 cores from 11:24 to 12:11 (47 minutes),
beside the top's flow to GDS (11:24 to 11:31). This is the first half of
``make stager-signoff``; the top's whole run (``make stager-signoff-run``)
started on the same build at 12:11.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 72 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  grid         7 of 7 items passed, 100 s
   PASS  crossings    2 of 2 items passed, 218 s
   PASS  lvs          7 of 7 items passed, 308 s
   PASS  electrical   13 of 13 items passed, 392 s
   PASS  parasitics   3 of 3 items passed, 398 s
   PASS  corners      11 of 11 items passed, 399 s
   PASS  slack        36 of 36 items passed, 400 s
   PASS  exceptions   3 of 3 items passed, 800 s
   PASS  constrained  19 of 19 items passed, 800 s
   PASS  clocks       10 of 10 items passed, 800 s
   PASS  sdc          22 of 22 items passed, 801 s
   PASS  routing      6 of 6 items passed, 1190 s
   PASS  rtl          6 of 6 items passed, 1796 s
   PASS  macros       7 of 7 items passed, 1886 s
   PASS  coverage     3 of 3 items passed, 2080 s
   PASS  equiv        6 of 6 items passed, 2081 s
   PASS  bench        7 of 7 items passed, 2097 s
   PASS  drc          3 of 3 items passed, 2474 s
   PASS  mutants      2 of 2 items passed, 2587 s
   PASS  power        3 of 3 items passed, 2693 s
   PASS  ir           2 of 2 items passed, 2835 s
   PASS  gatesim      8 of 8 items passed, 2835 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS stager_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures that ``--record`` wrote to runs/signoff.csv are the same as
slice-signoff-5's rows (the file did not change), so the slice flow
rebuilt the same layout from the committed files on a new machine.
