Layout checks beyond sign-off
=============================

The sign-off command judges each level of the stager by itself. At the top
level the eight ``stager_slice`` copies are timed through their Liberty
views, so no path inside a slice is timed there, and the top's clock figures
count only the top's own registers. The share of SLVT cells and the
floorplan targets of the top are requirements of the Plan that sign-off does
not hold. Four checks of the project cover these on the routed layouts of
both levels, and a fifth stands in for a DRC rule that the top's sign-off
cannot judge (below). Each writes a short report to ``build/project`` and fails, with
a line that starts with ``FAIL``, on a miss or on an input that it cannot
read.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Passes when
   * - ``flat-timing``
     - Final netlists and parasitics of both levels, the constraints of both
       modes
     - No setup or hold slack between registers is negative in either mode
       at SS, TT or FF, and every driver with a load has parasitics
   * - ``clock-skew``
     - Clock arrivals written by the functional sessions of ``flat-timing``
     - Port registers and the registers on both sides of the slice pins lie
       within the port window of the mean arrival, and the global skew is
       at most 10% of the period
   * - ``vt-share``
     - Final netlists of both levels
     - SLVT cells are at most 32% of the cells of each level and of the
       whole stager
   * - ``check-floorplan-top``
     - Final DEF of both levels, the synthesized netlists, the layout
       settings of both levels, the LEF files and the slice's abstract
     - Every floorplan target below is met
   * - ``sram-supply-vias``
     - The slice's final DEF, the technology LEF and the SRAM's LEF
     - Every via of VDD or VSS with its bottom on M4 that lies over an SRAM
       has its M4 wholly inside one of that SRAM's own M4 pins of the same
       net and ends at least 100 nm (x) from any SRAM signal pin within
       24 nm (y), and at least one such via is found

``project-checks`` runs these five and ``hold-cells`` (below), and
``project-checks-bad`` their bad cases. The checks read the ``6_2_final`` files of each level as they stand,
and make never starts a layout step for them. ``TOP_FINAL``,
``SLICE_FINAL``, ``TOP_SYNTH``, ``SLICE_SYNTH``, ``SLICE_LEF`` and
``PROJECT`` can name other files, such as saved copies of a layout. The
timing sessions run on 4 threads (``PROJECT_THREADS``), one after another.

Flat timing
-----------

A session links both final netlists from Liberty alone, so every
``u_slice[k]`` holds the slice's own gates rather than its abstract. It reads
the top's parasitics, then the slice's parasitics under each of the eight
instances, and then the mode's constraints with ``::clock_tree_built`` set,
after which every clock is propagated. One session times one mode at one
corner, with that corner's libraries (``LIB_FILES``, ``TYPICAL_LIB_FILES``
or ``FAST_LIB_FILES``). The SRAM has its typical view at every corner.

Each level's flow extracts its parasitics once, in its final step, and
writes one file, ``6_2_final.spef``. ASAP7 has a single set of RC rules, so
that file serves all three corners. The three corner files that sign-off
extracts for the slice are identical, byte for byte.

The report of a session gives the worst setup and hold slack over all path
groups, the endpoints that miss, the worst slack of paths from register to
register, the worst slack of paths that start and end inside each slice
copy, and the worst paths. The slice alone is timed in the same way from its
own constraints, so that the paths inside a copy can be compared with the
slice by itself.

Note that the constraints give every port delay from ``at_mean_arrival``,
which in a flat session takes the mean over the registers of both levels,
about 61,200 in the slices and 6,500 in the top. Port budgets therefore count
from a later edge than at the top's sign-off, where the slices are views,
for as long as the two levels' registers do not share one clock edge. The
check therefore judges the paths from register to register, which no port
budget moves, and only shows the slack of port paths. The top's own sign-off
judges the port paths against its own registers. In a session linked from Liberty alone the SRAMs are not known
as macros, so their 64 clock pins join that mean and move it by less than
0.1 ps.

Clock arrival
-------------

The arrival at a clock pin is taken midway between its early and late
arrival, which removes the 5% derates. The sinks are every edge-triggered
register and every SRAM clock pin of both levels. Clock gates are not
sinks. A register is a port register when it starts a path to a top port
or ends a path from one, and it stands across the slice pins when it starts
or ends a path through a slice pin, on either side. Ports and slice pins
that carry a clock or a constant in the mode are left out.

