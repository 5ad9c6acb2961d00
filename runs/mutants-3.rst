mutants-3: the slice's survivors after the queued-beats check
==============================================================

The bench's ``bank_conflict`` run gained a check with fifteen beats queued
behind continuous reads of their buffer (Verification, Mutants). The
sign-off command's mutation check was run again on the slice with
``signoff run signoff/stager_slice.toml --only mutants -j 3`` on the
working tree of the commit that adds it, a working run and not a sign-off.

.. code-block:: text

   all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)
   survivor 100 (control): rtl/bank_arbiter.sv:149: 'beat_bank == 2'(j % 4)' stuck at 1, in the logic of u_arbiter.bank_clock_enable
   survivor 103 (control): rtl/bank_arbiter.sv:149: beat_buffer stuck at 0 in 'beat_buffer == 1'(j / 4)', in the logic of u_arbiter.bank_clock_enable

Mutant 13 (``rtl/write_skid_queue.sv`` line 106, the count's value after
reset inverted in bit 1), which survived slice-signoff-9, is now caught by
``test=bank_conflict``. With the old bench the same mutant, built by hand
into a copy of the RTL, passed all four of the slice's runs; with the new
one the run fails with::

   BENCH FAIL cycle 3145: descriptor 78 (tag 1 generation 1 buffer 0 rows 92..123 release passes 4) took 130 cycles for 128 rows with 15 beats queued, so a read slot was left empty

The two control survivors, and the top's two survivors of stager-signoff-8
(``rtl/column_stage.sv`` line 52 and ``rtl/bank_arbiter.sv`` line 145), change
no port of their level, for the reasons that the Verification document's
Mutants section gives. That was checked by running each mutant beside the
unchanged design through all eleven runs of the top's bench, comparing
the ports of the top and of every slice and every SRAM word, and not by a
proof: a property check of the two arbiter invariants did not finish in
25 minutes. The top's mutation check was not run again. The bench's runs
took 15.0 to 18.2 s for the top's eleven and 4.9 to 5.7 s for the slice's
four.
