project-1: the project's own checks on the routed design
========================================================

``make project-checks`` and the scan shifts ran on the layout of stager-18
and the slice of slice-09.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, paths between registers, both modes, SS, TT, FF
     - PASS: setup +30.6 ps at SS, hold +2.7 ps at FF (inside the slices, the
       same as the slice alone to 0.1 ps)
   * - Flat timing, port paths (shown, not judged)
     - setup -40.4 ps at SS on 465 endpoints, hold -28.3 to -39.5 ps on 10
   * - Clock arrival across both levels
     - FAIL: the slices' registers are on average 73 ps (FF) to about 100 ps
       (SS) later than the top's; global skew 112.6, 123.5 and 171.0 ps at
       FF, TT and SS against 100 ps
   * - SLVT share
     - PASS: top 7.2%, slice 1.6%, all 2.4%
   * - Top floorplan
     - PASS: 5.61:1, seven plain channels of 10.4 um, M6 bands of 992
       tracks clear and on the slices' tracks, starting utilization 76.0%
       with the slices
   * - Scan shift, top and slice
     - PASS: 48 slice chains of 1,271 to 1,276 flops, top chains of 1,284
       to 1,288 and 90; the cut chain fails (700 wrong bits on chain 49)

The slice's clock pin hangs one trunk stage ahead of its column's tap, which
made up the slice's own 211 ps at SS when the taps carried no padding. The
taps now carry one to three pads (stager-10 to stager-18), which delay the
column registers and not the slice pins, so the slices' registers come
later than the columns above them. The port budgets of both levels are met
(each level's sign-off), and flat timing between registers has slack, so
the skew costs no path. The fix is to take each slice pin from a point of
the trunk earlier by the pads' delay; it was not made in this pass.

The flat sessions' port paths count from the mean arrival over the
registers of both levels, which the slices' late registers move by about
70 ps, so they are shown but not judged (Layout checks beyond sign-off).
