slice-10: supply vias beside the SRAMs' signal pins taken out
=============================================================

Made at commit 4868929 from the frozen RTL; the layout of slice-09 with one
step added after detailed routing.

The top's DRC (run stager-signoff-3) counted 48 M4.S.2 markers inside the
slices. At one of them, in slice 6, the GDS holds:

.. code-block:: text

   M4 of a VIA45 on an SRAM's VSS pin   x 39.132 to 39.178 um (slice)
   M4 wire on the SRAM's signal pin     x 39.214 um onwards, same track
   M5 VSS strap                         x 39.120 to 39.240 um

The strap lies over the SRAM's pin edge. The SRAM's abstract ends each
supply pin 24 nm from the signal pin in the same track, so the via that the
grid drops where the strap crosses the supply pin ends 36 nm from the
router's wire on the signal pin, under M4's 40 nm end-to-end spacing.

Step ``5_3_supply_vias`` removes each supply via whose M4 enclosure ends
within 100 nm (x) of an SRAM signal pin within 24 nm (y) of its track, after
routing, so that no signal wire moves:

.. code-block:: text

   supply vias on fakeram_256x64 pins: removed 34 beside signal pins, kept 5576; of 880 supply pin shapes with vias, 0 lost every one

The rest of the slice was built again by the same scripts and is unchanged:
its synthesized netlist, abstract and three timing views are byte for byte
those of slice-09, and so is a build of the same commit in a clean clone
(its GDS differs only in the GDS records' dates). The project's check of
the supply vias, now with the signal pin clearance, passes:

.. code-block:: text

   PASS sram supply vias: 5576 supply vias over 8 SRAMs, 0 with M4 metal outside the SRAM's own pins of their net, 0 within 100 nm of a signal pin

Flow final report: setup +128.4 ps at SS, hold +15.7 ps at SS and +2.7 ps
at FF, as in slice-09.
