slice-drc-seed3: a second draw of the slice's DRC windows
=========================================================

``signoff run signoff/stager_slice.toml --only drc --seed 3 --out
build/signoff/slice-drc-seed3 -j 2`` ran the kit's deck on the final slice
layout of slice-10, rebuilt at commit 98df06f (the layout that
slice-signoff-5 signed off), on another draw of 45 of the die's 224
windows. It ran beside the top's whole sign-off, under heavy swapping, in
23 minutes.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1390 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
           note: the deck ran on 45 of the die's 224 windows; --seed draws others
           note: 33093 markers lie in 12 rules that stock blocks break too, and are not judged
   drc gds/wires pass 0 wires, vias or pins of the database are missing from the GDS
   drc gds/cells pass 0 cells differ between the GDS and the database
   drc deck pass ran 258 rules

No marker in a judged rule, so this draw shows no class beyond those of the
whole run's own draw. Like every DRC run of the slice, it judges the SRAMs
as their LEF pins.
