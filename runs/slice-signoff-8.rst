slice-signoff-8: whole sign-off of stager_slice from a clean clone of eb891e2
=============================================================================

A clean clone of commit eb891e2, on a machine with an empty build folder, ran
the whole sign-off of ``stager_slice`` with ``--record`` at 12 cores, from 17:09 to 17:52.
This record was written from the verdict block that the run printed, copied
below as it stands; the figures that ``--record`` wrote are in runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS stager_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
