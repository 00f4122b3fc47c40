First placement of the 4-lane netlist
=====================================

We ran ``make place`` on the first synthesized netlist at 4 lanes (48,433
cells, 6,635 um2 of cells, 8,829 flops, 134 clock gates). The run covers the
floorplan, the scan swap, timing-driven global placement, stitching of the 16
chains, port buffers, ``repair_design`` with the ``scan_en`` tree, setup repair
and detailed placement. Timing is at SS with ideal clocks, 27 ps of setup
uncertainty and the 5% derates of the functional constraints.

Outline and placement
---------------------

The floorplan script derived the outline from the netlist and the eight SRAMs
it found.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 203.04 x 138.24 um (28,068 um2)
   * - Core
     - 198.72 x 133.92 um (26,613 um2)
   * - Cells and SRAMs over the core, at the floorplan
     - 51.4% (6,665 + 7,022 um2)
   * - Channels
     - 2, each 39.42 um wide
   * - Weight SRAMs
     - under the partial-sum SRAMs (the core is over 130 um tall)
   * - Design area after placement, with taps and scan flops
     - 15,228 um2 (57%)

The scan swap turned 8,825 flops into SDFH cells. The four flops of the two
reset synchronizers keep their asynchronous clear and stay out of the chains.
Chains 0 to 14 hold 583 or 584 flops each and chain 15 holds the 78 flops of
the ``cfg_clk`` domain. A walk of the placed netlist from each ``scan_in``
through buffers and inverters reached every flop of the chain list in order and
ended on the matching ``scan_out``, with an even number of inverters between
stages.

Timing
------

The global placement figure is taken after stitching and before any repair
outside the placer, so it judges the RTL.

.. list-table::
   :header-rows: 1

   * - Point in the stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - After global placement
     - -86.8
     - -16,960
     - -9.2
   * - After repair and detailed placement
     - -5.3
     - -15.4
     - 15.8

The placed figure meets the acceptance bound of -44 ps. The RTL figure misses it,
and the worst paths are these.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Logic
   * - ``u_window.g_lane[0].tag_symbol[10][0]``
     - ``u_window.g_lane[0].node4_q[1][1]``
     - -86.8
     - 22 levels of AO/OA logic in the drain frontier tree, starting from an
       SDFHx1 that drives 15 fF with a 192 ps slew
   * - ``g_lane[2].u_lane.weight[14]``
     - ``g_lane[2].u_lane.u_cmul.product_iq[26]``
     - -77.6
     - the whole 16x12 multiply in one stage, behind a partial-product AND
       with a fanout of 28
   * - ``u_window.force_mask_q[109]``
     - ``u_window.overrun_add[6]``
     - -61.3
     - the overrun count of forced drains (in a trial netlist of the same RTL
       this path was a chain of ten full adders)
   * - not inspected
     - ``u_window.g_lane[0].sticky[17]``
     - -59.7
     - sticky bits of the drain frontier

Paths in ``u_window`` and ``u_cmul`` make up most of the TNS. The synthesis
engineer split the multiplier after this run (``iq_upper``, ``qi_lower`` and so
on in later netlists). The window tracker paths are still open in the RTL.

Congestion
----------

A trial global route of the placed design reported no overflow. Routing use
was 12.5% on M2, 20.7% on M3, 21.4% on M4, 14.4% on M5, 24.5% on M6 and 15.0%
on M7.

Run time and memory
-------------------

The floorplan took 2.9 s and 334 MB, placement 32.6 s and 958 MB, on 8
threads.

Not checked
-----------

The pin positions were not compared with the integration notes by a check of
their own. Placement was run with one seed only.
