project-2: the project's own checks on stager-19
================================================

``make project-checks``, ``make scan-shift-stager`` and
``make histograms-stager`` ran on the layout of stager-19 and the slice of
slice-09.

.. list-table::
   :header-rows: 1

   * - Check
     - project-1 (stager-18)
     - project-2 (stager-19)
   * - Flat timing, paths between registers, both modes, SS, TT, FF
     - PASS: setup +30.6 ps at SS, hold +2.7 ps at FF
     - PASS: setup +40.4 ps at SS, hold +2.7 ps at FF; every path, port
       paths included, setup +21.6 ps at SS
   * - Clock arrival across both levels: slices' registers after the top's,
       means at SS, TT, FF
     - FAIL: about 100, 87 and 73 ps
     - PASS: 6.9, 18.6 and 26.0 ps
   * - Global skew over registers and SRAMs at SS, TT, FF (limit 100 ps)
     - 171.0, 123.5, 112.6 ps
     - 84.9, 70.2, 69.3 ps
   * - Port registers and registers across block pins, worst from the mean
       (window 50 ps)
     - -104.1 ps at SS, 736 beyond
     - -22.4 ps at SS, -21.6 at TT, -31.2 at FF, none beyond
   * - SLVT share
     - PASS: top 7.2%, slice 1.6%, all 2.4%
     - PASS: top 7.8%, slice 1.6%, all 2.6%
   * - Top floorplan
     - PASS
     - PASS: 5.61:1, plain channels of 10.4 um, M6 bands of 992 tracks clear
       and on the slices' tracks, starting utilization 76.0% with the slices
   * - Scan shift of the top through all 54 chains
     - PASS
     - PASS: 2,704 cycles
   * - ECO histograms at FF: endpoints under a 10 ps hold uncertainty; data
       nets over 100 ps at SS
     - 0 endpoints; 26 nets
     - 0 endpoints (the least hold slack is 10 to 15 ps, on 144
       endpoints); 23 nets

The balance against the slices' registers (run stager-19) closed the clock
arrival across the levels; nothing else in these checks changed its verdict.
