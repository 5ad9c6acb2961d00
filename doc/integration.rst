Integration notes
=================

The operand stager is placed in the chip as one hard block, the top level
``stager``. It contains the eight slices of the partition ``stager_slice``,
which is hardened once and placed as ``u_slice[0..7]`` in one row along the
south edge. The array abuts the south edge, the link layer of the collective
ring reaches the north edge, and the descriptor source, the credit and release
reports, the register ring and scan use the west edge. The east edge has no
pins.

The top routes on M1 to M7, and its power mesh uses M8 and M9. A third of the
M6 tracks at the slices' heights is left to the accelerator's result buses,
which cross the stager from east to west in two bands over the slices' SRAM
rows (Plan, Floorplan). The top's abstract leaves M6 open in those bands over
the whole width.

The ports and registers are specified in the Interface document. The outline,
port budgets, drivers and loads are given in the Plan (Floorplan and Port
budgets).

Views
-----

Both revisions are handed over for both levels. The base revision tapes in,
and the ECO revision is for the next stepping. ``make handoff`` builds every
view below into ``build/handoff/REVISION/LEVEL`` with a manifest
(``MANIFEST.txt``) that names each file, its size and checksum and the build
that made it. Nothing generated is kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Slice
     - Top
     - Notes
   * - Layout (GDS)
     - yes
     - yes
     - The top's layout has the slices merged in. The kit has no layout of
       the SRAM macro, so its cell is empty in both layouts.
   * - Abstract (LEF)
     - yes
     - yes
     - M6 is open in the result bus bands.
   * - Timing (Liberty), SS, TT and FF
     - yes
     - yes
     - Each corner written in a session of its own, from the level's
       functional constraints without driving cells, case analysis or
       derating. Carries the arcs of the ``func`` and ``shift`` modes. Arcs
       through an SRAM rest on its typical-only view and are estimates. The
       top's views time the slices by the slices' own views of the same
       revision.
   * - Netlist (Verilog)
     - yes
     - yes
     - With scan. The top's netlist instantiates the slice by name.
   * - Parasitics (SPEF), SS, TT and FF
     - yes
     - yes
     - The kit has one set of extraction rules, so the three files are one
       extraction under each corner's name.
   * - Constraints (SDC)
     - ``func``, ``shift``
     - ``func``, ``shift``
     - The ECO revision's are the base's with 10 ps of hold uncertainty and
       a 100 ps transition limit.

Revisions
---------

The ECO revision is the base revision's routed layout of each level with a
scripted stage on it (``eco/``). It tightens two limits of the Plan (ECO):
hold uncertainty from 5 to 10 ps and maximum transition on data nets from
150 to 100 ps. The slice's ECO runs first, and the top's ECO runs on the ECO
slice's GDS, LEF and Liberty.

What stays, and how it is held:

* RTL, function and scan chains: each ECO netlist is proved equivalent to
  the unchanged RTL, and the ECO's sign-off compares its logic with the
  base's (``[frozen]``, item ``logic``).
* Outline, ports, pins and pin order, macros and their places, and the power
  grid: the ECO's sign-off compares them with the base's routed layout
  (``[frozen]``: ``ports``, ``pins``, ``pin_order``, ``outline``).
* The clock tree: its nets, the cells that drive them and the registers that
  they clock keep their masters, places and wires (``[frozen]``:
  ``clock_tree``). The clock latency of both levels is therefore that of the
  base, to the extraction of the rerouted data wires beside it (below).
* Placement: no base cell is removed or moved; only added cells and resized
  ones were legalized (``[frozen]``: ``placement``, and the project's check
  ``eco-changes``).

What changes: cells are resized first, buffers are added where sizing can't
bring a net under 100 ps, and hold buffers where an endpoint misses hold
at 10 ps; only the nets whose pins changed are routed again. The netlist,
SPEF, Liberty and GDS change with them; the LEF of the slice keeps its
outline, pins and obstructions.

The ECO's passes read transitions on the router's own extraction. On long
buffered nets that extraction reads the far pin faster than sign-off's
extractor, which reduces a net to fewer segments: two scan-input nets of
the top read 90 and 92 ps there and 108 and 106 ps at sign-off. The stage
therefore ends with a slew round. The ECO's DEF is extracted by sign-off's
open extractor with the kit's via resistance (``flow/common/rc_spef.tcl``),
and the drivers of nets over 100 ps on that extraction are sized in place,
with their nets routed again. The round changes nothing in the slice and
resizes two buffers in the top.

Boundary timing and clock latency
---------------------------------

The timing views give each level's boundary timing. The table below is
``make view-summary`` on the views that ``make handoff`` collected from the
working tree of commit 7d83c22, whose layouts are those of stager-21,
slice-10 and their ECOs (eco-slice-01, eco-stager-01). Each figure is the first entry of its table
(the smallest input slew and load), in ps: the clock tree path from the
clock pin to the registers (``min_clock_tree_path``, ``max_clock_tree_path``),
the range of clock-to-output delays, and the largest setup and hold
requirement at a functional input. Scan pins are left out (13 on the slice,
109 on the top); they shift at 100 MHz.

