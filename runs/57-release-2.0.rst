Release 2.0: the clean release run
==================================

``make signoff SIGNOFF_ARGS="--release -j 10" THREADS=8`` ran from a fresh
clone of f1a69a6 with an empty build folder and an empty ``HOME``, in
102 min 36 s. It rebuilt the four layouts, checked that the routed layouts
of releases 1.0 to 1.2 are byte-equal to run 53, wrote the views, ran each
layout's own checks and signed each off with the release bars::

   build/pnr/6_final.def: OK
   build/eco/pnr/6_final.def: OK
   build/metal/pnr/6_final.def: OK
   SIGNOFF PASS bsc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS bsc_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS bsc_1250: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF FAIL bsc_metal (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, levels

Release 1.2 fails on ``layer/M1`` alone, its open ``tool:`` row, as in run
53, and ``make metal-check-m1`` and ``make metal-eq-capture`` passed in its
own checks. Make ended with exit status 2 on that last sign-off. Report
lines: ``runs/57-signoff-report-excerpt.txt``.

The grade's record check compared its 18 figures with the row of run 56 and
passed (20 of 20 items), and its routed DEF equals run 56's (SHA-256
173ea108bab702e4). Its own checks passed as in run 56, with the abstract
equal to release 1.2's (``make g1250-check-abstract-equal``) and the M7
straps equal to release 1.0's. Releases 1.0 and 1.1 gave the figures of
their earlier release runs.

A first release run, of commit 219bd1e, stopped after 45 minutes in the
grade's power runs with ``BENCH FAIL +offered= is not N/M``. The offered
pattern was read from the grade's design file when make read its rules,
and a clean build had not written that file yet. f1a69a6 takes the pattern
from the period file instead. Before the second run, the grade's sources,
layout, views and own checks were built in an empty scratch folder
(``GRADE_DIR=build/g1250t``) and passed, with a routed DEF equal to run 56's.

DRC windows
-----------

``make g1250-drc-rest DRC_JOBS=4`` ran the flow's deck, unchanged, on cuts
of the 129 windows that the six sign-off draws of run 56 did not reach, in
84 minutes on a loaded machine::

   FIGURE drc_rest_windows 129
   FIGURE drc_rest_nonstock_markers 0

Every marker lay in a rule that the sign-off draws pass as stock. Twelve
windows were cut again with a 31 um margin for the latch-up rule, as on the
other layouts. All 315 windows of the grade's layout are thus checked, 186
by sign-off and 129 by the flow's deck; the pending row
``g1250_drc_windows`` records it.

Not run
-------

- Sign-off's gate simulation ran every bench run on both netlists of every
  level; the directed egress testbench ran on the RTL only.
- The release bars were not applied to the DRC of the 129 windows, which
  sign-off cannot be pointed at.
