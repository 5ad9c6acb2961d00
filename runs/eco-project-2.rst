eco-project-2: the ECO top and the project's checks on the decap fill
=====================================================================

With the top's fill changed (stager-22), ``make gds-eco-stager``, then
``make eco-checks``, ``make equiv-eco-stager`` and ``make project-checks``
ran in the working tree at commit 12930b5 (the base top rebuilt from its
clock tree step, the ECO top from its base's routed database). All passed
(make's exit 0).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (eco-stager-01, eco-project-1, project-4)
     - On the decap fill
   * - ECO top, flow: setup at SS, hold at FF (10 ps), pins over 100 ps
     - +24.0 ps, +4.9 ps, 0
     - +24.0 ps, +4.9 ps, 0
   * - ECO top, cells added and resized
     - 48 and 380, 0.79%
     - 48 and 380, 0.79%; none removed or moved
   * - ECO slice, cells added and resized
     - 437 and 221, 1.74%
     - 437 and 221, 1.74%
   * - Hold cells, ECO slice and ECO top
     - 4.01% and 3.09%
     - 4.01% and 3.09%
   * - Flat timing of the ECO at 10 ps: setup at SS, hold at FF
     - +24.0 ps, +2.0 ps
     - +23.8 ps, +2.0 ps; no negative slack
   * - Clock arrival of the ECO: slices after the top at SS, TT, FF;
       global skew at SS
     - 4.1, 15.2, 22.3 ps; 81.0 ps
     - 4.1, 15.2, 22.4 ps; 81.0 ps
   * - ECO top against the unchanged RTL
     - EQUIVALENT
     - EQUIVALENT (the slice as its view's cell)
   * - Base flat timing: setup at SS, hold at FF
     - +39.0 ps, +2.7 ps
     - +38.8 ps, +2.7 ps; no negative slack
   * - Base clock arrival: slices after the top; global skew at SS
     - 3.3, 14.6, 21.8 ps; 81.0 ps
     - 3.3, 14.6, 21.8 ps; 81.0 ps
   * - Base: SLVT share; hold cells of slice and top; floorplan; SRAM
       supply vias
     - 1.6%, 8.4%, 2.6%; 3.95% and 3.03%; pass; pass
     - the same
