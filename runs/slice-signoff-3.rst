slice-signoff-3: whole sign-off with the four-run slice bench
=============================================================

``signoff run signoff/stager_slice.toml --record -j 4`` was run whole on
the unchanged layout of slice-09 after the slice's bench grew from one run
to four (``workload``, ``bank_conflict``, ``commit_order`` and
``random +seed=3``). It passed every check in 87 minutes, of which the
gate-level runs (four runs on two netlists from four starts each) took about
25 minutes and the DRC deck about 5.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 728 s
   PASS  clocks       10 of 10 items passed, 1951 s
   PASS  coverage     3 of 3 items passed, 3809 s
   PASS  ir           2 of 2 items passed, 4435 s
   PASS  gatesim      8 of 8 items passed, 4889 s
   PASS  drc          3 of 3 items passed, 5163 s
   PASS  mutants      2 of 2 items passed, 5241 s
           note: survivor 13 (all): rtl/write_skid_queue.sv:106: bit 1 of the value after 'if (reset) begin' inverted, in the logic of u_queue.count (Yosys's $mux, pin Y, bit 1 of 6)
   SIGNOFF PASS stager_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures match slice-signoff-2 (setup +136.6 ps at SS, hold +1.8 ps at
FF, 6,385 um² of cells, 43.1 mW). The DRC deck ran on 45 of the die's 224
windows, as it draws them. Three mutants survive and are listed as
weaknesses of the bench: 13, a reset value of the skid queue's count, and
100 and 103, two terms of a bank's clock enable in the arbiter
(``bank_clock_enable``), which a power-saving enable can hide from every
output.
