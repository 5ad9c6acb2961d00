stager-signoff-3: sign-off of the routed top (stager-19)
========================================================

The layout of stager-19 (commit 1fe1671), with the slices' GDS merged into
``build/stager/stager_full.gds``. ``make stager-signoff`` started the whole
run, which was stopped after its first groups (size, design, structure and
equiv passed), since the whole run had needed more than the machine's
47 GB before (run stager-signoff-2). The checks then ran in groups that fit
the memory, each with its own ``--out`` under ``build/signoff/``:
``t19-layout``, ``t19-timing``, ``t19-power``, ``t19-routing``,
``t19-function``, ``t19-lvs``, ``t19-drc`` and ``t19-rtl``.

Layout (``t19-layout``)
-----------------------

.. code-block:: text

   PASS  size         2 of 2 items passed, 86 s
   PASS  structure    7 of 7 items passed, 88 s
   PASS  design       14 of 14 items passed, 89 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 132 s
   PASS  placement    4 of 4 items passed, 166 s
   PASS  crossings    8 of 8 items passed, 199 s
   PASS  grid         7 of 7 items passed, 503 s
   PASS  macros       7 of 7 items passed, 510 s
   figures: synth_cells=37642 die_area_um2=2.2157e+05 core_area_um2=2.1942e+05 cell_area_um2=7513.2

