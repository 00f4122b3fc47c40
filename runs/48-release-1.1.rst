Release 1.1
===========

Release 1.1 is commit 97c83d9. Its base is release 1.0, rebuilt from the
frozen RTL of commit ca2ec65 and the unchanged flow, and its ECO layout is
that of runs 46 and 47.

Clean rebuild with the release bars
-----------------------------------

We cloned the repository, checked out 97c83d9, linked an empty build folder
and ran, with a fresh ``HOME``::

   make signoff SIGNOFF_ARGS="--release -j 10" THREADS=8

This built release 1.0's layout to GDS, the views of both layouts, the
patched copy of the sources, the patched synthesis and the ECO layout, then
release 1.0's own checks and its sign-off run, and the ECO's own checks and
its sign-off run, both with the release bars. The whole command took 63 min
24 s and exited 0.

- ``signoff/bsc.toml``: ``SIGNOFF PASS bsc: 29 passed``, with ``frozen``,
  ``antenna``, ``rebuilt``, ``levels`` and ``lock`` not applicable. Its record
  check held 19 figures to release 1.0's rows of ``runs/signoff.csv``, all
  equal, so release 1.0 is still built and signed off from this commit.
- ``signoff/bsc_eco.toml``: ``SIGNOFF PASS bsc_eco: 30 passed``, with
  ``antenna``, ``rebuilt``, ``levels`` and ``lock`` not applicable and nothing
  open. Its record check held 19 figures to the rows of run 47, all equal.

The lock check had nothing to compare in the clone's location, so it was not
applicable there. It passed in the working checkout of the same limits file
(run 47). The pending rows ``drc_windows`` and ``eco_drc_windows``
are the project's own rows (no sign-off check fails under them) and did not
stop the release bars.

The routed DEF of release 1.0, the ECO layout's DEF, netlist, chain list and
spare list equal those of the working build byte for byte, and release 1.0's
abstract, netlist and slow parasitics equal the checksums of its release
record (run 40). The report lines are in ``runs/48-signoff-report-excerpt.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - README (run 47)
     - Clean rebuild (run 48)
   * - Setup and hold, worst
     - +22.0 ps, +9.4 ps
     - +22.0 ps, +9.4 ps
   * - Logic cells, placed cells
     - 47,503, 56,663
     - 47,503, 56,663
   * - Ingress rate, bench cycles
     - 94.2%, 56,196
     - 94.2%, 56,196
   * - Power (sign-off, SRAM budgets added), IR drop
     - 46.02 mW, 0.62%
     - 46.02 mW, 0.62%
   * - Coverage, mutants
     - 99.8% and 99.4%, 28 of 30 and 20 of 20
     - the same
   * - Planted faults, ECO configuration
     - 5 of 5
     - 5 of 5
   * - SLVT share, gated flops
     - 5.8%, 98.9%
     - 5.8%, 98.9%
   * - Idle and partial-load ratios
     - 10.4%, 34.8%
     - 10.4%, 34.8%
   * - Largest SRAM power at full load (estimate)
     - 2.23 mW, 0.15 mW
     - 2.23 mW, 0.15 mW
   * - Scan shift, four-state idle run
     - 16 chains, 9,639 flops; clean on RTL and both netlists
     - the same
   * - Views, constraints read back, abstract routed
     - match; equal; 319 of 319
     - the same
   * - Frozen exceptions against the ECO record
     - equal
     - equal

Release 1.0's own checks in the same run gave its figures of run 40 (SLVT
5.9%, gated 98.9%, idle 10.3%, partial 34.7%, 9,559 flops in the scan shift).

Hand-off views
--------------

``make views`` wrote these files of release 1.1 into
``build/eco/pnr/views/``. Every file equals the one of the working build byte
for byte, except the GDS, whose header holds the date it was written, and the
two SDC files, whose third line holds it. KLayout's comparison of the two GDS
files found the layouts identical.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256, first 16 digits
   * - ``bsc.gds``
     - 80,681,338
     - b00360759f183be5
   * - ``bsc.lef``
     - 51,619
     - 6fa1a478ae1db632
   * - ``bsc.v``
     - 10,616,002
     - a0a49246ee3b97d0
   * - ``bsc_fast.lib``
     - 778,238
     - 7a840498e30d0884
   * - ``bsc_fast.spef``
     - 71,115,641
     - ec7a57dedbf2e9df
   * - ``bsc_func.sdc``
     - 144,333
     - 3ea1f106707b2395
   * - ``bsc_shift.sdc``
     - 134,504
     - 193d1ac24861b213
   * - ``bsc_slow.lib``
     - 762,921
     - b9ba25a2ba7067c3
   * - ``bsc_slow.spef``
     - 71,115,592
     - 3aa51f69929cdf6e
   * - ``bsc_typical.lib``
     - 781,190
     - 060ca609fb6d2cdb
   * - ``bsc_typical.spef``
     - 71,115,587
     - 54ecbb8bfd6a3eea
   * - ``power_idle.rpt``
     - 3,589
     - 5d7a04ef4f756204
   * - ``power_partial.rpt``
     - 3,595
     - e662ee439d4a6466
   * - ``power_workload.rpt``
     - 3,597
     - b871f3236c281d7a

Not run here
------------

The DRC windows of the ECO layout are in run 47. Continuous integration runs
on each landing.
