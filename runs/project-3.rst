project-3: the project's own checks on stager-20 and slice-10
=============================================================

``make project-checks scan-shift-stager_slice scan-shift-stager
histograms-stager_slice histograms-stager`` ran in 5 minutes 25 seconds on
the layouts of stager-20 and slice-10 (commit 0ce4482; the same files as a
build of that commit in a clean clone), beside the top's sign-off run.

.. list-table::
   :header-rows: 1

   * - Check
     - project-2 (stager-19, slice-09)
     - project-3 (stager-20, slice-10)
   * - Flat timing, paths between registers, both modes, SS, TT, FF
     - PASS: setup +40.4 ps at SS, hold +2.7 ps at FF
     - PASS: setup +39.6 ps at SS, hold +2.7 ps at FF; every path, port
       paths included, setup +23.5 ps at SS
   * - Clock arrival across both levels: slices' registers after the top's,
       means at SS, TT, FF
     - PASS: 6.9, 18.6 and 26.0 ps
     - PASS: 2.7, 14.0 and 21.2 ps
   * - Global skew over registers and SRAMs at SS, TT, FF (limit 100 ps)
     - 84.9, 70.2, 69.3 ps
     - 80.8, 62.7, 62.1 ps
   * - Port registers and registers across block pins, worst from the mean
       (window 50 ps)
     - -22.4 ps at SS, -21.6 at TT, -31.2 at FF, none beyond
     - -21.8 ps at SS, -18.1 at TT, -27.2 at FF, none beyond
   * - SLVT share
     - PASS: top 7.8%, slice 1.6%, all 2.6%
     - PASS: top 8.0%, slice 1.6%, all 2.6%
   * - Top floorplan
     - PASS
     - PASS
   * - SRAM supply vias of the slice
     - PASS: 5,610 vias inside their pins (no clearance check then)
     - PASS: 5,576 vias inside their pins, none within 100 nm of a signal
       pin
   * - Scan shift, slice (6 chains) and top (54 chains)
     - top PASS
     - both PASS, 0 wrong bits
   * - ECO histograms, top: endpoints under 5 ps of hold at FF and SS; data
       nets over 100 ps at FF and SS
     - 0 and 0; 0 and 23
     - 0 and 0; 0 and 22
   * - ECO histograms, slice: the same
     - 8 and 0; 0 and 274
     - 8 and 0; 0 and 274

Excerpt of the flat timing report:

.. code-block:: text

   design         mode   corner     setup   ends      hold   ends  reg setup  reg hold
   stager         func   SS          23.5      0      15.7      0       39.6      15.7
   stager         func   FF         212.5      0       2.7      0      419.6       2.7
   stager         shift  FF         785.6      0       2.7      0      785.6       2.7
   flat timing: no negative slack
