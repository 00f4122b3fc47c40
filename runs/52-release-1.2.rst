Release 1.2: DRC windows, the tool row tried again, clean rebuild with the release bars
=======================================================================================

This run takes the metal ECO layout of run 51, rebuilt by ``make eco metal``
in this session (setup WNS -14.6 ps in the flow's extraction, as in run 51;
66 nets edited), through the checks that run 51 left out: sign-off's DRC
draws with further seeds and the flow's deck on the windows that no draw
reached, the frozen check once more, and ``make signoff`` from a clean clone
with an empty build folder and the release bars on all three layouts.

DRC windows of the metal ECO layout
-----------------------------------

Twelve sign-off draws, ``signoff run signoff/bsc_metal.toml --only drc
[--seed N] --out build/metal/drc/NAME -j 4`` with the default draw and seeds
1 to 11, three side by side, 466 to 552 s each. Each passed, with 0 markers
outside the stock rules. ``make metal-drc-windows`` counts the windows that
they reached together::

   run                      verdict  markers windows added total
   default                  pass           0      63    63    63
   seed1                    pass           0      63    39   102
   seed2                    pass           0      63    28   130
   seed3                    pass           0      63    18   148
   seed4                    pass           0      63    14   162
   seed5                    pass           0      63    11   173
   seed6                    pass           0      63    13   186
   seed7                    pass           0      63     6   192
   seed8                    pass           0      63     4   196
   seed9                    pass           0      63     6   202
   seed10                   pass           0      63     3   205
   seed11                   pass           0      63     5   210
   FIGURE drc_windows_checked 210
   FIGURE drc_windows_total 315

The draws reach the same 210 windows as on release 1.1's layout (run 47).
``make metal-drc-rest DRC_JOBS=4`` then ran the flow's deck, unchanged, on
cuts of the other 105 windows (47 min 56 s). Twelve windows had latch-up
markers in their 2 um cut and were cut again with a 31 um margin; those wide
cuts now have a time-out of their own (3600 s, ``--wide-seconds``), and the
longest took 1,269 s (window 1,3), which the former single time-out of
1,200 s would have stopped; in run 47 such windows were run again by hand::

   cut again with a 31 um margin for ACTIVE.LUP.1: 1,0 1,1 1,2 1,3 1,11 1,12 13,13 13,14 19,11 19,12 19,13 19,14
   markers in the windows by rule: LIG.LISD.S.7=60 LIG.S.4-5=367 M1.S.2=362 M4.S.3=4 M4.S.4=2 M4.S.5=88 M5.S.5=58 V0.S.1=24 V1.S.4=15 V2.M3.AUX.2=2430 V4.M5.AUX.2=9739 V5.M6.AUX.2=2961 V6.M7.AUX.2=10184
   FIGURE drc_rest_windows 105
   FIGURE drc_rest_nonstock_markers 0

Every window of the metal ECO layout has so been checked, 210 by sign-off's
draws and 105 by the flow's deck, with no marker outside the rules that the
sign-off draws pass as stock. Sign-off's own DRC has not run on those 105:
that is the pending row ``metal_drc_windows``, a ``tool:`` row as for the two
earlier layouts, since the check cannot be pointed at given windows.

The frozen check tried again
----------------------------

``signoff run signoff/bsc_metal.toml --only frozen -v`` (signoff 1.6d, the
version of run 51) gave the same result: ports, pins, pin order, outline,
base layers and layers V5, M6, V6 and M7 pass with 0 changes; ``layer/M1``
fails at the same 58 nets, each a ``VIA12 new`` on a cell pin, for example
``_008772_ (VIA12 new at 74.061 36.261)``; figures ``cells_added=0
cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=66``. The
``tool:`` row ``bsc_metal:frozen:layer/M1`` stays, and ``make
metal-check-m1`` stands in for it.

Clean rebuild with the release bars
-----------------------------------

The release candidate of release 1.2 is commit c3f2f95. We cloned the
repository, checked out c3f2f95, linked an empty build folder and ran, with
a fresh ``HOME``::

   make signoff SIGNOFF_ARGS="--release -j 10" THREADS=8

This built release 1.0's layout to GDS, release 1.1's ECO layout, the
patched sources and synthesis of release 1.2 and its metal ECO layout, the
views of all three, then each layout's own checks, views, constraints and
abstract read-backs and its sign-off run with the release bars. It took
102 min 36 s and ended with make's exit status 2, since the last sign-off
run failed, as follows.

- ``signoff/bsc.toml``: ``SIGNOFF PASS bsc: 29 passed``, with ``lock``,
  ``frozen``, ``antenna``, ``rebuilt`` and ``levels`` not applicable; its
  record check held 19 figures to release 1.0's rows of ``runs/signoff.csv``,
  all equal.
- ``signoff/bsc_eco.toml``: ``SIGNOFF PASS bsc_eco: 30 passed``, with
  ``lock``, ``antenna``, ``rebuilt`` and ``levels`` not applicable; record
  19 of 19 equal to run 47's rows.
