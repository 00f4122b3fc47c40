Release 1.0
===========

Release 1.0 is commit a5ec826. Its RTL is the frozen RTL of commit ca2ec65,
and its flow builds the layout of runs 31, 33 and 39.

Clean rebuild with the release bars
-----------------------------------

We cloned the repository, checked out a5ec826, linked an empty build folder
and ran, with a fresh ``HOME``::

   make signoff SIGNOFF_ARGS=--release

This synthesized the frozen RTL, built the layout to GDS, wrote the hand-off
views, ran the own checks and ``make check-views``, and then ran the whole
sign-off with the release bars.

The whole command took 32 min 40 s and exited 0. The sign-off run with the
release bars ended in ``SIGNOFF PASS bsc: 30 passed``, with ``frozen``,
``antenna``, ``rebuilt`` and ``levels`` not applicable and nothing open. Its
record check held all 19 main figures to ``runs/signoff.csv`` of run 39, and
they were equal. The report lines are in
``runs/40-signoff-report-excerpt.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - README (run 39)
     - Clean rebuild (run 40)
   * - Setup and hold, worst
     - +24.9 ps, +9.4 ps
     - +24.9 ps, +9.4 ps
   * - Synthesized cells, placed cells
     - 47,391, 55,316
     - 47,391, 55,316
   * - Die and core area
     - 29,113 um2, 27,630 um2
     - 29,113 um2, 27,630 um2
   * - Ingress rate, bench cycles
     - 94.2%, 56,088
     - 94.2%, 56,088
   * - Power (sign-off, SRAM budgets added)
     - 45.99 mW
     - 45.99 mW
   * - Coverage, mutants
     - 99.8% and 99.4%, 28 of 30 and 20 of 20
     - the same
   * - Planted faults
     - 8 of 8
     - 8 of 8
   * - SLVT share, gated flops
     - 5.9%, 98.9%
     - 5.9%, 98.9%
   * - Idle and partial-load ratios
     - 10.3%, 34.7%
     - 10.3%, 34.7%
   * - Largest SRAM power at full load (estimate)
     - 2.23 mW, 0.15 mW
     - 2.23 mW, 0.15 mW
   * - Scan shift, four-state runs
     - 16 chains, 9,559 flops, 0 mismatches; clean
     - the same
   * - IR feed points, views against the layout
     - match, no miss
     - match, no miss

A first clean rebuild, of commit e289615, stopped in ``make views``: the
power reports had been made prerequisites of the views, so the netlist to
simulate was chosen when make started, before the routed netlist existed,
and the placed netlist was taken. Commit a5ec826 makes the reports in a make
of their own. A release run in the working build of e289615, whose layout was
already routed, had passed with 30 checks (21 min 37 s).

Hand-off views
--------------

``make views`` of the clean rebuild wrote these files into
``build/pnr/views/``. Every file equals the one of the working build
byte for byte, except the GDS, whose header holds the date it was written.
KLayout's comparison of the two GDS files found the layouts identical.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256, first 16 digits
   * - ``bsc.gds``
     - 78,990,620
     - 86ed5d2c73dcfc90
   * - ``bsc.lef``
     - 51,619
     - 6fa1a478ae1db632
   * - ``bsc.v``
     - 10,481,930
     - aeee5165bdae636c
   * - ``bsc_slow.lib``
     - 760,556
     - cdf7feba30259c82
   * - ``bsc_fast.lib``
     - 775,259
     - 7c350e1c1b9907d8
   * - ``bsc_typical.lib``
     - 778,046
     - 53ff4abb53a6e2b3
   * - ``bsc_slow.spef``
     - 69,833,322
     - cd2133da70b9083f
   * - ``bsc_fast.spef``
     - 69,833,373
     - 2d051fa3daa1ff24
   * - ``bsc_typical.spef``
     - 69,833,318
     - 505f1e8682215c44
   * - ``bsc_func.sdc``
     - 143,223
     - 9c98505ec92bcafb
   * - ``bsc_shift.sdc``
     - 143,894
     - 8939b33417c02997
   * - ``power_workload.rpt``
     - 3,594
     - 60519a4d06939540
   * - ``power_partial.rpt``
     - 3,592
     - 20925244915b8b4f
   * - ``power_idle.rpt``
     - 3,586
     - 44545e69886cf938

Not checked
-----------

- The release run covers what sign-off and the own checks cover. What stays
  open is listed in the release notes.
