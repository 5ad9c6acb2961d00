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
       at most twice that window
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

``project-checks`` runs all five and ``project-checks-bad`` the five bad
cases. The checks read the ``6_2_final`` files of each level as they stand,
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
     - 5% of the clock's period, at least 30 ps: 50 ps for ``clk`` and
       500 ps for ``reg_clk``
     - Port skew rule of sign-off's timing checks for ASAP7
   * - Port registers
     - Within ``W`` of the mean arrival of their clock's registers over both
       levels
     - The same rule. Plan (Clocks): the ring port registers along the die
       stay within the port skew limit
   * - Registers across the slice pins
     - Within ``W`` of the same mean
     - Plan (Clocks): the slice's registers and the column registers above
       it see the same clock edge
   * - Global skew, registers and SRAM clock pins of both levels
     - At most ``2W``, 100 ps for ``clk``
     - Every sink within ``W`` of that one edge

The report also gives, for each corner, the range of arrivals of the top's
registers, the slices' registers, the SRAMs and the slices' clock pins, the
mean latency of each slice's registers behind its clock pin, and the offset
between the two levels' means. Only the functional mode is checked, since
scan shift runs on the same tree at 100 MHz, where ``W`` is 500 ps.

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

The checks were run on copies of the routed top of run stager-09 and the
routed slice of run slice-09.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Wall time
   * - ``flat-timing``
     - Fails. Setup -38.3 ps at SS in ``func`` at 119 endpoints: 77 in the
       sequencer and scoreboard, and 42 ring port registers whose input
       delay counts from a slice register's edge. Hold -41.4, -26.7 and
       -29.1 ps at SS, TT and FF in both modes at ``credit_release`` and
       ``credit_release_tag``, whose output delay counts from that edge as
       well. From register to register, hold -1.6 ps at FF from
       ``u_column[5].slice_wr_data[58]`` into slice 5's ``beat_data[58]``
     - 190 s for twelve sessions, 2.9 GB each
   * - ``clock-skew``
     - Fails. On average the slices' registers lie 79.1, 60.0 and 49.5 ps
       behind the top's at SS, TT and FF, and the global skew is 181.9,
       133.2 and 108.6 ps against 100 ps. Inside the slices the registers
       sit 211.0, 156.3 and 125.4 ps behind the clock pin
     - 3 s
   * - ``vt-share``
     - Fails. The top has 37.0% SLVT cells (21,187 of 57,243), the slice
       1.6% and the whole stager 7.2%
     - 4 s
   * - ``check-floorplan-top``
     - Fails on the M6 tracks alone. The slices stand 3.24 um above the
       south edge, on the row grid but 0.040 um off the top's M6 grid. The
       outline is 6.03:1, the seven channels are plain at 10.368 um, the
       bands hold 992 of the top's tracks (40.8% of the slice's 2,430), and
       the starting utilization is 51.9% for the slice and 81.7% for the top
       with the slices, 11.8% outside them
     - 49 s
   * - Bad cases
     - Each fails with its expected line
     - 4 s, 4 s, 5 s and 42 s

The paths inside each slice copy have the same slack flat as in the slice
alone, to 0.1 ps, at every corner and in both modes (hold 15.7, 7.5 and
2.7 ps at SS, TT and FF). All of them start from the slice's clock pin, so
the common part of their clock paths cancels. The hold loss of 4 to 6 ps
inside a block that flat timing has shown elsewhere is not seen here.

The flow's extraction is not the one that sign-off makes. Timed alone with
sign-off's parasitics, the slice has 135.0 ps of setup slack at SS and
1.9 ps of hold slack at FF, against 128.4 and 2.7 ps with the flow's.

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
