project-6: the project's checks of both revisions, with the port window at 30 ps
=================================================================================

The working build of commit e392acc (the sequencer's write slot change;
the slice's layout is that of earlier commits, the top's is new) ran
``make -j 2 project-checks eco-checks project-checks-bad eco-checks-bad``
and ``make histograms-stager histograms-stager_slice`` after the base and
ECO flows of both levels (``make views-stager_slice gds-stager_slice``,
``make gds-stager-full picture-routed-stager`` and ``make
gds-eco-stager_slice views-eco-stager_slice gds-eco-stager``). Every check
passed and every bad case failed as it must.

Clock arrival at 30 ps
----------------------

``clock-skew`` and ``eco-clock-skew`` hold the port registers and the
registers across the slice pins to 30 ps of the mean register arrival, the
register skew that the port budgets of both levels count. Worst offsets from
the mean, in ps:

.. list-table::
   :header-rows: 1

   * - Revision
     - Corner
     - Port registers (2,680)
     - Across the slice pins (3,528)
     - Global skew (limit 100)
   * - base
     - SS
     - -25.4
     - -25.4
     - 84.5
   * - base
     - TT
     - -17.2
     - -17.4
     - 60.4
   * - base
     - FF
     - -13.6
     - -13.8
     - 52.9
   * - ECO
     - SS
     - -26.2
     - -26.2
     - 84.4
   * - ECO
     - TT
     - -17.8
     - -18.0
     - 61.1
   * - ECO
     - FF
     - -14.2
     - -14.4
     - 53.2

The worst port register at SS is ``u_slice[7]/u_output.array_data[121]``;
the 65 ``reg_clk`` port registers lie within 1.2 ps of their mean. The new
bad case gives the slice's ``skid_half`` output register 55 ps of clock wire
delay in the slice alone:

.. code-block:: text

   port registers: 350, worst +43.4 from the mean at u_queue.skid_half$_DFF_P_/CLK, 1 beyond 30
   FAIL SS clk: 1 of 350 port registers beyond 30 ps of the mean, worst +43.4 ps at u_queue.skid_half$_DFF_P_/CLK

At the former window of 50 ps that register passed.

Other checks
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO
   * - Flat timing, register paths
     - setup +42.5 ps SS, hold +2.7 ps FF
     - setup +42.3 ps SS, hold +2.0 ps FF (10 ps)
   * - Hold cells
     - 3.15% of cell area top, 3.95% slice (at most 8%)
     - 3.29% top, 4.01% slice
   * - ECO changes
     -
     - top 28 added, 1,169 resized (2.14%); slice 437 and 221 (1.74%);
       none removed or moved
   * - SLVT share
     - slice 1.6%, overall 2.4%
     -
   * - Top floorplan, SRAM supply vias
     - PASS
     -

Flat timing shows a port path at SS with -1.1 ps of hold in the base and
-3.3 ps in the ECO. Port paths are printed there and not judged, since their
budgets count from the top's own registers in the top's sign-off.

``make equiv-eco-stager`` then proved the rebuilt ECO top's netlist
equivalent to the RTL, with the slice as the cell of the ECO slice's
Liberty view on both sides (``Verdict: EQUIVALENT (exit 0)``, 2 minutes
18 s). The ECO slice is unchanged, and its proof was not run again.

The histograms of the base layout at SS give 14 of the top's 58,492 data
nets over 100 ps (22 in project-5) and 0 endpoints under 5 ps of hold at FF.
The ECO top resizes 1,169 cells where the ECO of the earlier top layout
resized 380; the cause was not traced.
