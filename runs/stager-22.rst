stager-22: decap fill, and where the audit's time goes
======================================================

Two measurements on the top of stager-21 (the layout of run
stager-signoff-4) decided this change: the time that the sign-off's
constraint audit takes, and why the sign-off ran the top's timing sessions
one at a time.

The audit
---------

A timing session of the project's own (``openroad -threads 1``, the SS
Liberty, the slice's SS view, the sign-off's SS extraction of the layout
and ``constraints/stager.shift.sdc`` with the tree taken as built) timed
``find_timing_paths -path_delay min_max -from`` one input port at a time:

.. code-block:: text

   ring_data[0]    2 ends  6130 ms      ring_data[300]  2 ends  6143 ms
   desc_data[5]    2 ends  6106 ms      cfg_in[3]       2 ends  7208 ms
   ring_header[4]  2 ends  7430 ms      scan_in[7]      2 ends  7202 ms
   -to array_data[5]: 4 to 10 ms

``ring_data[0]`` reaches one endpoint (``u_column[0].port_data[0]``), yet
its search took as long as any other. Neither the input delay's reference
pin (the same search with a plain ``-clock clk`` took 5.9 s) nor ``min_max``
against ``max`` (5.6 s) changes it. A profile of eight such searches
(``perf record``) puts the time in the timer's visit of every endpoint:
``VisitPathEnds::visitCheckEnd``, ``checkEdgeEnabled``,
``Sim::isDisabledCond``, ``GatedClk::isGatedClkEnable`` and the network
look-ups under them. So each search costs about 6 s on the flat top, and
the audit's 684 inputs, twice a mode, take about 140 minutes, with the
2,136 outputs about 15 more: the 174 minutes measured in the shift mode of
stager-signoff-4. This is no part of the design or the constraints that
could be changed; the audit ends within its 300 minutes (``patience = 5``).

Why the sessions ran one at a time
----------------------------------

In stager-signoff-4 every timing, grid, power and routing session on the
layout ran alone, with three of four cores free, from the extraction at
15:19 to the stop at 21:05: the audit of the shift mode (18:04 to 20:58),
then two routing strips, then the audit of the functional mode. The
sign-off admits such a session only while its memory estimate, which grows
with the size of the layout database, fits beside its own process (about
30 GB there). The database that it wrote of the top was 352 MB.

The layout held 1,351,301 instances, of which 1,293,536 were fill
(1,265,462 ``FILLER`` and 17,292 ``FILLERxp5`` in L, 9,678 and 1,104 in
SL): the strip above the slices is mostly free rows. The fill took the
routed database from 140 MB (``5_3_eco.odb``) to 441 MB.

Change
------

``flow/stager/closure_settings.tcl`` lists the decap cells DECAPx10 down to
DECAPx1, in L and SL, before the fillers; ``filler_placement`` fills each
gap from the widest. Only the top changes; the slice keeps its fill.

.. list-table::
   :header-rows: 1

   * - Figure
     - stager-21
     - stager-22
   * - fill instances
     - 1,293,536
     - 166,600 (102,465 DECAPx10)
   * - routed database after fill (MB)
     - 441
     - 179
   * - final DEF (MB)
     - 179
     - 83
   * - GDS (MB)
     - 250
     - 171
   * - setup WNS at SS, final step (ps)
     - +39.0
     - +38.8
   * - hold WNS at FF, final step (ps)
     - +10.1
     - +10.1

The stamps of ``closure_settings.tcl`` took the top back to detailed
routing; the final step's figures are from the rebuilt layout.

Checks of the new fill
----------------------

- The kit's DRC deck (``asap7.lydrc``) on two windows of 30 x 32 um cut from
  the strip of the old and the new GDS (x 300 to 330 and 900 to 930 um,
  y 163 to 195 um): every marker in top-level coordinates lies on a cut
  edge, in both, and every marker inside a cell lies in a cell that the cut
  divided (``DECAPx10_ASAP7_75t_L$21`` and so on); no whole decap cell
  shows one. The cut edges give the new windows more markers (2,319 and
  1,821 against 1,863 and 1,597), since a decap's diffusion reaches the
  edges of the cell.
- The router's checker (``drt::check_drc``) over the strip, y 150 to
  198.72 um, found 454 markers at its own tile edges (x 568.6, 664.3,
  688.2 um and so on), on signal nets and flops; none names a decap cell.
  The sign-off's routing check leaves tile-edge markers out.

The whole sign-off of this layout is run stager-signoff-5.
