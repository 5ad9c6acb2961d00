project-5: the project's own checks on the signed-off base layouts
==================================================================

``make -j 3 project-checks scan-shift-stager_slice scan-shift-stager
histograms-stager_slice histograms-stager`` ran from 21:50 to 21:51 in the
clean clone of commit eb891e2 whose build holds the layouts that
slice-signoff-8 and stager-signoff-7 signed off. These are the second line
of ``make signoff``. Every check passed.

.. list-table::
   :header-rows: 1

   * - Check
     - project-4 (stager-21)
     - project-5 (stager-22, signed off)
   * - Flat timing between registers, both modes, SS, TT, FF
     - PASS: setup +39.0 ps at SS, hold +2.7 ps at FF
     - PASS: setup +38.8 ps at SS, hold +2.7 ps at FF
   * - Clock arrival: slices' registers after the top's, means at SS, TT,
       FF
     - PASS: 3.3, 14.6 and 21.8 ps
     - PASS: 3.3, 14.6 and 21.8 ps
   * - Global skew over registers and SRAMs at SS, TT, FF (limit 100 ps)
     - 81.0, 63.7, 63.2 ps
     - 81.0, 63.8, 63.2 ps
   * - Port registers and registers across block pins, worst from the mean
       at SS (window 50 ps)
     - -21.9 ps, none beyond
     - -21.9 ps, none beyond
   * - SLVT share
     - PASS: top 8.4%, slice 1.6%, all 2.6%
     - PASS: top 8.4%, slice 1.6%, all 2.6%
   * - Top floorplan, SRAM supply vias
     - PASS, PASS
     - PASS, PASS (5,576 vias, none within 100 nm of a signal pin)
   * - Hold cells, share of standard-cell area (at most 8%)
     - PASS: top 3.03%, slice 3.95%
     - PASS: top 2,824 cells, 3.03%; slice 3,285 cells, 3.95%
   * - Scan shift, slice (6 chains) and top (54 chains)
     - PASS, 0 wrong bits
     - PASS, 0 wrong bits (2,616 and 2,704 shift cycles)
   * - ECO histograms, top: endpoints under 5 ps of hold at FF; data nets
       over 100 ps at SS
     - 0; 18
     - 0 of 16,596; 22 of 56,667
   * - ECO histograms, slice: the same
     - 8; 274
     - 8 of 16,761; 274 of 36,090

On the signed-off base layouts, the ECO revision's 10 ps hold uncertainty
would put 0 endpoints of the top and 8 of the slice into violation, and
its 100 ps transition limit 22 data nets of the top and 274 of the slice
(the ECO stage mends both; eco-slice-01, eco-stager-01). The top's count
of slow nets is 22 here against 18 in project-4: the decap fill of commit
9961b8a came between them and changed no net; the difference was not
traced.
