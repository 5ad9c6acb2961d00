stager-drc-seed3: a second DRC draw of the signed-off top
========================================================

On the build of stager-signoff-7 (clean clone of commit eb891e2), after
that run had ended, ``signoff run signoff/stager.toml --only drc --seed 3
--out build/signoff/stager-drc-seed3 -j 12`` ran alone on the machine from
21:47 to 22:32 (45 minutes). It draws 448 other windows of the die's 2,240
than the whole run's draw. A run of one group is a working run: it signs
nothing off, which its last line says.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2699 s
           note: the deck ran on 448 of the die's 2240 windows; --seed draws others
           note: 461060 markers lie in 14 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL stager (not signed off): 1 passed; not run: lock, design, bench, ...

No marker lies in a judged rule, as in the whole run's draw (stager-signoff-7:
464,362 markers in 15 rules that are not judged). The second draw shows no
further class of marker in a judged rule. Peak memory stayed under 7 GB.
