stager-signoff-4: whole sign-off of the top from a clean checkout
=================================================================

A clean clone of commit 98df06f ran ``make stager-signoff
SIGNOFF_FLAGS=--record``: the slice from its RTL to GDS and views, then the
top from its RTL to GDS on them (about 9 minutes for both), then the top's
whole sign-off at ``-j 4`` (``STAGER_SIGNOFF_CORES``), alone as a whole
run on the machine. The layout is that of stager-21 (hold cell recovery)
on the slice of slice-10. The flows started at 15:00:56 and the sign-off at
about 15:09.

A first attempt at commit c870cd8 built the top on the stand-in slice: in a
fresh clone ``make stager-signoff`` chose the slice's views when make read
its rules, before the slice was built. It was stopped during the top's
flow. Since commit 98df06f the target builds the slice's GDS and views in a
make of its own first.

Groups
------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 59 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 475 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     4 of 4 items passed, 3614 s
   PASS  bench        15 of 15 items passed, 5028 s
   PASS  crossings    8 of 8 items passed, 5277 s
   PASS  placement    4 of 4 items passed, 5300 s
   PASS  rtl          6 of 6 items passed, 6226 s
   PASS  gatesim      22 of 22 items passed, 6470 s
   PASS  lvs          7 of 7 items passed, 6536 s
   PASS  grid         7 of 7 items passed, 8307 s
   PASS  mutants      2 of 2 items passed, 9034 s
   PASS  macros       7 of 7 items passed, 9247 s
   PASS  power        4 of 4 items passed, 9461 s
   PASS  parasitics   3 of 3 items passed, 10418 s
   PASS  electrical   13 of 13 items passed, 10419 s
   PASS  slack        36 of 36 items passed, 10420 s
   PASS  corners      11 of 11 items passed, 10420 s
   PASS  drc          3 of 3 items passed, 13003 s

The run gave no verdict. It was stopped at 21:05, after about 6 hours
of sign-off, when its second audit session (the functional mode at
SS) had just begun: that session needs about as long as the first, near
three hours, which the time left on the machine did not hold. Every
group that had ended passed, among them DRC with no marker in a judged
rule (the 48 M4.S.2 and 5 V0.M1.AUX.3 markers of
stager-signoff-3 are gone) and slack. Still open were ``sdc``, ``clocks``,
``exceptions`` and ``constrained`` (the audit), ``ir`` and ``routing``,
whose jobs had not started, and ``goals``. The top is not signed off.

Memory and time
---------------

The run peaked at about 47 GB of memory and 45 GB of swap at 15:40, when
two of the mutation check's proofs (``yosys`` on ``proof.json`` and
``spread.json``) ran side by side at about 26 GB each while the command's
own process held about 30 GB; the swap on the machine had to be enlarged
twice while it ran (to 87 GB, later 75 GB). The mutants group ended after
151 minutes. The extraction and the timing sessions began at 16:34, the
DRC windows (448 of 2,240) ran from 16:10 to 19:00 on the free slots, and
the SS audit session of the shift mode started at 18:04.

The audit traced the top's 2,769 port bits twice, once before the clock
tree was taken as built and once after. Its rate, read from its output
(``timing/shift/SS/audit.tsv``) as it worked: the 2,048 ``array_data``
outputs in about six minutes, then 5 to 13 ports a minute through the 512
``ring_data`` inputs; the
first pass ended at about 19:30 and the second at 20:58, 174 minutes in
all, within the 300 minutes that ``patience = 5`` gives it. The
functional mode's audit session at SS followed at 21:02, after it, not
beside it, with three slots free. The IR drop and routing jobs, whose scripts were written at 17:47
and 18:04, did not start while the audit ran, with three of the four slots
free.

Figures
-------

From the reports of the groups that ended (``timing/*/*/setup.rpt``,
``hold.rpt``; the run wrote no ``report.json`` and recorded nothing):

.. code-block:: text

   func  SS setup +45.6 ps  hold +28.8 ps
   func  TT setup +193.2    hold +16.9
   func  FF setup +257.9    hold  +9.6
   shift SS setup +597.3    hold +28.8
   shift FF setup +787.4    hold  +9.6
   mutants: all 30 of 30 caught (one more proved equivalent), control 20 of 20
   drc: 448 of 2,240 windows; 464,362 markers in 15 rules that stock blocks break too, not judged

The layout flow's final report read setup +39.0 and hold +10.1 ps at FF on
the same layout (stager-21).

Cause and what follows
----------------------

At ``-j 4`` the run needs about 9.5 hours on this machine: 2.5 hours for
the function groups under swap, the two audit sessions one after the other
(about 3 hours each), and the IR drop and routing jobs after them. At
``-j 8`` it does not fit 47 GB of memory. Neither audit session is near its
time-out, so their checks are no ``tool:`` rows; what is missing is a whole
run of about 9.5 hours alone on the machine. Shortening the audit is the
lever: the 512 ``ring_data`` inputs took most of each audit pass (5 to 13
ports a minute, against about 300 a minute for the 2,048 array outputs).