.. list-table::
   :header-rows: 1

   * - Limit
     - Value
     - Source
   * - Port window ``W``
     - 30 ps for every clock
     - Register skew allowed at ports in the port budgets (Slice
       constraints, Port budgets; Top constraints, Clocks after the tree)
   * - Port registers
     - Within ``W`` of the mean arrival of their clock's registers over both
       levels
     - The same budgets. Plan (Clocks): the ring port registers along the
       die stay within the port skew limit
   * - Registers across the slice pins
     - Within ``W`` of the same mean
     - Plan (Clocks): the slice's registers and the column registers above
       it see the same clock edge
   * - Global skew, registers and SRAM clock pins of both levels
     - At most 10% of the period, 100 ps for ``clk``
     - Twice the port skew rule of sign-off's timing checks for ASAP7
       (5% of the period)

The report also gives, for each corner, the range of arrivals of the top's
registers, the slices' registers, the SRAMs and the slices' clock pins, the
mean latency of each slice's registers behind its clock pin, and the offset
between the two levels' means. Only the functional mode is checked, since
scan shift runs on the same tree at 100 MHz, with ten times the period.

Threshold mix
-------------

``flow/common/vt_count.py`` counts the cells of each final netlist by their
threshold suffix. Taps, fill and decap cells are not counted. The slice is
counted once for each of its instances in the top's netlist. SLVT cells may
be at most 32% of the cells of each level and of the whole stager (Plan,
Timing).

Top floorplan
-------------

``scripts/check_floorplan_top.py`` reads all its figures from the layout,
the settings and the LEF files, with the parsing of
``scripts/check_floorplan.py``. A channel holds logic when any cell other
than a tap, fill or decap cell overlaps it between the lower and upper edges
of the slices.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Source
   * - Outline
     - Width over height from 5.5 to 6.5
     - Plan (Floorplan, Top). About 6:1, with a twelfth of the target either
       way, the share that the slice's outline check allows about 1:1.2
   * - Slices
     - All eight in one row, unrotated, west to east in index order, at
       most one row above the south margin of 3 um
     - Plan (Floorplan, Top)
   * - Channels
     - At most 12 um where a channel holds no logic. A channel that holds
       logic is reported with its width
     - Plan (Floorplan, Top)
   * - Pins
     - Ring ports, ``clk`` and ``rst_n`` on the north edge on M5, with
       ``ring_data[64k+63:64k]`` above slice ``k``. Descriptor, credit,
       register ring and scan ports, ``reg_clk`` and ``reg_rst_n`` on the
       west edge on M4 or M6, above the slices. Array ports on the south
       edge on M5
     - Plan (Floorplan, Top)
   * - Layers
     - Signal wires and pins on M1 to M7. M8 and M9 carry supply, and
       nothing else
     - Plan (Floorplan, Top)
   * - M6 result bands
     - Two M6 obstructions across the whole die, each over one of the
       slice's bands at the slices' height and at least 25.2 um tall. They
       hold at least a third of the slice's M6 tracks, and no signal wire,
       via or strap of the top enters them
     - Plan (Floorplan, Slice and Top)
   * - M6 tracks
     - The slice's M6 tracks fall on the top's M6 track grid
     - Plan (Floorplan, Top)
   * - Starting utilization
     - The slice's synthesized cells and SRAMs within one point of 52% of
       its core. The top's is reported with the slices counted and for the
       core outside them
     - Plan (Floorplan, Slice)

Bad cases
---------

Each check is shown to fail on a faulty input kept in ``tests/cases``. A
bad case must fail on its own fault, so each target also looks for the
line that names it.

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Expected line
   * - ``flat-timing-bad``
     - ``flat_timing_hold_uncertainty.sdc`` adds 100 ps of hold uncertainty
       on ``clk`` to the slice alone, functional mode, SS
     - ``FAIL stager_slice func SS: hold``
   * - ``clock-skew-bad``
     - ``clock_skew_late_gate.sdc`` gives one transpose element's clock gate
       150 ps of delay in the slice alone, functional mode, SS
     - ``FAIL SS clk: global skew``
   * - ``clock-skew-bad``
     - ``clock_skew_late_port_register.sdc`` gives the clock pin of the
       slice's ``skid_half`` output register 55 ps of wire delay in the
       same session
     - ``FAIL SS clk: 1 of`` ... ``port registers beyond 30 ps``
   * - ``vt-share-bad``
     - ``vt_share_slice_slvt.sed`` turns every logic cell of a copy of the
       slice's netlist but its flops into SLVT
     - ``FAIL stager_slice: SLVT``
   * - ``check-floorplan-top-bad``
     - ``check_floorplan_top_signal_m8.sed`` moves the first M7 signal
       shape of a copy of the top's DEF to M8
     - ``FAIL  routing layers``

Results
-------

The first results of these checks, on the routed top of run stager-09 and
the routed slice of run slice-09, are in that run's record; the latest, on
the layouts of stager-21 and slice-10, are in run project-4, where every
check passes. The sessions of ``flat-timing`` took 190 s for twelve at
2.9 GB each on stager-09.

