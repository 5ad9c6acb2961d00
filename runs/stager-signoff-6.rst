stager-signoff-6: the top's whole run after slice-signoff-7, ended without a verdict
===================================================================================

A clean clone of commit 6bf944e, on a new machine with an empty build
folder, ran ``make stager-signoff-run SIGNOFF_FLAGS=--record`` at 10 cores
from 12:11, on the build in which slice-signoff-7 had just passed. The
machine stopped at about 16:20, which ended the run with no verdict and
with nothing recorded; runs/signoff.csv did not change.

What was seen in its output before the stop (the verdict lines as printed,
times from the run's start):

.. code-block:: text

   PASS  size, structure, design, placement
   PASS  equiv        487 s
   PASS  parasitics, electrical, slack, corners   about 1183 s
   PASS  crossings, grid, lvs (2626 s), coverage, macros, bench
   PASS  power        7129 s   (each slice counted at 43.12 mW)
   PASS  gatesim
   PASS  ir           8127 s
   PASS  rtl
   PASS  mutants      8577 s
   PASS  drc          10090 s  (448 of 2240 windows)

26 groups had passed and none had failed. The two SS audit sessions
(modes func and shift, one thread each) had started at 12:54 and were still
running at 16:17, 3 hours 23 minutes later, longer than the whole audit of
stager-signoff-5 (about 3 hours). The machine's memory was full and swap
was in use while the power, IR drop, mutation and DRC groups ran beside
the audit, which is the likely cause of the slower audit; it was not
measured apart.

The mutation check noted two survivors of the top's draw: one at
``rtl/column_stage.sv`` line 52 (a reset constant) and one, of the control
class, at ``rtl/bank_arbiter.sv`` line 145 (``column_valid`` stuck at 1).
The group passed the command's bars with them.

Next: the same run again, from a clean clone of the next commit, after the
slice's own run in the same build (stager-signoff-7).
