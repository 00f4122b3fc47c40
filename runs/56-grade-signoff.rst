Release 2.0: the full pass and its sign-off
===========================================

The grade's layout with the egress change of run 55 went through the flow
in one pass, about 80 s of layout stages at 8 threads, and signed off on
the first whole run (commit e0c57be, with the egress fault of a236bdc)::

   PASS  frozen       4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       2 of 2 items passed
   SIGNOFF PASS bsc_1250: 30 passed; not applicable: antenna, rebuilt, levels, record

With ``--record`` the run wrote the grade's 18 figures to
``runs/signoff.csv``. Report lines: ``runs/56-signoff-report-excerpt.txt``.

Flow
----

.. list-table:: The flow's own timing (ps, SS setup, worse-corner hold)
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
   * - Placement
     - +24.9
     - 0
     - +22.8
   * - Clock tree
     - +5.4
     - 0
     - +4.0
   * - Global route, before and after repair
     - -26.0, +3.2
     - -125.8, 0
     - -0.9, +8.9
   * - Detailed route
     - +6.9
     - 0
     - +8.1
   * - Finish (the flow's extraction)
     - +5.1
     - 0
     - +7.9

Global routing left no edge short of tracks and the router no violation.
The hold repairs report 1,939 buffers inserted after the tree and 1,892 at
global route. The design area is 15,942 um2 with
the SRAMs, 58% of the core, and sign-off's cell area 8,770 um2.

Sign-off's worst setup is +8.5 ps at SS on ``egr_ready`` into a read
pointer copy, its worst hold +7.8 ps at FF on ``reg_addr[11]``. The project's
class report reads that ready path 1.2 ps short on the flow's extraction,
where sign-off's own gives +8.5 ps and the view check's flat timing +6.6 ps.
The cause of the spread was not traced here; run 59 traces it.

.. list-table:: Worst slack by class on the routed layout, ``func`` (ps, ``make timing-classes`` with the grade's constraints, the flow's extraction)
   :header-rows: 1

   * - Class
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - multiply
     - 17.7
     - 349.6
     - 27.6
     - 10.3
   * - window
     - 17.1
     - 345.4
     - 27.8
     - 10.6
   * - port
     - -1.2
     - 83.9
     - 27.0
     - 7.9
   * - SRAM read
     - 36.8
     - 250.4
     - 85.3
     - 23.5
   * - ingress
     - 85.2
     - 661.0
     - 31.7
     - 9.7
   * - lane
     - 45.9
     - 368.9
     - 27.8
     - 10.6
   * - registers
     - 62.7
     - 390.5
     - 28.3
     - 10.9
   * - drain
     - 65.8
     - 396.4
     - 32.0
     - 12.6
   * - decode
     - 98.0
     - 410.7
     - 31.7
     - 10.9
   * - egress
     - 64.7
     - 371.8
     - 29.1
     - 10.4
   * - crossing (register read)
     - 118.2
     - 443.5
     - 41.3
     - 15.5

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make g1250-check-cells``
     - 61,357 cells, the 660 spares among them, SLVT 10.8%, 9,648 of 9,656
       flops behind clock gates (99.9%), the spare flops left out of that
       share (corrected after run 58: this record first said the count
       left the spares out)
   * - ``make g1250-check-floorplan``
     - all targets met, die 207.36 x 140.40 um, utilization 54.9%, 16
       chains of 9,652 scan flops
   * - ``make g1250-check-straps``
     - 19 M7 straps a net and 494 vias on M7, equal to release 1.0's
   * - ``make g1250-check-ir-sources``
     - the feed points of ``signoff/bsc_1250.toml`` are those of the routed
       DEF
   * - ``make g1250-scan-shift``
     - 16 chains, 0 mismatches
   * - ``make g1250-fourstate``
     - no unknown control output on the RTL and both netlists
   * - ``make g1250-power-ratio``
     - standard cells 15.27 mW at full load, idle 10.4%, partial 35.0%;
       SRAMs 2.20 and 0.15 mW at full load
   * - ``make egress-test``
     - 6 of 6 cases on releases 1.2 and 2.0, seeds 1 to 3
   * - ``make g1250-check-views``
     - the views match the layout; no model arc over 0.6 ps optimistic, the
       egress outputs' hold on the slow model up to 5.1 ps pessimistic
       (listed; run 59 finds the cause and corrects the views)
   * - ``make g1250-check-sdc``
     - hand-off constraints equal to the project's in both modes
   * - ``make g1250-check-abstract``
     - 319 of 319 pins routed, no violation

Worst port slack by group on flat timing of the routed layout (the view
check's table, ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup SS
     - Hold SS
     - Hold FF
   * - ``egr_``
     - 6.6 (``egr_ready``)
     - 30.4
     - 13.1
   * - ``ing_``
     - 75.6 (``ing_smp_valid``)
     - 51.4
     - 20.1
   * - ``reg_``
     - 1,513.0
     - 27.3
     - 8.1

The ``errors`` run of the locked bench at 800 ps (``+cfg_period_ns=4.013``)
passes on the grade's RTL with the same read hits as in run 54: 7, 15, 15
and 16 reads of ``CNT_SAT`` in a cycle with an event on lanes 0 to 3, seed 1.

Coverage reached 882 of 884 lines and 335 of 337 branches of the grade's
RTL, with the two register block lines that releases 1.1 and 1.2 also
leave. The mutant check caught 29 of 30 and 20 of 20. The one survivor is
mutant 28 in ``bsc_window``, which the grade takes unchanged from release
1.0 and which run 41 proved equal at its module's ports. Of the drawn
mutants, two lie in the new egress (the arbiter's turn and a FIFO pop),
and both were caught.

Releases 1.0 to 1.2
-------------------

The stage scripts that the grade shares changed (the settings hook, the
fixed outline and pin table, the spares after stitching, the port buffer
cells). ``make finish eco metal`` rebuilt the three released layouts with
them, and their routed DEFs are byte-equal to those of run 53 (``make
check-release-layouts``, against ``runs/53-routed-layouts.sha256``).

Not run or open
---------------

- Sign-off's DRC check draws 63 of the die's 315 windows. Six draws
  (default and seeds 1 to 5, ``build/g1250/drc/``) reached 186 windows, all
  passing with no marker outside the stock rules (``make
  g1250-drc-windows``). The other 129 are left to the flow's deck on cuts
  (``make g1250-drc-rest``), and the item is the pending row
  ``g1250_drc_windows`` like those of the other layouts.
- The proof of the egress change (run 55) is not among the project's
  formal tests.
