Release 2.1: the release run
============================

One ``make signoff SIGNOFF_ARGS="--release -j 10"`` on a clean clone of
commit 6228353, with an empty build folder and an empty HOME, rebuilt the
five layouts, their views and own checks, and signed each off with the
release bars (152 min 6 s; report lines in
``runs/64-signoff-report-excerpt.txt``)::

   SIGNOFF PASS bsc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS bsc_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS bsc_1250: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS bsc_1250_lp: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF FAIL bsc_metal (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, levels

- ``make check-release-layouts`` found the routed DEFs of releases 1.0 to
  2.0 equal to ``runs/58-routed-layouts.sha256`` (run 53's three and release
  2.0's of run 57), after the stage scripts had changed for release 2.1.
- Release 2.1's routed DEF is byte-equal to that of run 63 in the working
  build, and its record check compared 20 of 20 figures with run 63's.
  Releases 1.0, 1.1 and 2.0 compared theirs with their earlier records.
- Every own check of the five layouts passed, among them the view checks
  with the new lists of differences (run 59), the constraints read-back with
  the gated registers timed in shift (run 60) and ``make prove-egress``.
  Release 2.0's hand-off views of this run are byte-equal to those of the
  working build and replace the released ones (release notes 2.1).
- Release 1.2's ``tool:`` row was tried again: the frozen check still fails
  ``layer/M1`` at the same 58 new V1 vias.

Continuous integration (``.ci/run`` on a clean clone of 6228353, empty HOME,
beside this run) passed in 711 s, with release 2.1 through placement, its
early sign-off and the equivalence of its placed netlist.

DRC draws on the two grade layouts ran beside the release run, at three
cores: release 2.0's to seed 18 (238 windows), release 2.1's to seed 11 (219
windows).
