First routed layout
===================

We ran ``make finish views eco`` on the 4-lane netlist of the same RTL as the
synthesis run then current, with the fixes of the SRAM clock and reset removal
run in place and a setup margin of 10 ps in every repair. Each stage started
from the database that the stage before it saved. Sign-off was then run on
the finished DEF with ``--only slack,electrical,clocks``.

Outline and content
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 203.04 x 138.24 um
   * - Core
     - 198.72 x 133.92 um (26,613 um2)
   * - Synthesized cells and SRAMs over the core
     - 51.6% (6,718 + 7,022 um2)
   * - Design area after routing, with taps, scan flops, tree and repair
     - 15,459 um2 (58%)
   * - Cells after routing, without taps and fill
     - 56,481 (4,945 SLVT, 8.8%)
   * - Scan flops
     - 9,559 in 16 chains (15 of 632 or 633, chain 15 of 78)
   * - Clock gates
     - 135

The chain walk from each ``scan_in`` found every flop of the chain list in order
on both the placed and the finished database, and each chain ends on its own
``scan_out``.

Timing by stage
---------------

The figures are the flow's own, at SS for setup and at SS and FF for hold. Up to
global routing they rest on estimated wires, after it on the router's
extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - Global placement, before repair
     - -72.4
     - -6,853
     - -3.7
   * - Placement
     - 35.1
     - 0
     - 20.8
   * - Clock tree
     - 21.2
     - 0
     - 10.0
   * - Global route, before repair
     - -6.3
     - -6.8
     - -3.9
   * - Global route
     - 19.1
     - 0
     - 9.1
   * - Finish (extracted)
     - 30.3
     - 0
     - 5.8
   * - ECO round on the finished layout
     - 30.3
     - 0
     - 11.8

The worst paths before repair in this netlist all start at ``egr_ready`` and end
on the egress output word (``u_egress.out_word[20]`` at -72.4 ps). The load
select of the 97 egress flops fans out through one BUFx10 to 49 loads, and one
AO332x1 after it takes 217 ps. Repair met it.

The clock tree of ``clk`` has a latency of 251 to 279 ps with 28 ps of skew, and
that of ``cfg_clk`` 154 to 164 ps.

Routing
-------

Detailed routing ended with no violations. Global routing left 128 gcell edges
over the adjusted capacity (the 0.25 reduction on M2 to M7), all with free
tracks. Use was 15.7% on M2, 27.1% on M3, 28.2% on M4, 18.4% on M5, 31.9% on M6
and 19.7% on M7. The antenna check found nothing, as the kit has no antenna
rules.

Sign-off timing
---------------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 307 s
   PASS  slack        42 of 42 items passed, 308 s
   PASS  clocks       16 of 16 items passed, 901 s
   figures: period_ns=0.889 setup_slack_ns=0.033769 hold_slack_ns=0.006549

Paths through the SRAMs are estimates, because the kit has only typical views
of them.

Run time and memory
-------------------

On 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Peak memory (MB)
   * - Floorplan
     - 4.2
     - 324
   * - Placement
     - 36.9
     - 924
   * - Clock tree
     - 34.6
     - 1,596
   * - Global route
     - 23.4
     - 1,547
   * - Detailed route
     - 14.7
     - 1,716
   * - Finish
     - 7.7
     - 1,170
   * - ECO round
     - 26.1
     - 1,726
   * - Views, each corner
     - 15.6
     - 870

Not checked
-----------

DRC, LVS, power, IR drop and the logic checks were not run on this layout. The
hand-off views were written but not read back by another tool.
