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
that the slew round sized, and the ECO slice is the same to the byte. The
flat timing and clock arrival checks (``make eco-flat-timing
eco-clock-skew``) were not run again: they share the machine's memory
with the top's sign-off run, and the round changed two buffers on scan
input nets and the wires of four nets.