.. list-table::
   :header-rows: 1

   * - View
     - Clock
     - Tree
     - Clock to output
     - Setup
     - Hold
   * - Slice, base, SS / TT / FF
     - ``clk``
     - 185.8-277.9 / 141.0-201.9 / 114.4-164.7
     - 260.3-400.0 / 195.4-292.8 / 157.8-231.6
     - -80.5 / -67.2 / -59.3
     - 161.0 / 125.1 / 104.2
   * - Slice, ECO, SS / TT / FF
     - ``clk``
     - 186.2-278.1 / 141.1-202.8 / 114.5-165.4
     - 260.7-400.4 / 195.6-293.0 / 158.0-231.7
     - -82.3 / -68.6 / -60.4
     - 161.4 / 125.6 / 105.6
   * - Top, base, SS / TT / FF
     - ``clk``
     - 422.9-548.8 / 326.0-418.7 / 261.3-350.6
     - 536.4-679.8 / 409.1-512.3 / 336.3-417.7
     - -186.2 / -163.8 / -152.9
     - 369.3 / 275.8 / 224.1
   * - Top, base, SS / TT / FF
     - ``reg_clk``
     - 42.6-49.5 / 32.2-36.9 / 26.5-30.3
     - 149.5-174.2 / 107.2-123.2 / 82.7-93.6
     - 337.5 / 231.6 / 175.4
     - 4.2 / 7.3 / 9.7
   * - Top, ECO, SS / TT / FF
     - ``clk``
     - 423.5-549.3 / 327.0-419.9 / 262.0-351.6
     - 538.0-680.6 / 410.9-512.9 / 337.9-418.1
     - -187.4 / -164.8 / -153.6
     - 370.4 / 276.6 / 224.8
   * - Top, ECO, SS / TT / FF
     - ``reg_clk``
     - as the base
     - as the base
     - 337.5 / 231.5 / 175.4
     - as the base

The ECO moves the slice's boundary by under 2 ps and the top's by under
2 ps, since both clock trees are frozen; only the extraction of the
rerouted data wires beside them differs.

The top's ``clk`` tree is long, and the chip must allow for it: the top's
registers see the clock 461.0 to 481.0 ps after the ``clk`` pin at SS (mean
473.0), 341.6 to 365.1 at TT and 272.3 to 302.4 at FF, and the slices'
registers on average 3.3, 14.6 and 21.8 ps after the top's (project check
``clock-skew`` on the base, run project-4; the ECO gives 4.1, 15.2 and
22.3 ps, run eco-project-1). The slices' clock pins see the clock 253.3 to
261.3 ps after the top's pin at SS, and a slice's registers lie 217.1 to
218.2 ps behind its own pin. The top's port budgets count from the mean
arrival at its registers (Constraints of the top, Clocks after the tree), so
a chip that delivers ``clk`` to the pin with the latency of its other
blocks minus about 470 ps at SS (350 at TT, 280 at FF) sees the stager's
ports on the same edge as its own registers. ``reg_clk`` reaches its 90
registers 58.1 to 59.7 ps after its pin at SS.

Ports and edges
---------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Placement
   * - North
     - ``ring_valid``, ``ring_header``, ``ring_data``, ``clk``, ``rst_n``
     - ``ring_data[64k+63:64k]`` above slice ``k``. The header, valid, clock
       and reset pins at the centre.
   * - West
     - ``credit_return``, ``credit_release``, ``credit_release_tag``,
       ``desc_*``, ``cfg_*``, ``reg_clk``, ``reg_rst_n``, ``scan_*``
     - Within the logic strip at the north end of the edge.
   * - South
     - ``array_valid``, ``array_data``
     - ``array_data[256k+255:256k]`` and ``array_valid[k]`` directly below
       slice ``k``, in lane order.

Every output leaves a register next to its pin, and every input except the
resets is registered next to its pin.

Clocks and resets
-----------------

``clk`` drives a balanced trunk inside the top, so the chip delivers it to one
pin at the centre of the north edge. The clock latency from that pin to the
registers is given by the top's timing view (see Runs). ``reg_clk`` enters at
the west edge and has no fixed relation to ``clk``.

Both resets are asynchronous at their pins and are synchronized inside the
top. Their minimum widths are given in the Interface document (Clocks and
resets). ``reg_rst_n`` can be asserted without ``rst_n`` and the other way
round.

The core reset must also clear the link partner's credit count. The partner
is therefore reset by ``rst_n`` itself, or clears its count whenever ``rst_n``
is low.

Register ring
-------------

The stager is one node of the 16-bit register ring. ``cfg_in`` and
``cfg_in_valid`` come from the previous node, and ``cfg_out`` and
``cfg_out_valid`` go to the next. A flit that is passed on takes one
``reg_clk`` cycle through the node. The ring master must keep at most one
request open on the ring.

