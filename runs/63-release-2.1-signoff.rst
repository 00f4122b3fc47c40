Release 2.1: the layout and its sign-off
========================================

Release 2.1 is trial t5 of run 62 built by the flow: release 2.0's sources
and constraints, the grade's settings and ``flow/settings_1250_lp.tcl``
(``make lp-finish``, 2 min 22 s of layout stages at eight threads). Its whole
sign-off with ``--record`` (commit dd4f43f, about 12 min at ten cores) gave::

   PASS  frozen       4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  faults       3 of 3 items passed
   SIGNOFF PASS bsc_1250_lp: 30 passed; not applicable: antenna, rebuilt, levels, record

Report lines: ``runs/63-signoff-report-excerpt.txt``. The breakdown of the
layout, counted as in run 58, is ``runs/63-breakdown-release-2.1.txt``.

Flow
----

.. list-table:: The flow's own timing (ps, SS setup, worse-corner hold; routed stages in sign-off's order)
   :header-rows: 1

   * - Stage
     - Release 2.0 (run 56)
     - Release 2.1
   * - Placement
     - +24.9, hold +22.8
     - +25.5, hold +24.3
   * - Clock tree
     - +5.4, hold +4.0
     - +7.6, hold +8.1
   * - Global route, before and after repair
     - -26.0 and +3.2
     - -21.3 and +7.5
   * - Finish
     - +5.1, hold +7.9
     - +12.2, hold +3.0

Sign-off's worst setup is +13.1 ps at SS (egress), its worst hold +2.5 ps
at FF in both modes, and port skew 21.0 ps against the 40 ps bar (release
2.0: 18.0 ps). Global routing left no edge short of tracks and the router no
violation.

Targets
-------

.. list-table:: Release 2.1 against release 2.0, counted the same way (TT, 800 ps)
   :header-rows: 1

   * - Item
     - Release 2.0 (run 56)
     - Release 2.1
     - Target
   * - Full-load standard-cell power, 47 of 80
     - 15.27 mW
     - 15.31 mW
     - at most 14.50 mW: missed
   * - Routed standard cells, spares included
     - 61,357
     - 59,487
     - at most 58,289: missed
   * - Idle standard-cell power
     - 1.583 mW, 10.4%
     - 1.259 mW, 8.2%
     - not above 1.583 mW and at most 15%: met
   * - Partial load, 47 of 160
     - 35.0%
     - 34.2%
     - at most 45%: met
   * - Leakage at TT, standard cells, workload report
     - 114.6 uW
     - 113.5 uW
     - reported

Run 55's 99 uW for release 2.0 was a sum over the cells without activity;
both figures above come from the power reports of the workload run.

.. list-table:: Where release 2.1 differs, by line of the breakdown
   :header-rows: 1

   * - Line
     - Release 2.0
     - Release 2.1
   * - Hold repair
     - 4,075 cells, 0.25 mW
     - 1,912 cells, 0.23 mW
   * - of which in front of scan inputs, SRAM inputs, D pins
     - 2,579, 1,072, 412
     - 466, 847, 584
   * - Setup repair (buffers and rebuilt cones)
     - 3,866 cells, 0.21 mW
     - 4,899 cells, 0.24 mW
   * - Synthesized logic, flops included
     - 51,577 cells
     - 50,729 cells
   * - Clock tree buffers
     - 601 cells, 3.31 mW
     - 704 cells, 3.39 mW
   * - Clock gates
     - 146, 0.62 mW
     - 146, 0.52 mW
   * - Idle: clock tree buffers, clock gates
     - 1.26 mW, 0.20 mW
     - 0.93 mW, 0.20 mW

The hold line took 2,163 cells, which is the gain that the scan order and the
delay cells were expected to give, but the setup repair rebuilt 1,111 cells
into cones of its own and the tree came out with 103 more buffers, so the
total fell by 1,870 and the power stayed where it was. The clock tree and the
registers' clock pins hold 10.4 of the 15.3 mW; what recovers them is the
clock gating in the RTL of run 62, whose layout we did not close (release
notes 2.1).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make lp-check-cells``
     - 59,487 cells, the 660 spares among them, SLVT 10.5%, 9,648 of 9,656
       flops behind clock gates (99.9%)
   * - ``make lp-check-floorplan``
     - all targets met, die 207.36 x 140.40 um, utilization 54.9%, 16
       chains
   * - ``make lp-check-straps``
     - the M7 straps equal release 1.0's
   * - ``make lp-check-ir-sources``
     - the feed points of ``signoff/bsc_1250_lp.toml`` are those of the
       routed DEF
   * - ``make lp-scan-shift``
     - 16 chains, 0 mismatches
   * - ``make lp-fourstate``
     - no unknown control output on the RTL and both netlists
   * - ``make lp-power-ratio``
     - 15.31 mW at full load, idle 8.2%, partial 34.2%; SRAMs 2.20 and 0.15
       mW at full load
   * - ``make egress-test``, ``make prove-egress``
     - 6 of 6 cases on releases 1.2 and 2.0, proof passed
   * - ``make lp-check-views``
     - the views match the layout; ``reg_wdata[17]`` listed (model up to 6.1
       ps pessimistic)
   * - ``make lp-check-sdc``
     - hand-off constraints equal to the project's in both modes, 9,664
       registers timed in each, 20,737 and 20,086 shift endpoints
   * - ``make lp-check-abstract``, ``make lp-check-abstract-equal``
     - 319 of 319 pins routed, no violation; the abstract equals release
       2.0's pin by pin
   * - ``make lp-ci`` (placed netlist against the RTL, early sign-off,
       floorplan and scan targets)
     - equivalent, early run passed, targets met, 2 min 12 s

Worst port slack by group on flat timing (the view check's table, ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup SS
     - Hold SS
     - Hold FF
   * - ``egr_``
     - 12.9 (``egr_ready``)
     - 19.2
     - 3.3
   * - ``ing_``
     - 61.9 (``ing_smp_valid``)
     - 47.5
     - 22.9
   * - ``reg_``
     - 1,493.2
     - 33.5
     - 13.4

Coverage reached 99.8% of lines and 99.4% of branches, the mutant check 29 of
30 and 20 of 20 (the survivor is mutant 28), as on release 2.0.

Not run or open
---------------

- The power and cell targets are missed, with the figures above.
- Sign-off's hold at FF is +2.5 ps, under the 8 ps by which run 59 saw the
  flow's extraction read FF hold better than sign-off's; sign-off passes.
- DRC windows. Sign-off's own run drew 63 of the 315 windows. Eleven more
  draws (seeds 1 to 11, ``build/g1250lp/drc/``, about 10 min each at three
  cores) reached 219, all passing with no marker outside the stock rules;
  seeds 5 to 11 added 12, 12, 5, 4, 5, 3 and 6 windows (``make
  lp-drc-windows``). The draws stopped when the session landed, and the
  flow's deck was not run on the other 96 (pending row ``lp_drc_windows``). On release 2.0's layout the
  draws went on to seed 18 and reached 238 windows, the last ten adding 1 to
  7 each; the other 77 are among the 129 that the flow's deck checked in run
  57 (pending row ``g1250_drc_windows``).
