Whole sign-off after RTL freeze
===============================

We ran ``signoff run signoff/bsc.toml --record`` on the layout built by the
flow of commit 01aa925 from the frozen RTL (ca2ec65), with the GDS merged by
the script of commit b192d75, which streams the SRAMs as empty cells. The run
took 21 minutes and ended in ``SIGNOFF PASS`` with 28 checks passed. The
report lines are in ``runs/31-signoff-report-excerpt.txt`` and the figures in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 30
     - Run 31
   * - Setup slack (ps)
     - 33.8
     - 24.9
   * - Hold slack (ps)
     - 6.5
     - 9.4
   * - Clock skew, latency (ps)
     - 40, 252
     - 44, 256
   * - Non-stock DRC markers
     - 104
     - 0
   * - Checks stopped on the netlist
     - 7
     - 0
   * - Cells placed (no taps or fill)
     - 56,481
     - 55,316
   * - Static IR drop
     - not run
     - 0.51%

What went unchecked:

- The IR drop was taken with the grid fed over every M7 strap, the sign-off
  default. The chip's M8 crossings (``checks/ir_sources.py``) were not given
  as sources, so 0.51% is a lower figure than the plan's analysis would give.
- The project's own power-ratio, scan-shift and four-state runs were not
  repeated on this layout. Their last results are in runs 20 to 22.
- SRAM timing and power rest on typical-only views and are estimates.
