eco-project-3: the project's ECO checks after the slew round
=============================================================

On a working build of commit 895dbda, with both ECO levels built by the
stage that now ends in the slew round, ``make eco-changes eco-hold-cells``
and ``make equiv-eco-stager`` ran. All pass.

.. code-block:: text

   stager_slice  added 437, resized 221: 1.74 % of the base's cells (at most 3 %)   PASS
   stager        added 28, resized 1171: 2.14 % of the base's cells (at most 3 %)   PASS
   stager_slice  hold cells 3371, 257.4 um2 = 4.01 % of standard-cell area (at most 8 %)   PASS
   stager        hold cells 3038, 240.4 um2 = 3.29 % of standard-cell area (at most 8 %)   PASS
   stager        equivalence of the ECO netlist with the RTL: EQUIVALENT

Against project-6, the ECO top has two more resized cells, the drivers
that the slew round sized, and the ECO slice is the same to the byte.
``make eco-flat-timing eco-clock-skew`` then ran on the same build, with
both levels' netlists and the router's SPEF, and gives the figures of
project-6 again:

.. code-block:: text

   stager  func  SS  setup  42.3   reg setup  42.3   reg hold 11.5
   stager  func  FF  hold    2.0   reg hold    2.0
   flat timing: no negative slack
   SS clk: global skew 84.4 (limit 100); port registers: 2680, worst -26.2 from the mean, 0 beyond 30
   clock skew: within the limits

The port paths' hold of -3.3 ps at SS is shown by the flat session but
not judged there, as in project-6, since their budgets count from the
mean clock arrival of the top's own registers, which its sign-off judges.
