project-4: the project's own checks on stager-21 and slice-10
=============================================================

``make project-checks histograms-stager histograms-stager_slice
scan-shift-stager scan-shift-stager_slice`` ran on the layouts of stager-21
(commit 71ad232, the same layout as its clean-clone build) and slice-10,
beside the top's whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Check
     - project-3 (stager-20)
     - project-4 (stager-21)
   * - Flat timing between registers, both modes, SS, TT, FF
     - PASS: setup +39.6 ps at SS, hold +2.7 ps at FF
     - PASS: setup +39.0 ps at SS, hold +2.7 ps at FF (inside a slice, as
       the slice alone)
   * - Clock arrival: slices' registers after the top's, means at SS, TT,
       FF
     - PASS: 2.7, 14.0 and 21.2 ps
     - PASS: 3.3, 14.6 and 21.8 ps
   * - Global skew over registers and SRAMs at SS, TT, FF (limit 100 ps)
     - 80.8, 62.7, 62.1 ps
     - 81.0, 63.7, 63.2 ps
   * - Port registers and registers across block pins, worst from the mean
       (window 50 ps)
     - -21.8 ps at SS, -18.1 at TT, -27.2 at FF
     - -21.9 ps at SS, -19.0 at TT, -28.2 at FF, none beyond
   * - SLVT share
     - top 8.0%, slice 1.6%, all 2.6%
     - PASS: top 8.4%, slice 1.6%, all 2.6%
   * - Top floorplan, SRAM supply vias
     - PASS, PASS
     - PASS, PASS (5,576 vias, none within 100 nm of a signal pin)
   * - Hold cells, share of standard-cell area (at most 8%)
     - not run (the check is new)
     - PASS: top 2,824 cells, 3.03%; slice 3,285 cells, 3.95%
   * - Scan shift, slice (6 chains) and top (54 chains)
     - PASS, 0 wrong bits
     - PASS, 0 wrong bits
   * - ECO histograms, top: endpoints under 5 ps of hold at FF; data nets
       over 100 ps at SS
     - 0; 22
     - 0; 18
   * - ECO histograms, slice: the same
     - 8; 274
     - 8; 274

The histograms give what the ECO revision's limits would put into
violation on the base layouts: a 10 ps hold uncertainty takes 5 ps from
every hold slack, so the endpoints under 5 ps at 5 ps would miss (none at
the top, 8 in the slice), and 18 data nets of the top and 274 of the slice
exceed 100 ps at SS. In the slice, 2,294 of the 3,285 hold cells pad scan
paths (a register's output straight into the next register's scan input,
where neighbouring flops hang on different clock leaves), 452 paths into
the SRAMs and 234 the input ports.
