top-levels: the top's levels, power and IR drop with the slice's run in the build
=================================================================================

A working run, not a sign-off: in the build of stager-signoff-5, after
slice-signoff-6, ``signoff run signoff/stager.toml --only levels,power,ir
--out build/signoff/top-levels -j 8``; it ran from
04:52 to 05:17.

.. code-block:: text

   PASS  power        4 of 4 items passed, 686 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each stager_slice counts with the 43.12 mW of its own run
   PASS  ir           2 of 2 items passed, 1479 s
           note: static, with ideal supplies: VDD at the 2112 points of power.sources; VSS at the 2112 points of power.sources
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PARTIAL stager (not signed off): 3 passed; ...

Figures: power 361.21 mW on the workload at TT (344.94 mW of it the eight
slices', 43.12 mW each, and 16.27 mW the top's own cells); IR drop 0.99%
(6.9 mV) on the worse rail, against the top's 1.5%.

So the one group that failed in stager-signoff-5 passes once the slice's
run is in the build, and the power and IR drop that that run left without
the slices pass with them. The top is still not signed off: that needs one
whole run, which ``make stager-signoff`` now makes after the slice's.