Timing (``t19-timing``)
-----------------------

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 1674 s
   FAIL  electrical   13 of 14 items passed, 1674 s
           fail pending/slew/*: nothing fails under the pending row stager:electrical:slew/*: remove the row
   PASS  slack        36 of 36 items passed, 1676 s
   PASS  corners      11 of 11 items passed, 1676 s

The only failure is the pending row for the slew misses of stager-18,
which nothing fails under any more; it was taken out. The worst slew is
126.1 ps at SS (``hold35613/A``). Worst slacks from the reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS, TT, FF (ps)
     - Hold SS, TT, FF (ps)
   * - func
     - +30.4, +161.1, +232.6
     - +32.5, +17.7, +10.6
   * - shift
     - +595.1, +718.4, +786.6
     - +32.5, +17.7, +10.6

Power and drop (``t19-power``)
------------------------------

.. code-block:: text

   PASS  power        4 of 4 items passed, 950 s
           note: each stager_slice counts with the 43.12 mW of its own run
   FAIL  ir           2 of 3 items passed, 2178 s
           fail pending/drop/*: nothing fails under the pending row stager:ir:drop/*: remove the row
           note: static, with ideal supplies: VDD at the 2112 points of power.sources; VSS at the 2112 points of power.sources

   drop/VDD  pass  0.99114 % (at most 1.5), 6.94 mV at u_slice[0] (65.88, 76.321)
   drop/VSS  pass  0.89157 % (at most 1.5), 6.24 mV at u_slice[3] (487.08, 75.937)

Total power 361.6 mW on the workload at TT. The drop equals the estimate
on the floorplan with the slices' power alone (6.9 and 6.2 mV, run
stager-19). The pending row was taken out.

Routing (``t19-routing``)
-------------------------

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 1183 s
           fail pending/*: nothing fails under the pending row stager:routing: remove the row
   rules pass 0 violations; opens pass 0 of 60596 signal nets open; shorts pass 0 shorts

The 976 end-of-line faults of stager-18 are gone with the redrawn pin ends
(run stager-19); the pending row was taken out.

Function (``t19-function``)
---------------------------

.. code-block:: text

   PASS  bench        15 of 15 items passed, 1960 s
   PASS  gatesim      22 of 22 items passed, 2021 s

LVS (``t19-lvs``)
-----------------

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 946 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: stager_slice

RTL check (``t19-rtl``)
-----------------------

With the scoreboard listed under ``[[retimed]]`` (run stager-signoff-2):

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 2685 s
           note: compared only with scan_en = 0

DRC (``t19-drc``)
-----------------

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 4782 s
           fail rule/M4.S.2: 48 of 'Min. horizontal spacing between M4 : 40nm' at (882.44, 51.01) in stager, (882.48, 51.01) in stager, (882.44, 53.32) in stager and 45 more; stock blocks have none
           fail rule/V0.M1.AUX.3: 5 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (612.60, 174.82) in stager, (531.98, 178.61) in stager, (508.90, 180.50) in stager and 2 more; stock blocks have none
           note: the deck ran on 448 of the die's 2240 windows; --seed draws others
           note: 471372 markers lie in 18 rules that stock blocks break too, and are not judged

The V6 spacing faults that the first top's windows showed (8,128 in 402
windows of run stager-signoff-2, in the strip's M2-to-M7 stacks) are gone
with the stacks' 78 nm cut pitch.

The 48 M4.S.2 markers lie in slices 0, 1, 2, 6 and 7, along the pin edges
of SRAMs (for example bank 4 of slice 6, placed flipped, pins on its east
edge, at local x = 39.18 um), every 2.304 um. There the slice's grid drops
M4-M5 vias (net VSS) from an M5 strap onto the SRAM's M4 VSS pins; the
via's M4 enclosure ends 36 nm short of the M4 wire on the SRAM signal pin
beside it. The SRAM's abstract itself puts its VSS pins 24 nm from its
signal pins. In the merged GDS the SRAM is an empty black box, so only the
via shows.

The slice's own DRC draws its SRAMs as their LEF pins (its note: "black
boxes with no layout, taken as their LEF pins"), and a second draw of its
windows (``signoff run signoff/stager_slice.toml --only drc --seed 2``,
``slice-drc-seed2``) passed too:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 771 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
           note: the deck ran on 45 of the die's 224 windows; --seed draws others

Its windows there hold 68 M4.S.2 markers between the SRAM's own VSS and
signal pins, none of them in its list of violations. At the top the
command reads the slice's GDS as it stands and has no such view of the
SRAMs inside it. The row stands as a ``tool:`` row, and the project's own
check stands in: ``make sram-supply-vias`` finds every grid via over an
SRAM (5,610 in the slice) with its M4 inside the SRAM's own supply pin of
its net, so the vias add no M4 beyond the SRAM's pins. It fails on
``tests/cases/sram_supply_via_off_pin.def`` (``make sram-supply-vias-bad``).

The five V0.M1.AUX.3 markers lie on cells of the strip (AOI22x1, BUFx4f,
OR2x4 and others). At three of them the merged GDS shows M1 shapes that
the router drew at the top level touching a cell's M1 pin on both sides of
one of the cell's V0 cuts (for example 612.576 to 612.630 um at
y = 174.82 um, over a cut 18 nm wide), so that the M1 over the cut is
wider than the cut. A router setting that keeps such M1 patches off the
cells' cuts was not tried.

Both stand in ``signoff/pending``.

Coverage and mutants
--------------------

They judge the RTL and the bench only, which this layout does not change;
CI ran them on commit 743dc04 (``ci-stager``):

.. code-block:: text

   coverage lines pass 99.526 % (at least 90), 840 of 844 covered
   coverage branches pass 99.167 % (at least 90), 238 of 240 covered
   mutants all pass 96.667 % (at least 85), 29 of 30 caught
   mutants control pass 95 % (at least 70), 19 of 20 caught

Audit at SS (``t19-timing``)
----------------------------

With ``patience = 3`` in the configuration, the audit session at SS, which
holds the clock, SDC, exception and constraint checks, again did not end:

.. code-block:: text

   OPEN  sdc          0 of 1 items passed, 12469 s
           error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out)
   OPEN  exceptions   0 of 1 items passed, 12469 s
   OPEN  clocks       0 of 1 items passed, 12469 s
   OPEN  constrained  0 of 1 items passed, 12469 s
   figures: period_ns=1 setup_slack_ns=0.030414 hold_slack_ns=0.010576

The four rows stay ``tool:`` rows. The project's clock arrival check
across both levels (run project-2) stands in for the port registers'
clock, and the early sign-off of the placed top in CI passes the SDC,
exception and constraint checks on the same constraints.

Summary
-------

Every check of the top passes on this layout but the two DRC rules above
and the four checks of the SS audit session, all in ``signoff/pending``:
size, design, structure, equiv, rtl, crossings, placement, grid, macros,
routing, parasitics, slack, corners, electrical, power, ir, lvs, bench and
gatesim here, and coverage and mutants in CI on the same RTL and bench.
