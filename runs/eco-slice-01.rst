eco-slice-01: the slice's ECO on the routed base
=================================================

``make eco-stager_slice gds-eco-stager_slice views-eco-stager_slice`` (commit
43a4cb5) ran the ECO stage ``eco/eco.tcl`` on the routed slice of slice-10
(``5_3_supply_vias.odb``), with the base constraints patched to a hold
uncertainty of 10 ps and a transition limit of 100 ps, then fill, the final
step, GDS and views with the base scripts, in under two minutes. The ECO's
sign-off groups ``frozen``, ``parasitics``, ``slack``, ``electrical``,
``corners`` and ``goals`` then ran apart (``--only``, run
``build/signoff/eco-slice-t2``), since the top's whole base run had the
machine.

Steps
-----

Each pass sizes first: the driver of each net over 100 ps takes the
smallest stronger cell of its family that brings the net under 95 ps and
keeps its place. Buffers come second (``repair_design``), then hold at
10 ps with the kit's hold buffers, padding only the endpoints that miss the
2 ps margin. The clock tree's nets, its cells and the registers keep their
size. Every start cell is LOCKED while the new cells are legalized; a cell
that a repair shifted goes back, and one that no longer fits takes its size
back and keeps it. Only the nets whose pins changed are routed again.

.. code-block:: text

   eco start: setup slow 128.4, hold slow 10.7, hold fast -2.3, pins over 100 ps 657
   eco: pass 0 sizing round 0, 63 of 281 drivers of nets over the limit resized; left: {no stronger cell} 133 {clock tree or register} 22 {no room} 61 {still over} 2
   eco pass 0 routed: setup slow 112.8, hold slow 11.3, hold fast -1.8, pins over 100 ps 44
   eco pass 1 routed: setup slow 113.8, hold slow 11.3, hold fast 1.3, pins over 100 ps 2
   eco pass 2 routed: setup slow 113.5, hold slow 11.5, hold fast 2.0, pins over 100 ps 0
   eco: 437 cells added and 221 resized, of 41447 start cells

Of the 133 drivers with no stronger cell, 126 are OA21x2 gates, the largest
of their family, that drive a single clock gate's enable in the transpose
array; they take a buffer each.

Three earlier tries on the same base, each read from its log, shaped the
stage:

* Hold repair without ``-hold_missed_only`` padded every endpoint near the
  margin: 1,254 hold buffers for 43 endpoints under it, and 5.3% of the
  instances changed. With it, 31 to 49 hold buffers a pass.
* With registers free to grow, the scan flops' new sizes moved their clock
  pins and their clock nets were routed again: capture registers arrived
  9 ps later and hold at FF fell from +5.1 to -1.1 ps after routing. The
  registers now keep their size.
* ``repair_design`` shifted 9 cells it had resized, which the ``frozen``
  check failed (``placement``: 9 changes). Such cells now go back, or keep
  their size.

Sign-off groups
---------------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 105 s
   PASS  electrical   13 of 13 items passed, 317 s
   PASS  parasitics   3 of 3 items passed, 321 s
   PASS  slack        36 of 36 items passed, 323 s
   PASS  corners      11 of 11 items passed, 323 s
   electrical slew/func/SS 0 pins over; worst rebuffer7189/A 0.09571 ns (at most 0.1)
   slack hold/func/SS 0.010575 ns (at least 0)
   figures: setup_slack_ns=0.11917 hold_slack_ns=0.000684 eco_cells_changed=658

The electrical check judges the 100 ps of the patched constraints, and the
hold paths under ``timing/*/FF`` carry a clock uncertainty of 0.0100 ns. The
``goals`` group failed in this run only because a run of some groups
measures no die area; the cell goal passed at 658 (at most 1,131).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base at the ECO limits
     - ECO
   * - Hold at FF, 10 ps uncertainty (router's timer; sign-off)
     - -2.3 ps, 8 endpoints
     - +2.0 ps; +0.68 ps
   * - Worst data-net transition at SS
     - 274 nets over 100 ps (histogram)
     - 95.7 ps (sign-off)
   * - Setup at SS (router's timer; sign-off)
     - +128.4 ps
     - +113.5 ps; +119.2 ps
   * - Cells added and resized
     - 
     - 437 and 221, 1.74% of 37,728 (``make eco-changes``)
   * - Hold cells, share of standard-cell area
     - 3,285, 3.95%
     - 3,371, 4.01% (``make eco-hold-cells``)
   * - Equivalence with the unchanged RTL
     - 
     - EQUIVALENT, 13 s (``make equiv-eco-stager_slice``)

The sign-off's hold of +0.68 ps is thin: the router's timer read 2.0 ps on
the same layout.

The rest of the groups, apart
-----------------------------

The layout was rebuilt at commit 98df06f with the same figures (437 added,
221 resized; setup +113.5, hold +2.0 ps at FF in the router's timer), and
every other group of ``signoff/stager_slice_eco.toml`` ran on it apart,
beside the top's whole base run (``-j 2``): run ``eco-slice-t3`` (16 groups,
in 79 minutes) and run ``eco-slice-t4`` (the audit, bench, coverage and
mutants, in 39 minutes).

.. code-block:: text

   eco-slice-t3
   PASS  size, structure, design, grid, frozen, lvs, crossings, equiv, placement,
         macros, routing, rtl, power, ir, gatesim, drc
   frozen ports/pins/pin_order/outline/clock_tree/logic/placement pass 0 changes
   power total pass 43.14 mW on the run test=workload, mode func, corner TT
   ir drop/VDD pass 0.79914 % (at most 1); ir drop/VSS pass 0.80429 %
   drc deck pass ran 258 rules (45 of 224 windows)
   figures: cells_added=437 cells_resized=221 cells_removed=0 cells_moved=0 nets_rerouted=3085
            die_area_um2=20222.6 router_violations=0

   eco-slice-t4
   PASS  lock, bench, coverage, mutants, exceptions, constrained, clocks, sdc
   ERROR goals   this run measured no figure die_area_um2

With the groups of eco-slice-t2, every check of the ECO slice has passed in
a run of some groups; ``goals`` errs in such runs only because they measure
no die area (t3 measured 20,222.6 um2, within the goal's 19,500 to 20,400,
and t2 measured 658 changed cells, within 1,131). Runs of some groups sign
nothing off: the ECO slice's whole run is eco-slice-signoff-1, which
gives ``SIGNOFF PASS``.
