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

Equivalence of the ECO netlists
-------------------------------

``make equiv-eco-stager_slice``: EQUIVALENT, the slice's ECO netlist against
the unchanged slice RTL.

``make equiv-eco-stager`` first read the top's ECO netlist with the ECO
slice's netlist in one file, flat. That failed twice:

* The checker refused the netlist (``candidate-unparsable ... scan_out: a
  header's name with no direction``): ``flow/common/output_to_wire.py``,
  which turns the scan outputs into inner wires, edited the first module's
  header (the slice's) and every module's declaration. It now edits only the
  module that ``DESIGN_TOP`` names.
* Then, after 18 minutes: ``INCONCLUSIVE (exit 2): no-proof``, with one
  register without a partner and the top's synthesis stages unusable as a
  guide, since the top was synthesized with the slice as a cell.

The proof now runs as the levels were built: the top's ECO netlist alone,
with the slice as the cell of the ECO slice's Liberty view on both sides.
It gives, in 79 s and 0.8 GB:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
   with registers free (not paired one to one), assuming inputs held at constants: scan_en=0;
   ...; boxes, compared at their pins alone: 8

With the slice's own proof, the two make a hierarchical proof of the ECO
stager against its RTL in the functional mode (``scan_en`` at 0). A first
try of this form set the slice's view as a target's own variable in make,
which reached the layout steps of the prerequisites and began to rebuild
the base slice with the wrong libraries; it was stopped, the base slice was
rebuilt with its own inputs (its stamps and its routed database came back
the same), and the view is now added in the recipe alone.

Not run here
------------

The ECO levels' whole sign-off runs; see the README for where they stand.