After a core reset, requests for core registers are answered with status 1
until the node has seen the core out of reset. The master can poll
``NODE_STATUS`` bit 0, which the node answers itself, to learn when core
registers can be reached again. A request that is on its way through the node
during a register ring reset is lost without a response, so the master needs
a time-out.

Link partner
------------

The partner sends a beat only while it holds a credit. It starts with none
after a core reset, takes one for every cycle in which ``credit_return`` is
high, and spends one with each beat. The stager returns its 32 credits one a
cycle after the reset. A beat sent without a credit is dropped and sets
``STATUS.overflow``.

The full beat rate with reads and writes on one buffer needs a partner that
registers ``credit_return`` at the next edge and whose beat sent with that
credit reaches the stager's port register two edges later (Plan, Credit
loop). The loop has no spare cycle at that turnaround. When compute reads the
buffer that is filling, each further cycle costs about one cycle a chunk, as
the testbench's workload measures in its run that reads the filling buffer
with chunks of 64 beats (``+test=workload``, seed 1, and ``+partner_delay=N``
for a partner ``N`` cycles slower).

.. list-table::
   :header-rows: 1

   * - Partner turnaround
     - Beats a cycle
     - Rows a cycle
   * - As specified
     - 1.000
     - 0.750
   * - One cycle more
     - 0.985
     - 0.738
   * - Two cycles more
     - 0.970
     - 0.727

The throughput figures also assume that a chunk's beats are sent row by row,
banks 0 to 3 within a row.

A tag can hold a chunk in each of its two generations at once, so the partner
may send a tag's next chunk in the other generation while the current one is
still resident. It waits for the release report of a chunk before it writes
new data into that chunk's rows or sends a new chunk in that chunk's
generation. The report names the generation and tag on
``credit_release_tag`` in the cycle in which ``credit_release`` is high.

The peer field of the header is recorded with a beat error and is otherwise
not used.

Descriptor source and array
---------------------------

``desc_ready`` is registered, and a descriptor is taken at each edge at which
``desc_valid`` and ``desc_ready`` are both high. ``desc_ready`` is low during
the core reset and for at least one cycle after it. The array has no
backpressure. All bits of ``array_valid`` are high together or low together.

Power
-----

The top's mesh on M8 and M9 is fed at bump sites about 50 um apart over the
whole outline. The stager's static IR drop limit of 2.5% a rail is measured
from those sites and is shared out between the top and the slices (Plan,
Power grid): at most 1.5% in the top's mesh and 1.0% inside a slice. The
drop in the package and bumps is outside it.

.. list-table::
   :header-rows: 1

   * - Level and revision
     - Power on the workload at TT
     - Static IR drop, VDD and VSS
     - Run
   * - Slice, base
     - 43.12 mW
     - 0.81% and 0.82% of its 1.0%
     - slice-signoff-5
   * - Slice, ECO
     - 43.14 mW, 33.3 mW of it in the SRAMs' Liberty figures
     - 0.80% and 0.80%
     - eco-slice-t3 (groups apart)
   * - Top, base
     - 361.21 mW, of which 344.94 mW in the eight slices (43.12 mW each)
       and 16.27 mW in the top's own cells
     - 0.99% of its 1.5% on the worse rail
     - top-levels (a working run of those groups after slice-signoff-6)
   * - Top, ECO
     - not judged
     - not judged
     -

The top's sign-off counts each slice's power only as its Liberty view
states it, so the top's figures are estimates at the slices, and the
slice's own drop comes on top of the top's.

Scan
----

The stager has 54 scan chains, whose ports are assigned in the Interface
document (Scan). They shift at 100 MHz with ``scan_en`` high, and ``scan_en``
must be low in functional operation. The length of the longest chain is given
by the first scan insertion (see Runs).

Rebuilding
----------

Every view is rebuilt from the repository; nothing generated is kept in it.
``build`` may be a link to a folder outside the checkout. A stage redoes
itself when the content of its inputs changes, not their dates.

* Base revision: ``make gds-stager_slice views-stager_slice`` builds the
  slice from its RTL to GDS and its views; then, in a make of its own,
  ``make gds-stager-full`` builds the top on the slice's views (a make that
  starts with no slice views builds the top on a stand-in, as CI does
  through placement). ``make slice-signoff`` and ``make stager-signoff`` do
  both and then run each level's whole sign-off.
* ECO revision: ``make eco-stager_slice gds-eco-stager_slice
  views-eco-stager_slice`` runs the slice's ECO stage on the routed base
  slice, then ``make eco-stager gds-eco-stager`` the top's on the routed
  base top with the ECO slice's views. ``make signoff-eco-stager_slice`` and
  ``make signoff-eco-stager`` add each level's whole sign-off.
* ``make handoff`` then collects the views of both levels and revisions.
* ``make signoff`` does all of it in order, with the project's checks.
