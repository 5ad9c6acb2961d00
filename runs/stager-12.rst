stager-12: the gap's lower rows cannot be reached through the result bands
==========================================================================

To ease the lowest rows of the gap, this run lowered the central region's
fill and the placement density from 0.6 to 0.5, which widened the central
region over the strip from 144.9 to 208.8 um, and let hold repair use the
kit's hold buffers. The cells then filled 60% of the gap's lowest rows and
66 to 69% of the others, but the global route's tightest spot only moved up
into the middle rows, and more of the die stood over capacity:

.. code-block:: text

   stager-11: Tightest area (579.1, 42.2) (581.4, 44.5) um: 118% of what detailed routing can fill; 0.3% of the die is above 100%.
   stager-12: Tightest area (592.8, 83.2) (595.1, 85.5) um: 118% of what detailed routing can fill; 0.5% of the die is above 100%.

The cause is the wiring between the gap's three pieces of rows. The M6 result
bands cross the gap twice, so every net that joins the lower or middle rows
to the rest of the block must run upright through a 31.7 um band on M3, M5
and M7 alone, which hold about 3,000 tracks across the 48.4 um gap. On the
placed layout 1,392 nets leave the lowest rows and 2,948 leave the middle
ones, so the bands are full whatever the density. Rows above the bands only
would leave a 48 um channel without logic, which the outline requirement
does not allow (plain channels at most 12 um).

The run was stopped during detailed routing. Hold repair with the hold
buffers took 1,870, 150 and 1,672 buffers in the three repair steps, against
3,744, 369 and 1,393 in stager-11.
