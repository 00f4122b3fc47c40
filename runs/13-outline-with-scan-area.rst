Outline sized with the scan flops
=================================

The floorplan target check reads the placed DEF and holds utilization to 53%
within 3 points. The outline of run 12 was sized on the synthesized cells,
which hold plain flops, and the placed design came out at 56.0%:

.. code-block:: text

   FIGURE utilization_pct 56.0
   MISS utilization 56.0% is more than 3.0 points from 53.0%

The scan swap alone grows the cell area by about a tenth (6,718 to 7,414 um2
for the same netlist), and it runs in the floorplan script itself, right after
the outline is drawn. We now count every flop at the area of its scan
replacement when the outline is sized. Port buffers, the ``scan_en`` tree and
setup repair still come on top.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Cell area counted for the outline
     - 6,718 um2
     - 7,414 um2 (with scan flops)
   * - Die
     - 203.04 x 138.24 um
     - 207.36 x 140.40 um
   * - Core
     - 198.72 x 133.92 um
     - 203.04 x 136.08 um
   * - Channels
     - 39.42 um
     - 41.58 um
   * - Utilization at placement (target check)
     - 56.0%
     - 54.0%
   * - Utilization after routing (design area)
     - 58%
     - 56%

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - Global placement, before repair
     - -128.4
     - -1,902
     - -8.4
   * - Placement
     - 33.1
     - 0
     - 16.0
   * - Clock tree
     - 10.7
     - 0
     - 10.0
   * - Global route
     - 16.4
     - 0
     - 9.0
   * - Finish (extracted)
     - 22.9
     - 0
     - 5.6

The worst path before repair runs from ``g_lane[3].u_lane.bc_addr[0]`` in the
east channel to ``u_window.head_loaded`` in the west column, through about
twenty levels of logic and two long wires (an INVx1 with a 172 ps slew on the
way). Repair met it, but it crosses most of the die and is worth a register
stage in the RTL.

Sign-off on this layout (``--only slack,electrical,clocks,placement,grid,macros,routing``):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 33 s
   PASS  grid         7 of 7 items passed, 62 s
   PASS  macros       11 of 11 items passed, 106 s
   PASS  electrical   13 of 13 items passed, 504 s
   PASS  slack        42 of 42 items passed, 506 s
   PASS  routing      6 of 6 items passed, 563 s

The floorplan target check and the cell share check both pass (placed
utilization 54.0%, SLVT 9.7% of cells, 98.9% of flops gated).

Open
----

The outline is not frozen yet. It follows the netlist until RTL freeze.
