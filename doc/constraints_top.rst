Top constraints
===============

The top level ``stager`` is timed in two modes, each with its own constraints
file: ``constraints/stager.func.sdc`` for the functional mode and
``constraints/stager.shift.sdc`` for scan shift. Synthesis, every layout step
and sign-off read the same files, with the slices timed by their own views.
Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk`` period
     - ``reg_clk`` period
     - ``scan_en``
     - Setup uncertainty
     - Hold uncertainty
   * - ``func``
     - 1,000 ps
     - 10,000 ps
     - 0
     - 30 ps
     - 5 ps
   * - ``shift``
     - 10,000 ps
     - 10,000 ps
     - 1
     - 30 ps
     - 5 ps

``clk`` and ``reg_clk`` are asynchronous in both modes. No scan chain mixes
them, and their functional crossings keep the same bounds in ``shift``.

Variation and limits
--------------------

Cell and net delays are derated by 5% early and late. The 10% derate for
views that are typical only has no object at the top: the slices come with
slow, typical and fast views, and the SRAMs, which have a typical view only,
lie inside them and are derated there. The maximum transition is 150 ps on
every net.

Every input, the clocks included, is driven by ``BUFx4_ASAP7_75t_R``, and
every output carries 5 fF.

Port budgets
------------

Port delays count from the mean clock arrival at the top's registers. Both
files source the sign-off helper (``/opt/signoff/sdc.tcl``) and give every
delay with ``at_mean_arrival``, which names the clock alone before the clock
tree is built and adds a reference pin after it. All minimum delays are 0 ps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
     - ``func``
     - ``shift``
   * - Ring ingress
     - ``ring_valid``, ``ring_header``, ``ring_data`` in
     - north
     - ``clk``
     - 550 ps
     - 550 ps
   * - Credit return
     - ``credit_return``, ``credit_release``, ``credit_release_tag`` out
     - west
     - ``clk``
     - 500 ps
     - 500 ps
   * - Descriptors
     - ``desc_valid``, ``desc_data`` in, ``desc_ready`` out
     - west
     - ``clk``
     - 400 ps
     - 400 ps
   * - Array
     - ``array_valid``, ``array_data`` out
     - south
     - ``clk``
     - 350 ps
     - 350 ps
   * - Register ring
     - ``cfg_in_valid``, ``cfg_in`` in, ``cfg_out_valid``, ``cfg_out`` out
     - west
     - ``reg_clk``
     - 4,000 ps
     - 4,000 ps
   * - Scan, chains 0 to 52
     - ``scan_in``, ``scan_out``
     - west
     - ``clk``
     - held low; out 500 ps over two cycles
     - 4,000 ps
   * - Scan, chain 53
     - ``scan_in[53]``, ``scan_out[53]``
     - west
     - ``reg_clk``
     - held low; out 500 ps over two cycles
     - 4,000 ps

The functional ports keep their functional budgets while the chains shift, so
that no path is left without a constraint in ``shift``.

Every port meets a register next to its pin, so the budgets leave most of the
period to the wire on the other side of that register. A ring data pin stands
straight above the slice pin that its column feeds, and its port register in
the column band below it. An array pin stands straight below the slice pin
that drives it, 3 um away, with its port buffer in the rows under the slice.
The registers of the west edge ports are fenced at that edge. On the placed
top with the slices' own views the ring data ports keep 267 ps and the array
ports 485 ps of slack at SS.

Clocks after the tree
---------------------

Before the clock tree the clocks are ideal and every budget counts from the
clock's edge. The steps from the clock tree on read the constraints with
``::clock_tree_built`` set to 1 and make every clock propagated, so each
``at_mean_arrival`` names the register whose arrival lies nearest the mean of
its clock, and every port budget counts from there.

The port registers must lie within 30 ps of that mean at every corner, so
that the budgets hold for each of them. The tree is therefore a balanced
trunk from the ``clk`` pin with one tap a slice column, every tap at the same
depth and length of wire, and a shallow tree of its own registers below each
tap. The taps at the centre drive over 2,000 registers and those at the ends
under 200, so their trees differ by some 50 ps. The clock tree step measures
each tap's mean latency and adds buffers behind the early taps until all lie
within 15 ps of the latest.

The slices' own registers sit 205 to 220 ps behind their clock pins at SS by
their timing views. Each slice pin therefore takes its clock from the net
that feeds its tap buffer, one trunk stage ahead of the tap, rather than
from the tree that its column's registers share.

Scan ports in the functional mode
---------------------------------

The tester holds ``scan_in`` low outside scan shift, which the functional
mode states by case analysis. In the functional mode ``scan_out`` still
changes with the last register of each chain, so it keeps an output delay,
the west edge's 500 ps, and a multicycle path of two cycles. The route from
slice 7's scan outputs to the west edge is about 1,100 um, and the slice's
view gives about 320 ps from its clock pin to these outputs, which one
period does not hold.

The multicycle path is true because nothing captures ``scan_out`` in the
functional mode. By the interface (Interface, Scan) the tester samples
``scan_out`` only before a shift edge, and never while ``scan_en`` is low.
Each such sample follows the last edge that could change the port by a
full shift period of 10 ns, since the tester raises ``scan_en`` and moves
to the 100 MHz shift clock before it samples. The shift mode times every
path to ``scan_out`` over that period against the tester's 4 ns budget,
and sign-off's slack group checks it there. A functional-mode path to the
port therefore never meets a capture one or two core cycles after its
launch, and the two-cycle setup check claims no more than the port needs.
The proof rests on the test procedure that the interface states, not on
the design, and no testbench assertion checks it.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_case_analysis`` on ``scan_en``
     - both
     - 0 in ``func``, 1 in ``shift``.
   * - ``set_case_analysis 0`` on ``scan_in``
     - ``func``
     - The tester holds the scan inputs low outside scan shift.
   * - ``set_multicycle_path 2`` (setup) and ``1`` (hold) to ``scan_out``
     - ``func``
     - Unread outside scan shift, so no functional capture exists (Scan
       ports in the functional mode). The proof rests on the test
       procedure, not on the design.
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``rst_n`` and
       ``reg_rst_n``, with ``set_false_path -hold``
     - both
     - Asynchronous at the pin. Each reaches only its two-flop synchronizer,
       whose wire gets a bound of one core period.
   * - ``set_max_delay 1000 -ignore_clock_latency`` between ``clk`` and
       ``reg_clk``, both ways, with ``set_false_path -hold``
     - both
     - The register ring's handshake crosses through two-flop synchronizers
       and data held until the synchronized request or acknowledge arrives.
       Hold is met by that protocol, not by timing.

There are no other false paths, no clock groups and no multicycle paths. The
bound of 1,000 ps is the longest that the specification allows on a crossing
or an asynchronous input.

Checks
------

The layout steps stop when ``read_sdc`` warns of an object that is not
found. Sign-off's early run holds both files to the specification's limits
on the synthesized netlist and on the placed DEF. The flow's own
``check_setup`` still lists ``rst_n`` and ``reg_rst_n`` and the first stages of
their synchronizers in both modes, since only a maximum delay bounds them.
