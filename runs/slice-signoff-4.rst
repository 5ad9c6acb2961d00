slice-signoff-4: whole sign-off of slice-10, stopped by the lock
================================================================

``make signoff-stager_slice SIGNOFF_FLAGS=--record`` (``-j 8``) ran whole on
the layout of slice-10 at commit 4868929, in 49 minutes. Every check of the
slice passed but ``lock``: the locked limits had gained a die area goal for
each level since they were last copied in, so the project's copies differed
from the locked ones.

.. code-block:: text

   FAIL  lock         1 of 2 items passed, 0 s
           fail files: 2 of 2 locked files are missing or changed: signoff/stager.limits.toml, signoff/stager_slice.limits.toml
   PASS  lvs          7 of 7 items passed, 253 s
   PASS  slack        36 of 36 items passed, 260 s
   PASS  routing      6 of 6 items passed, 1770 s
   PASS  drc          3 of 3 items passed, 2716 s
   PASS  ir           2 of 2 items passed, 2908 s
   SIGNOFF FAIL stager_slice (not signed off): 26 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures: setup +136.6 ps at SS, hold +1.8 ps at FF, 27,992 synthesized
cells, die 20,223 um2, 43.1 mW. The locked limits were then copied in
(commit 338d1f8); the slice's new goal is a die of 19,500 to 20,400 um2.
