Shift-mode timing classes over every register
=============================================

Run 39's own report of the worst endpoints by path class reached, in the
``shift`` mode, only the registers behind no clock gate: four classes and
fewer than 300 endpoints a check. The mode holds ``scan_mode`` and
``scan_en`` at 1 by case analysis, so the clock gates' test enable
(``scan_mode & scan_en``) is a constant 1. The kit's clock gate then has only
conditional clock arcs, OpenSTA passes no rising edge through it, and every
gated register drops out of the report. Sign-off times those registers, and
its shift figures were already part of runs 39 and 40. This run is about the
project's own report only; no constraint file changed.

Change
------

``checks/timing_classes.tcl`` now, in the ``shift`` mode only, lifts the case
analysis on ``scan_en`` and instead holds the SE pin of each scan flop at 1
(9,559 pins). The gates' test enable is then no constant and the gated
registers are timed on their shift paths. ``scan_mode`` stays held at 1.
``scan_en`` is at 1 throughout the mode, so its own paths into the gates are
no shift paths; the report sets them false (for this report only, not in any
constraint file), and the ``func`` mode times ``scan_en`` as a port. A first
trial that also freed ``scan_mode`` gave a port path of -5,785 ps from
``scan_mode`` to ``reg_ack``, which the mode does not have, and a trial with
``scan_en`` free but not set false gave -2,959 ps from ``scan_en`` to a gate's
SE pin; both were artefacts of the freed port and led to the form above.

Command::

   make timing-classes THREADS=2

Result
------

The listing is ``runs/42-timing-classes.txt``. The ``func`` lines are equal
to run 39's. The ``shift`` lines now cover all 14 classes. Worst hold by
class, in ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Shift SS (run 39)
     - Shift SS (now)
     - Shift FF (run 39)
     - Shift FF (now)
   * - port
     - 61.3
     - 30.1
     - 35.3
     - 8.6
   * - ingress
     - not reached
     - 30.9
     - not reached
     - 9.7
   * - decode
     - not reached
     - 30.0
     - not reached
     - 10.2
   * - lane
     - not reached
     - 34.4
     - not reached
     - 11.8
   * - window
     - not reached
     - 26.0
     - not reached
     - 12.3
   * - egress
     - 30.7
     - 30.7
     - 12.4
     - 12.3

The worst shift hold at FF, 8.6 ps at ``u_regs.hold_addr[12]`` from
``reg_addr[12]``, is the same path as the ``func`` mode's worst at FF
(7.7 ps). The worst shift setup slack of a register path is well over 9 ns,
since the shift clock is 10 ns; the crossing class keeps its 889 ps bound
(129.3 ps at SS). All figures use the flow's own extraction
(``6_finish.spef``) with one corner's libraries loaded, not sign-off's
parasitics.

Not covered
-----------

- The report times the ``scan_mode`` paths of the ``shift`` mode as sign-off
  does, but the SE pins are held one by one, so a flop whose SE pin is not
  driven by ``scan_en`` would be held here while the chip would not hold it.
