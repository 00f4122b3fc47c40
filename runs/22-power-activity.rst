Power activity and the idle and partial-load ratios
===================================================

We took the three power reports on the routed layout (56,608 cells without
taps and fill, 9,559 flops, 135 clock gates) with activity from gate-level
runs of the testbench's ``workload``, ``partial`` and ``idle`` cases, and held
them to the targets with ``make power-ratio``. Power is taken at TT with the
extracted parasitics of the routed layout.

Method
------

Each case is simulated twice on the routed netlist, with the kit's cell models
and the project's SRAM models, from X and without timing.

- The first run is the whole testbench. It must end with ``BENCH PASS``, so
  the traffic of the power run is checked bit-exact, and it prints the
  window of that traffic (``window_start_ns``, ``window_end_ns``).
- The second run records the activity of every net of ``bsc`` over that
  window alone and stops at its end. The target checks that it reached the
  end and that the file covers exactly the window.
- The timer reads SAIF activity by pin, and the simulator writes a flat
  netlist's activity by net. ``tests/power/saif_pins.py`` copies each net's
  record to every cell pin on the net and fails if any connected pin is left
  without one.
- ``checks/power.tcl`` writes each report from the routed DEF and SPEF and
  stops below 95% annotated pins. ``checks/power_ratio.py`` then compares
  the standard-cell power (sequential, combinational and clock) of the three
  runs and the SRAMs with their budgets.

The netlist, DEF and SPEF are copied together before the runs, because the
flow rewrote the layout several times while we worked.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Window (ns)
     - Cycles of ``clk``
     - Sequential (mW)
     - Combinational (mW)
     - Clock (mW)
     - Standard cells (mW)
     - Share of full load
   * - ``workload``
     - 12,839 to 48,690
     - 40,327
     - 6.33
     - 4.51
     - 3.55
     - 14.39
     -
   * - ``partial``
     - 2,856 to 39,436
     - 41,148
     - 2.25
     - 0.99
     - 1.68
     - 4.92
     - 34.2% (target 45%)
   * - ``idle``
     - 1,318 to 19,098
     - 20,000
     - 0.15
     - 0.07
     - 1.13
     - 1.34
     - 9.3% (target 15%)

Every cell pin of the layout had a record (231,903 pins, ``FIGURE
annotated_pins_pct 100.0`` in each report). Both ratios are met. At idle the
clock network takes 84% of the standard-cell power.

.. list-table::
   :header-rows: 1

   * - SRAM, largest instance
     - ``workload`` (mW)
     - ``partial`` (mW)
     - ``idle`` (mW)
     - Budget (mW)
   * - ``fakeram_256x128``
     - 2.23
     - 1.22
     - 0.13
     - 4
   * - ``fakeram7_256x32``
     - 0.15
     - 0.14
     - 0.13
     - 1.5

The SRAM figures rest on the kit's typical-only Liberty and are estimates. At
idle each SRAM shows only its leakage, because its clock is gated by access.

A whole ``make power-ratio`` took 15.7 to 19.8 minutes on 4 threads, while
other jobs shared the machine. Each case spent under 10 s in the checking run,
0.5 to 2.5 minutes in the activity run and 3.5 to 8 minutes in the power
report.

Failing cases
-------------

The simulator's activity file carries the nets of the flat netlist only. Read
as it is, it annotates the 319 ports and no cell pin:

.. code-block:: text

   Annotated 319 pin activities.
   FIGURE annotated_pins_pct 0.1
   error: bsc_tb/dut in build/verif/power/workload.nets.saif gives the activity of only 0.1% of the pins

That led to the expansion onto cell pins. The expansion fails on a netlist
other than the simulated one (``86.76%`` of the pins of a newer routing had a
record, exit 1) and on a file that does not cover the window
(``covers 35850703 ps, the window is 35000000 ps``). While the placed netlist
was newer than the routed one, ``make power-reports`` stopped with
``build/pnr/2_place.v has no parasitics, the reports need the routed layout``.

One earlier report was taken while the flow rewrote the routed layout, so
its activity, DEF and SPEF may have come from two different runs. We
discarded it. The targets now copy the three files together and refuse a set
whose dates are out of the order in which a stage writes them.

Not checked
-----------

- The runs have no delays, so glitch power is not included.
- Transitions to and from X are not counted as toggles. Registers without
  reset that a run never loads stay X, which covers 1.7% of the net time in
  ``workload``, 35.0% in ``partial`` (the datapath of lanes 2 and 3) and
  70.0% in ``idle``. These nets would hold a constant in silicon. As a
  cross-check on the previous routing (56,481 cells, ratios 10.0% and
  34.8%), we repeated the three activity runs by hand with every sequential
  cell starting from a random value (seed 1). That left 0.2%, 7.0% and 9.2%
  of the net time at X (SRAM words and registers behind them), and the
  ratios moved to 10.4% (idle) and 34.9% (partial).
- Only one seed of each case was run.
