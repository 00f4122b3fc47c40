Release 2.2: a clean make signoff
=================================

``make signoff SIGNOFF_ARGS="--release -j 10"`` ran on a clean clone of
commit b041028 with an empty build folder and an empty HOME, on the build
without release 1.1's ECO and release 1.2's metal ECO. It rebuilt the four
layouts, their views and own checks, and signed off release 1.0 (SIGNOFF
PASS, 55 min 38 s from the start). It then stopped at release 2.0's own
checks::

   build/metal/src/rtl/bsc_egress.sv does not exist
   make[1]: *** [Makefile:121: egress-test] Error 1

The egress testbench reads release 1.2's source copy, which ``make metal``
had made before. Commit 98ff09c makes that copy ahead of the testbench in
the own checks of releases 2.0 and 2.1 (release 2.2's had it). In the same
build folder, pulled to 98ff09c, the rest of the recipe ran from release
2.0's own checks on (50 min 45 s), so this is a resumed run, not one
unbroken ``make signoff``::

   SIGNOFF PASS bsc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS bsc_1250: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS bsc_1250_lp: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS bsc_1250_fix: 30 passed; not applicable: lock, antenna, rebuilt, levels

- ``make check-release-layouts`` found releases 1.0, 2.0 and 2.1 equal to
  ``runs/66-routed-layouts.sha256``, and release 2.2's routed DEF is
  byte-equal to run 66's.
- Each level's record check compared 20 of 20 figures with
  ``runs/signoff.csv``; release 2.2's are run 66's.
- Every own check of the four layouts passed, among them release 2.2's
  ``make fix-unmended-fails`` and ``make reg-reset-test``, and release 2.0's
  drop-in check against release 1.0's abstract.
- The lock check has nothing to compare in a clone outside the project's
  folder, so it reads not applicable there; in the working folder it passes.

Report lines: ``runs/67-signoff-report-excerpt.txt``.
