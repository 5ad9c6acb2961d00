eco-project-1: the project's checks of the ECO revision, and the hand-off
=========================================================================

The layouts of eco-slice-01 and eco-stager-01 were rebuilt at commit
98df06f, on the base layouts of slice-10 and stager-21 rebuilt there too,
and the project's checks of the ECO revision ran on them beside the top's
whole base sign-off (run stager-signoff-4): ``make eco-changes
eco-hold-cells eco-flat-timing eco-clock-skew``, then ``make handoff
view-summary``. ``make flat-timing clock-skew`` ran again on the base
layouts for the comparison; it gives the figures of project-4.

Cells changed and hold cells
----------------------------

.. code-block:: text

   base standard cells 37728, ECO standard cells 38165
   added 437, resized 221: 1.74 % of the base's cells (at most 3 %)
   removed 0, moved 0
   PASS
   base standard cells 54093, ECO standard cells 54141
   added 48, resized 380: 0.79 % of the base's cells (at most 3 %)
   removed 0, moved 0
   PASS

   stager_slice: hold cells 3371 (8.83 % of standard cells), area 257.4 um2 = 4.01 % of standard-cell area (at most 8 %)
   stager:       hold cells 2824 (5.22 % of standard cells), area 223.4 um2 = 3.09 % of standard-cell area (at most 8 %)

Flat timing at 10 ps of hold uncertainty
----------------------------------------

Twelve sessions (both modes, SS, TT and FF, the whole stager and the slice
alone) on the ECO netlists and parasitics of both levels, with the ECO's
constraints, in 2.5 minutes:

.. code-block:: text

   design         mode   corner     setup   ends      hold   ends  reg setup  reg hold
   stager         func   SS          24.0      0      11.5      0       24.0      11.5
   stager         func   TT         173.8      0       6.2      0      282.0       6.2
   stager         func   FF         232.9      0       2.0      0      421.8       2.0
   stager         shift  SS         593.6      0      11.5      0      593.6      11.5
   stager         shift  TT         717.1      0       6.2      0      717.1       6.2
   stager         shift  FF         785.7      0       2.0      0      785.7       2.0
   flat timing: no negative slack

The worst hold, +2.0 ps at FF, lies inside a slice copy and equals the
slice alone; the top's own register paths are no worse. On the base at
5 ps the same sessions give setup +39.0 ps at SS and hold +2.7 ps at FF.

Clock arrival
-------------

.. code-block:: text

   SS clk: block registers after stager registers, means: 4.1 ps
           insertion delay 454.7 to 535.6, global skew 81.0 (limit 100)
   TT clk: 15.2 ps; global skew 63.9
   FF clk: 22.3 ps; global skew 63.4
   port registers: 2680, worst -22.9 (SS), -19.3 (TT), -28.4 (FF) from the mean, 0 beyond 50
   clock skew: within the limits

Against the base (3.3, 14.6 and 21.8 ps; global skew 81.0, 63.7 and 63.2 ps)
the slices' registers arrive up to 0.8 ps later, from the extraction of the
data wires rerouted beside the frozen tree.

Hand-off
--------

``make handoff`` built the views of both levels and revisions, 44 files and
a manifest, and ``make view-summary`` read every timing view; both passed.
The boundary timing is in the integration notes (Boundary timing and clock
latency). The top's own views took one session a corner.

Not run here
------------

The ECO top's equivalence with the RTL (``make equiv-eco-stager``) and the
ECO levels' whole sign-off runs; see the README for where they stand.
