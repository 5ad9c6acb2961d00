stager-21: hold cells taken out where the clock centring left them spare
========================================================================

The top of stager-20 held 6,222 hold cells, 499.0 um2 or 6.65% of its
standard-cell area of 7,507.3 um2, read by ``scripts/hold_cells.py`` from
its DEF. The script puts each hold cell in a path class by the start and the
ends of its chain:

.. list-table::
   :header-rows: 1

   * - Class
     - stager-20
     - stager-21
   * - ends on an output port (1,200 chains on ``array_data``)
     - 3,453
     - 1,211
   * - register to register
     - 2,351
     - 1,374
   * - starts at an input port (170 chains from ``ring_data``)
     - 209
     - 118
   * - ends on a scan input, or starts at a scan port
     - 163
     - 118
   * - starts at a slice output
     - 43
     - 0
   * - ends on a slice input
     - 3
     - 3
   * - all, and their share of the standard-cell area
     - 6,222, 6.65%
     - 2,824, 3.03%

Cause
-----

On the routed layout of stager-20 every hold cell stood on paths with at
least 20 ps of hold slack through it in the functional mode at both
corners, and 3,662 of them on paths with 80 ps or more. An array output
shows it: ``array_data[100]`` leaves slice 0 at 320.8 ps at FF, three hold
cells add 66 ps, and the port's hold check is made at the mean register
arrival of 297.1 ps, so it meets hold by 90.0 ps, where 23.7 ps would be
left without the three cells.

The hold cells come from the repair after the tree (``4_3_repair``: 559
endpoints, worst -70.1 ps at ``u_west.port_data[19]``, 1,542 hold cells).
That repair times the ports against the mean register arrival of the
placed tree. After routing, ``5_3_eco`` takes three pads off the central
tap's chain, which moves the column registers from -61.9 to -46.4 ps of the
mean at SS to -9.0 to +6.4 ps, and the mean itself earlier. The port
budgets, which count from that mean, and the register paths across the
strip then have the slack that the early repair had padded for. The routed
step's own repair then padded 610 more endpoints that met hold by 10 ps or
more (RSZ-9495, 347 cells).

Fix
---

``5_3_eco`` now takes hold cells out after the clock centring and before its
repairs. A hold cell is taken out where the worst hold slack at its loads,
timed without it, stays at or above 20 ps (``hold_recovery_floor``) at both
corners. Cells that feed a scan input, or a pin that the functional mode
does not time, stay, because the shift mode is not loaded in that session.
The step's hold repair then pads only the endpoints that miss its 5 ps
margin (``-hold_missed_only``). This took out 3,051 of 5,875 hold cells and
added none.

.. code-block:: text

   hold recovery: 3051 of 5875 hold cells taken out
   worst slack max 51.6
   worst slack min 10.2
   [INFO RSZ-0033] No hold violations found.
   [INFO DRT-0199]   Number of violations = 0.

Result
------

The flow's final report at commit b00164a, and the shift mode read by the
router's timer on the same layout and parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - stager-20
     - stager-21
   * - setup at SS, functional mode
     - +36.7 ps
     - +39.0 ps
   * - hold at SS and FF, functional mode
     - +31.0, +10.2 ps
     - +30.1, +10.1 ps
   * - hold at SS and FF, shift mode
     - not read
     - +30.1, +10.1 ps
   * - hold cells, share of standard-cell area
     - 6,222, 6.65%
     - 2,824, 3.03%
   * - standard cells
     - 57,487
     - 54,093
   * - router violations after the routed step
     - 0
     - 0

Setup was not given away. The remaining cells on the array outputs are
those whose removal would take a port under the 20 ps floor. A clean clone
of commit 71ad232 rebuilt this layout with the same final figures; its whole
sign-off is run stager-signoff-4. The project's checks on it are run
project-4.
