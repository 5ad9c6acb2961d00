coverage-1: coverage of both levels
===================================

The sign-off command's coverage check was run on each level, first with the
bench of commit c82bdf7 and then with the bench changes below, and the
function checks were repeated on the changed bench. The RTL is unchanged since
commit d519e33. Each coverage run took about 10 minutes on four cores, most of
it in building the bench.

Both levels already passed the bar of 90%. The slice was measured on the
workload run alone and missed two arms of the skid queue's retire count,
commits of two and of three entries in one cycle. The top missed one branch
that its built depth cannot take and four in the register ring node, two
where the node sees a core reset in the middle of a core access and two on
its hold register.

The bench changes were these:

* The slice's run list takes ``bank_conflict``, ``commit_order`` and
  ``random +seed=3`` beside ``workload``. These runs retire two and three
  queued entries in one cycle.
* ``core_reset`` sweeps a short core reset across an open write of
  ``CONTROL`` in eleven steps of one ``reg_clk`` period, which brings the
  node's handshake into each of its states as the flag arrives. It checks
  that the answer is 1 with the reset before the request leaves the master,
  0 with the reset after the answer, and falls from 1 to 0 only once.
* The random runs offer transposed descriptors off a block boundary among
  the legal traffic and check that each is dropped and sets
  ``STATUS.bad_descriptor``.
* The ``issue_sequencer`` branch that moves a block on to its next transpose
  pass is excluded in the sign-off configuration, since a block is read in
  one pass at depth 16.

.. code-block:: text

   PASS  coverage     4 of 4 items passed, 657 s
           note: 2 of 409 points left out, in issue_sequencer: unreachable at TRANSPOSE_DEPTH 16 ...
   PASS  coverage     3 of 3 items passed, 630 s

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before
     - Lines after
     - Branches before
     - Branches after
   * - Top, 11 runs
     - 839 of 851 (98.6%)
     - 840 of 844 (99.5%)
     - 237 of 242 (97.9%)
     - 238 of 240 (99.2%)
   * - Slice, 1 run, then 4
     - 200 of 204 (98.0%)
     - 204 of 204 (100%)
     - 48 of 50 (96.0%)
     - 50 of 50 (100%)

The function checks pass on both levels with the changed bench, and the
slice's four runs pass on its synthesized and routed netlists from three
random starts and from all ones. The eleven runs of the top take 10.0 s of
simulation together, against about 9 s before, and the slice's four take
2.7 s. The top's bench and mutation checks and the slice's bench and
gate-level checks gave these lines:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 617 s
   PASS  mutants      2 of 2 items passed, 1511 s
         all pass 96.667 % (at least 85), 29 of 30 caught
         control pass 95 % (at least 70), 19 of 20 caught
   PASS  bench        7 of 7 items passed, 580 s
   PASS  gatesim      8 of 8 items passed, 1447 s

The survivors are mutants 3 and 92 of mutants-2. The sign-off command's proofs
on them did not finish: its equivalence proof was killed with signal 9, and
its search for differences that no output uses had not ended after 15
minutes.

Two branches of the top stay unreached, both on the ring node's hold register.
An arriving flit is held for a cycle when it meets the data flit of the
response to a core access, which needs a second request on the ring while a
core access is open. A trial with busy requests sent during a core read, one
idle cycle between packets, showed the busy answer that meets the response
leave one cycle after the request's own slot. The Interface document asks for
busy answers in the request's own slots, so the case is left to be settled
there before a test is written for it.
