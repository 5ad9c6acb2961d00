stager-signoff-5: whole sign-off of the top on the decap fill
=============================================================

A clean clone of commit 12930b5 ran ``make stager-signoff
SIGNOFF_FLAGS=--record``: the slice from its RTL to GDS and views, the top
from its RTL to GDS on them (the layout of stager-22), then the top's whole
sign-off. The flows took six minutes and the sign-off started at 00:02 at
6 cores. It was stopped at 00:22: its two SS audit sessions, three hours
each on one thread, had been written at 00:19 but waited behind the
gate-level model's compile (4 cores) and the mutation check's two proofs.
Commit 448fb26 raised ``STAGER_SIGNOFF_CORES`` to 10; the clone was brought
to it (the change is the core count alone, which no flow stage reads, so
make rebuilt nothing) and the whole run started again at 00:22. It ended at
04:01, after 3 hours 39 minutes.

Verdict
-------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  placement    4 of 4 items passed, 74 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 132 s
   PASS  crossings    8 of 8 items passed, 300 s
   PASS  grid         7 of 7 items passed, 584 s
   PASS  parasitics   3 of 3 items passed, 955 s
   PASS  electrical   13 of 13 items passed, 956 s
   PASS  corners      11 of 11 items passed, 958 s
   PASS  slack        36 of 36 items passed, 960 s
   PASS  lvs          7 of 7 items passed, 1139 s
   PASS  macros       7 of 7 items passed, 1530 s
   PASS  bench        15 of 15 items passed, 2193 s
   PASS  coverage     4 of 4 items passed, 2810 s
   PASS  power        4 of 4 items passed, 2905 s
   PASS  gatesim      22 of 22 items passed, 2981 s
   PASS  ir           2 of 2 items passed, 3673 s
   PASS  mutants      2 of 2 items passed, 3984 s
   PASS  rtl          6 of 6 items passed, 3991 s
   PASS  drc          3 of 3 items passed, 5229 s
           note: the deck ran on 448 of the die's 2240 windows; --seed draws others
           note: 464362 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  clocks       16 of 16 items passed, 12973 s
   PASS  constrained  19 of 19 items passed, 12974 s
   PASS  exceptions   3 of 3 items passed, 12974 s
   PASS  sdc          23 of 23 items passed, 12976 s
   PASS  routing      6 of 6 items passed, 13072 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail stager_slice: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL stager (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

For the first time a whole run of the top ended: the constraint audit
(``sdc``, ``clocks``, ``exceptions``, ``constrained``), IR drop, routing and
goals, which no earlier run reached, passed.

Cause of the failure
--------------------

``levels`` needs the slice's own whole run, on the same GDS and RTL, in the
build. ``make stager-signoff`` made the slice's GDS and views but not its
sign-off; in the earlier runs the slice's run had been made in the same
build before. The same absence left each slice copy's power out of the
top's power (16.27 mW, the top's own cells) and out of its IR drop (0.70%,
4.9 mV), which are therefore estimates of the top's own share; run
stager-signoff-3, with the slice's run present, read 361.6 mW and 0.99% and
0.89%.

Fix: since commit 21f13ba ``make stager-signoff`` runs ``slice-signoff``
first, and ``make signoff-eco-stager`` the ECO slice's run; ``make
signoff`` calls each once. The top is not signed off: that needs a whole
run after the slice's, about 35 minutes and 3 hours 40 minutes on this
machine.

Figures
-------

From ``report.json`` of the run:

.. code-block:: text

   setup  func SS +45.6 ps  TT +193.2  FF +257.9   shift SS +597.3  TT +719.6  FF +787.4
   hold   func SS +28.8 ps  TT +16.9   FF +9.6     shift SS +28.8   TT +16.9   FF +9.6
   clock  latency 474.4 ps at SS, skew 29.9 ps, port skew 21.2 ps, clock slew 23.9 ps
   drc 0 judged markers (448 windows); router violations 0; wire 536,275 um, 568,212 vias
   coverage: lines 99.5%, branches 99.2%; mutants 100%, control 100%
   power 16.27 mW and IR drop 0.70% without the slices' power (see above)
   utilisation 77.1%; 54,093 placed cells; 6,526 registers; die 1,115.0 x 198.7 um

The timing figures equal those of stager-signoff-4 on the old fill: the
decap cells changed no net.

The run was started with ``--record`` and wrote its 23 figures to
``runs/signoff.csv`` in the clone; they are not committed, since its power
figure leaves the slices out and a later run would be compared with it.

Time and memory
---------------

The timing sessions on the layout ran side by side (six of them from 00:23
to 00:38; the database that the sign-off wrote was 103 MB, against 352 MB
before). The two audit sessions ran side by side from 00:47: the shift mode
to 03:40, the functional mode to 03:58. The DRC windows ran from 00:30 to
01:58. The last routing strips ran after the audits, at 03:58 and 04:00.

Memory peaked at 00:56, with all 48 GB in use and 43.4 GB of swap, while
the mutation check's two proofs (``yosys``) held about 27 and 26 GB; the
sign-off's own process grew to 31 GB later in the run.