- ``signoff/bsc_metal.toml``: ``SIGNOFF FAIL bsc_metal (not signed off): 29
  passed; failed: frozen``, with ``lock``, ``antenna``, ``rebuilt`` and
  ``levels`` not applicable. The one failed item is ``layer/M1`` of the
  frozen check, the item of the ``tool:`` row ``bsc_metal:frozen:layer/M1``:
  under the release bars a pending item fails rather than standing open.
  Every other check passed, the goals (8 of 8), the planted faults (7 of 7)
  and the record check (19 of 19, equal to run 51's rows) among them.

**So the release bar of release 1.2 is stopped by the ``tool:`` row alone,
and release 1.2 is not signed off.** Releases 1.0 and 1.1 are rebuilt and
signed off with the release bars from the same commit.

The lock check had nothing to compare in the clone's location, so it was not
applicable there; it passed in the working checkout (run 51). The pending
rows ``drc_windows``, ``eco_drc_windows`` and ``metal_drc_windows`` are the
project's own rows, under which no sign-off check fails, and did not stop
the release bars.

The routed DEFs of the three layouts equal those of the working build byte
for byte (SHA-256 cf848db73c87a03e, ecfd8cf2468988c3 and 562af1175051aad1),
as do release 1.2's netlist, edit list and spare list. The report lines are
in ``runs/52-signoff-report-excerpt.txt``.

.. list-table:: Release 1.2 figures, README (run 51) and clean rebuild (run 52)
   :header-rows: 1

   * - Figure
     - README (run 51)
     - Clean rebuild (run 52)
   * - Setup and hold, worst
     - +1.7 ps, +9.4 ps
     - +1.7 ps, +9.4 ps
   * - Logic cells, placed cells
     - 47,555, 56,663
     - 47,555, 56,663
   * - Ingress rate, bench cycles
     - 94.2%, 56,196
     - 94.2%, 56,196
   * - Power (sign-off, SRAM budgets added), IR drop
     - 46.03 mW, 0.62%
     - 46.03 mW, 0.62%
   * - Coverage, mutants
     - 99.8% and 99.7%, 29 of 30 and 20 of 20
     - the same
   * - Frozen figures
     - 0 added, removed, resized, moved; 66 nets rerouted
     - the same
   * - Planted faults, metal ECO configuration
     - 7 of 7
     - 7 of 7
   * - SLVT share, gated flops
     - 5.8%, 98.9%
     - 5.8%, 98.9%
   * - Idle and partial-load ratios
     - 10.5%, 34.8%
     - 10.5%, 34.8%
   * - Largest SRAM power at full load (estimate)
     - 2.23 mW, 0.15 mW
     - 2.23 mW, 0.15 mW
   * - Scan shift, four-state idle run
     - 16 chains, 9,639 flops; clean on RTL and both netlists
     - the same
   * - Held M1 vias (``make metal-check-m1``)
     - 141 at new places, 91 removed, all inside their pins
     - the same
   * - Views, constraints read back, abstract routed
     - match; ``func`` 30,358 setup endpoints equal; 319 of 319
     - the same
   * - Port setup at SS: ``egr_valid``, ``ing_smp_ready``, ``ing_sec_ready``
     - 73.1, 93.7, 100.2 ps
     - 73.1, 93.7, 100.2 ps (release 1.0 87.2, 115.5, 124.5; release 1.1
       28.5, 38.0, 50.6, both rebuilt in the same run)

Release 1.0's own checks in the same run gave its figures of run 40 (SLVT
5.9%, gated 98.9%, idle 10.3%, partial 34.7%, 9,559 flops in the scan
shift), and release 1.1's those of run 47 (5.8%, 98.9%, 10.4%, 34.8%, 9,639
flops).

The first clean rebuild
-----------------------

A first clean rebuild, of commit 6f23b3e, stopped after 30 min at release
1.0's views check::

   MISS timing: scan_en hold is listed as a known difference but agrees within 5 ps at every corner

Run 51 had added release 1.2's ``scan_en`` hold difference to the check's
list, and release 1.0's check, which named no difference, took the whole
list; the check then found that entry stale on release 1.0's layout and
failed, as it is meant to. Each layout now names its own differences, and
the option is required (commit c3f2f95). In the same clone, with the fix, release 1.0's
views, constraints and abstract checks passed, and so did the own checks and
read-backs that ``make signoff`` runs on releases 1.1 and 1.2; the clean
rebuild above then started again from c3f2f95 in a new clone.

Hand-off views of release 1.2
-----------------------------

The views of the two clean rebuilds equal each other byte for byte, except
the GDS, whose header holds the date it was written (KLayout's comparison
found the layouts identical), and the two SDC files, which differ in their
date line and in the order of two pairs of ``set_timing_derate`` lines of
the two SRAM masters; the lines themselves are the same.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256, first 16 digits
   * - ``bsc.gds``
     - 80,805,094
     - b31d297c6391d861
   * - ``bsc.lef``
     - 51,619
     - b688a046c25567b8
   * - ``bsc.v``
     - 10,617,535
     - eb67afcbdb2d856a
   * - ``bsc_fast.lib``
     - 781,856
     - 32e43e5152cf9484
   * - ``bsc_slow.lib``
     - 764,370
     - 1cd083d4100fb877
   * - ``bsc_typical.lib``
     - 782,749
     - 9780697eb92d9eaa
   * - ``bsc_fast.spef``
     - 82,456,327
     - 2494ca7470814673
   * - ``bsc_slow.spef``
     - 82,456,683
     - b0f747810230ec61
   * - ``bsc_typical.spef``
     - 82,456,249
     - a020af597dba7bf4

Weaknesses and open items
-------------------------

- The hand-off SDC writer orders the SRAM masters' derate lines differently
  from run to run, so the SDC files are equal in content but not byte for
  byte.
- Sign-off's own DRC has not run on 105 of the 315 windows of the metal ECO
  layout (``metal_drc_windows``); the flow's deck passed them on cuts.
- The frozen check's ``layer/M1`` stays a ``tool:`` row, and with it the
  release bar of release 1.2.
- As listed in run 51: the port slack target, the flow's extraction reading
  the counters 14.6 ps short, capture through the counters' scan mux not
  tested, and the two-buffer reset option.
