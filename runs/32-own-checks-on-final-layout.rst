Own checks and chip feed points on the final layout
===================================================

Runs 20 to 22 took the project's own checks on the routed layout of run 13.
Here we repeated them on the layout of run 31 (flow of commit 01aa925, RTL
ca2ec65, 55,316 placed cells), and took the static IR drop with the chip's
feed points in place of the sign-off default. The layout was not rebuilt in
between: every stage reported its inputs unchanged.

Commands::

   make -j3 power-ratio scan-shift fourstate check-cells check-floorplan
   python3 checks/floorplan_targets.py build/pnr/6_final.def \
       --floorplan-def build/pnr/1_floorplan.def --settings flow/settings.tcl \
       --chains build/pnr/scan_chains.txt
   make check-ir-sources
   signoff run signoff/bsc.toml --only power,ir --out build/signoff-ir

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Run 13 layout (runs 20 to 22)
     - Run 31 layout (this run)
   * - Scan shift, 16 chains, routed netlist
     - every bit
     - pass
     - pass, 9,559 flops in chains, 0 mismatches
   * - Four-state idle run after both resets
     - no unknown control output
     - pass on RTL and both netlists
     - pass on RTL and both netlists (27,615 and 27,609 clock edges)
   * - SLVT share of cells
     - <= 32%
     - 5.9%
     - 5.9% (3,271 of 55,316)
   * - Flops behind clock gates
     - >= 90%
     - 98.9%
     - 98.9% (9,458 of 9,563)
   * - Standard-cell power, ``workload``
     - -
     - 14.39 mW
     - 14.09 mW
   * - Standard-cell power, ``partial``
     - -
     - 4.92 mW
     - 4.89 mW
   * - Standard-cell power, ``idle``
     - -
     - 1.34 mW
     - 1.45 mW
   * - Idle / full load
     - <= 15%
     - 9.3%
     - 10.3%
   * - Partial / full load
     - <= 45%
     - 34.2%
     - 34.7%
   * - Largest ``fakeram_256x128``, full load
     - 4 mW
     - 2.23 mW
     - 2.23 mW
   * - Largest ``fakeram7_256x32``, full load
     - 1.5 mW
     - 0.15 mW
     - 0.15 mW
   * - Floorplan targets on the routed DEF
     - all
     - -
     - met; utilization 53.0% by the script's count
   * - Static IR drop, worse rail
     - <= 2.5%
     - 0.51% (fed over every M7 strap, run 31)
     - 0.62% (133 feed points a net)

Every cell pin had activity in each of the three power runs (230,145 pins).
At idle the clock network takes 1.27 mW of the 1.45 mW; the rise from 9.3%
to 10.3% is the clock power of this tree (1.13 mW on the run 13 layout).

The IR drop run fed each net only where a chip M8 strap crosses one of the
block's M7 straps: strap pitch 20 um for each net, the first VDD strap 5 um
above the die's lower edge and each VSS strap 10 um above a VDD strap, as
the integration notes state. ``checks/ir_sources.py`` wrote the 133 points
of each net from the routed DEF, and they stand in the ``[power]`` table of
the sign-off configuration. The drop was 3.86 mV on VDD (0.55%) and 4.37 mV
on VSS (0.62%) at TT, 0.7 V, with each SRAM at its Liberty power plus its
budget (45.99 mW for the block). The power step took 566 s and the drop
806 s.

``make check-ir-sources`` compares the points in the configuration with
those written afresh from the routed DEF. With one point moved from 25 um to
26 um in the configuration it failed (``signoff/bsc.toml: feed points differ
from the routed DEF``, exit 2 from make).

Not checked
-----------

- The power runs have no delays, so glitch power is not included; one seed
  of each case was run.
- SRAM power and the SRAM share of the drop rest on typical-only views and
  the budgets, and are estimates.
- The chip's own grid drop is not included; the integration notes leave it
  to the chip.
