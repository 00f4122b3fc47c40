Release 2.0: where the cells and the power go
=============================================

Before any recovery we broke release 2.0's routed layout (run 56) down by
origin, timer group and module with the new ``make g1250-breakdown``
(``checks/breakdown.tcl`` and ``checks/breakdown.py``). It times the layout
with the workload and idle activity of the last power run, at TT, exactly as
``make g1250-power-ratio`` does, and fails unless the instances add up to the
timer's groups within 0.1% and the cells to the count of ``make
g1250-check-cells``. An unnamed cell counts to the module of the registers,
SRAM inputs or ports that it feeds through logic, and a cone that feeds more
than one module is a line of its own. The tables are in
``runs/58-breakdown-release-2.0.txt``; the run took 2 to 3.5 min at four
threads.

.. list-table:: Cells and full-load power by origin (47 of 80 offered, 800 ps)
   :header-rows: 1

   * - Line
     - Cells
     - mW
   * - Scan flops
     - 9,652
     - 6.39
   * - Other synthesized logic
     - 41,925
     - 4.46
   * - Clock tree buffers
     - 601
     - 3.31
   * - Clock gates
     - 146
     - 0.62
   * - Hold repair
     - 4,075
     - 0.25
   * - Setup repair buffers
     - 3,866
     - 0.21
   * - Port buffers, ties, spares, other flow cells
     - 1,092
     - 0.04
   * - Total
     - 61,357
     - 15.27

The cell count of run 56 includes the 660 spares; run 56's record said
otherwise and is corrected (H1, J5). The hold cells sit in front of scan
inputs (2,579), SRAM inputs (1,072) and functional D pins (412), so they
cost cells but little power. The power is in the clock: every always-clocked
scan flop takes about 1.45 uW, and the window lanes' table registers
(``node3_q``, ``level1_q``, ``node5_q``, ``held``, ``forced``,
``selected``, ``drained``) are clocked in every cycle in which a lane holds
work, while their outputs barely change (for example ``held[0]`` of lane 0
toggles once in the 45,000-cycle window). The window lanes take 4.30 mW,
the complex multipliers 5.27 mW. Twenty-two clock buffers drive nothing,
left behind where a clock gate moved up the tree, and take 0.08 mW at full
load and idle alike.
