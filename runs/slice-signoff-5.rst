slice-signoff-5: whole sign-off of the slice from a clean checkout
=================================================================

A clean clone of commit 0e34619 rebuilt the slice from its RTL
(``make gds-stager_slice views-stager_slice``, 2.6 minutes) and ran
``make signoff-stager_slice SIGNOFF_FLAGS=--record`` (``-j 8``) whole, alone
on the machine, in 35 minutes. The slice's layout is that of slice-10
(commit 4868929): the slice's RTL, constraints and scripts have not changed
since. The run gives ``SIGNOFF PASS``, the first since the locked limits
gained the slice's die area goal.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 207 s
   PASS  equiv        6 of 6 items passed, 216 s
   PASS  rtl          6 of 6 items passed, 238 s
   PASS  slack        36 of 36 items passed, 240 s
   PASS  sdc          22 of 22 items passed, 534 s
   PASS  ir           2 of 2 items passed, 1915 s
   PASS  routing      6 of 6 items passed, 1960 s
   PASS  drc          3 of 3 items passed, 2010 s
   PASS  mutants      2 of 2 items passed, 2107 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS stager_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   goals die_area_um2/min pass 20223 (at least 19500)
   goals die_area_um2/max pass 20223 (at most 20400)
   ir drop/VDD pass 0.80729 % (at most 1), 5.65 mV at _39415_ (40.716, 61.83)
   drc deck pass ran 258 rules; the deck ran on 45 of the die's 224 windows
   mutants all pass 96.667 % (at least 85), 29 of 30 caught
   mutants control pass 90 % (at least 70), 18 of 20 caught

The figures that ``--record`` wrote to ``runs/signoff.csv`` equal those of
slice-signoff-4: setup +136.6 ps at SS, hold +1.8 ps at FF, 43.12 mW on the
workload at TT, 27,992 synthesized cells, die 20,223 um2. The DRC of this
run drew its own 45 windows. Another draw on this layout is run
slice-drc-seed3.

Three mutants survive and stay listed: one in the write skid queue's count
after reset (``rtl/write_skid_queue.sv``, line 106) and two in the bank
arbiter's clock enables (``rtl/bank_arbiter.sv``, line 149). The bench was
not changed for them in this run.
