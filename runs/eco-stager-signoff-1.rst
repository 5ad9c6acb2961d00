eco-stager-signoff-1: the ECO top's first whole run, stopped on a slew failure
===============================================================================

In the clean clone of commit 09cf1d4, after the ECO slice's
eco-slice-signoff-3 in the same build, ``make signoff-eco-stager-run
SIGNOFF_FLAGS=--record`` (``-j 10``) ran the ECO top's whole sign-off from
17:29 UTC. Its electrical group failed at 500 s, and the run was stopped
at 17:46, since a failed group ends the run without ``SIGNOFF PASS`` and
the rest takes about five hours.

.. code-block:: text

   mkdir -p build/stager/slice_views
   python3 scripts/abstract_pins.py --abstract build/stager_slice/views/stager_slice.lef --exact build/stager_slice/views/stager_slice_exact.lef --macro stager_slice --layer M5 --reach 5 --out build/stager/slice_views/stager_slice.lef.new
   stager_slice: M5 bands below 5.432 and above 150.088 um redrawn with 1472 exact shapes; 363 shapes joined 363 pins; 928 obstructions kept outside them
   cmp -s build/stager/slice_views/stager_slice.lef.new build/stager/slice_views/stager_slice.lef && rm build/stager/slice_views/stager_slice.lef.new || mv build/stager/slice_views/stager_slice.lef.new build/stager/slice_views/stager_slice.lef
   mkdir -p build/stager/slice_views
   cmp -s build/stager_slice/views/stager_slice_ss.lib build/stager/slice_views/stager_slice_ss.lib || cp build/stager_slice/views/stager_slice_ss.lib build/stager/slice_views/stager_slice_ss.lib
   mkdir -p build/stager/slice_views
   cmp -s build/stager_slice/views/stager_slice_tt.lib build/stager/slice_views/stager_slice_tt.lib || cp build/stager_slice/views/stager_slice_tt.lib build/stager/slice_views/stager_slice_tt.lib
   mkdir -p build/stager/slice_views
   cmp -s build/stager_slice/views/stager_slice_ff.lib build/stager/slice_views/stager_slice_ff.lib || cp build/stager_slice/views/stager_slice_ff.lib build/stager/slice_views/stager_slice_ff.lib
   signoff run signoff/stager_eco.toml -j 10 --record
   signoff 1.6d: stager_eco (block, asap7); logs in /var/cache/clean/build/signoff/stager_eco
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 39 s
           note: cells inside stager_slice are not counted
   PASS  structure    7 of 7 items passed, 45 s
           note: unread inputs that are listed: 48
   PASS  placement    4 of 4 items passed, 63 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  frozen       7 of 7 items passed, 156 s
   PASS  crossings    8 of 8 items passed, 289 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  grid         7 of 7 items passed, 347 s
   PASS  parasitics   3 of 3 items passed, 499 s
   FAIL  electrical   11 of 13 items passed, 500 s
           fail slew/func/SS: 2 pins over; worst load_slew29960/A 0.1081 ns (at most 0.1), load_slew29701/A 0.106 ns (at most 0.1)
           fail slew/shift/SS: 2 pins over; worst load_slew29960/A 0.1081 ns (at most 0.1), load_slew29701/A 0.106 ns (at most 0.1)
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 500 s
           note: timed by the project's Liberty views as given, not flat: stager_slice
   PASS  corners      11 of 11 items passed, 500 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  lvs          7 of 7 items passed, 523 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: stager_slice
   PASS  equiv        6 of 6 items passed, 924 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 49 more
   PASS  macros       7 of 7 items passed, 942 s
           note: fakeram_256x64 is not placed at this level, so its views were not compared
   PASS  bench        15 of 15 items passed, 951 s

Cause
-----

Both pins are the far ends of long buffered scan-input nets along the
top's strip (``scan_in[6]`` and ``scan_in[20]`` to their slices), each
about 100 um from a BUFx3 driver. With the same timer, the same libraries
and the same constraints, the two extractions give:

.. list-table::
   :header-rows: 1

   * - Far pin
     - Router's extraction
     - Sign-off's extraction
   * - ``load_slew29960/A``
     - 89.8 ps
     - 108.1 ps
   * - ``load_slew29701/A``
     - 92.2 ps
     - 106.0 ps

The nets' total resistance (2,031 and 2,034 ohm) and capacitance (16.5
and 15.9 fF) agree within 4%. The router's extraction splits the net into
43 segments and sign-off's into 5, which places more of the capacitance
behind the full resistance. The ECO's target of 95 ps on the router's
extraction therefore left these two nets over the 100 ps limit at
sign-off. The flow's own slew figure at the end of the ECO was 0 pins
over 100 ps.

Fix
---

Commit 25ac394 adds a last round to the ECO of each level. The ECO's
database is extracted by the open extractor that sign-off uses, with the
kit's via resistance, and the drivers of nets over 100 ps on that
extraction are sized in place, with the touched nets routed again. On
that extraction the router's timer reads the ECO slice at setup +119.1 ps
and hold +0.7 ps (sign-off: +119.2 and +0.68). The round finds no net
over the limit in the ECO slice, whose DEF stays the same to the byte. In
the ECO top it finds exactly the two pins above, resizes their drivers
(``load_slew29959`` from BUFx3 to BUFx5, ``load_slew29700`` from BUFx3 to
BUFx4) and routes four
nets again. Extracted again the same way, the final ECO top reads 61.8 ps
at ``load_slew29960/A`` and no pin over the limit.