The paths inside each slice copy had the same slack flat as in the slice
alone, to 0.1 ps, at every corner and in both modes (hold 15.7, 7.5 and
2.7 ps at SS, TT and FF on slice-09). All of them start from the slice's
clock pin, so the common part of their clock paths cancels. The hold loss
of 4 to 6 ps inside a block that flat timing has shown elsewhere was not
seen here.

The flow's extraction is not the one that sign-off makes. Timed alone with
sign-off's parasitics, the slice of slice-09 had 135.0 ps of setup slack at
SS and 1.9 ps of hold slack at FF, against 128.4 and 2.7 ps with the
flow's.

SRAM supply vias
----------------

The slice's grid drops M4-M5 vias from its M5 straps onto the SRAMs' M4
supply pins. The SRAM's abstract ends each supply pin 24 nm from a signal
pin in the same track, under the deck's 40 nm end-to-end spacing for M4
(rule M4.S.2). The slice's own sign-off draws the SRAMs, which have no
layout, as their LEF pins, and leaves markers between them out. In the
merged GDS that the top's sign-off reads, the SRAMs inside the slice are
empty, so where a strap crosses an SRAM's pin edge, the via's M4 stands
alone 36 nm from the router's wire on the signal pin, and the top's DRC
counted it (48 markers in run stager-signoff-3). The slice's step
``5_3_supply_vias`` now removes, after routing, each supply via whose M4
enclosure ends within 100 nm of an SRAM signal pin within 24 nm of its
track (34 of 5,610 in the slice), and fails if a supply pin shape loses
every via.

The check reads the vias of the supply nets from the DEF (the technology's
vias and those that the DEF defines by their shapes), places the SRAM's LEF
pins by each instance's origin and orientation, and fails on any via whose
M4 enclosure leaves the pins of its net or comes within the clearance of a
signal pin. The clearance and the reach are the slice's own settings
(``sram_signal_clearance``, ``sram_track_reach``). It has two bad cases:
``tests/cases/sram_supply_via_off_pin.def`` holds one SRAM with a VSS via
on a VSS pin and one between the pins, and must fail with one via outside;
``tests/cases/sram_supply_via_by_signal_pin.def`` holds one with a VSS via
43 nm from a signal pin, and must fail with one via beside it.

Hold cells
----------

``hold-cells`` gives each routed level's hold cells (the instances that hold
repair names ``hold*``) as a share of its standard-cell area, with fill,
decap, taps and blocks left out, and fails above 8%, the ECO revision's
limit (Plan, ECO). It puts each cell in one path class, from the pin that
starts its chain of hold cells and the pins that the chain ends on: scan,
input port, output port, block output (a slice's or an SRAM's output), block
input (into a slice or an SRAM) or register. Its bad case
``tests/cases/hold_cells_over_share.def`` holds two cells, one of them a hold
buffer, and must fail with ``FAIL: hold cells above the share``.

ECO revision
------------

``eco-checks`` runs four checks on the ECO revision of both levels
(``build/eco``), and ``eco-checks-bad`` the bad case of the first:

* ``eco-changes`` compares each level's final DEF in the ECO with the base's.
  A cell that the base lacks is added, one of the same name with another
  master is resized, and a base cell that is missing or stands elsewhere is
  removed or moved. It fails when added and resized cells exceed 3% of the
  base's standard cells, or when any base cell was removed or moved. Its bad
  case moves one cell of ``tests/cases/hold_cells_over_share.def``
  (``tests/cases/eco_changes_moved_cell.sed``) and must fail with
  ``FAIL: base cells removed or moved``.
* ``eco-hold-cells`` is ``hold-cells`` on the ECO layouts.
* ``eco-flat-timing`` and ``eco-clock-skew`` are ``flat-timing`` and
  ``clock-skew`` on the ECO netlists and parasitics of both levels, with the
  ECO's constraints (10 ps of hold uncertainty). Their scripts are those of
  the base checks, whose bad cases fail as above.

Each ECO netlist is also proved equivalent to the unchanged RTL
(``equiv-eco-stager_slice``, ``equiv-eco-stager``; the top's netlist is read
with the ECO slice's).

Hand-off
--------

``make handoff`` copies, for both levels in both revisions, the GDS, the
LEF, Liberty for SS, TT and FF, the netlist, SPEF for each corner and the
SDC of both modes into ``build/handoff/REVISION/LEVEL`` and writes
``MANIFEST.txt`` with each file's size, checksum and the build that made it.
It fails on a missing or empty file; ``handoff-bad`` shows that on an empty
folder. ``make view-summary`` gives the boundary timing of every timing
view handed over (``scripts/view_summary.py``: clock tree path, clock to
output, setup and hold at the functional inputs, each the table's first
entry) and fails on a file without such arcs (``view-summary-bad``).
