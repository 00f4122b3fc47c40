Constraints read-back in shift
==============================

The grade's read-back timed 53 endpoints in ``shift`` against 296 on
releases 1.1 and 1.2 (J1). The cause is the kit's clock gate. Shift holds
``scan_mode`` and ``scan_en`` high, so every gate's test enable is a
constant 1, and the timer then passes no rising edge through the gate: all
146 gates' registers fall out of the report without a message. Release 2.0
put every egress register behind a gate (``u_entry0_gate`` 95,
``u_entry1_gate`` 95, ``u_port_gate`` 14, ``u_ctrl_gate`` 7), so the 97
ungated egress registers of release 1.2, which drove ``egr_data`` and
``egr_tag``, went too: those are the 243 missing endpoints. Release 1.2's
296 were already only 105 of its 9,717 register clock pins.

``checks/sdc_readback.tcl`` now takes the mode. In ``shift`` it checks that
the SDC holds every scan flop's and gate's SE at 1, then times as the class
report does: ``scan_en`` is freed, the scan flops' SE pins are held at 1
instead and ``scan_en`` gets a false path, which it is throughout the mode.
Both SDCs get the same treatment. In every mode a register with no clock
arrival fails the check, named by the gate or port it hangs from; the 66
spare flops, whose clock pins are tied, are counted apart. A shift SDC with
one more ``set_case_analysis 1`` on ``u_egress.u_port_gate.u_icg/SE``
fails with ``MISS shift: no clock arrival at 14 registers behind
u_egress.u_port_gate.u_icg``.

.. list-table:: Endpoints of the read-back at the slow corner, before and after
   :header-rows: 1

   * - Layout
     - func setup / hold
     - shift setup / hold, before
     - shift setup / hold, after
     - Registers timed
   * - Release 1.0
     - 30,033 / 29,366
     - 292 / 292
     - 20,472 / 19,889
     - 9,571
   * - Release 1.1
     - 30,350 / 29,615
     - 296 / 296
     - 20,709 / 20,058
     - 9,651
   * - Release 1.2
     - 30,358 / 29,615
     - 296 / 296
     - 20,709 / 20,058
     - 9,651
   * - Release 2.0
     - 30,391 / 29,656
     - 53 / 53
     - 20,737 / 20,086
     - 9,664

The project's and the hand-off SDC agree in every row. No shift endpoint
fails; release 2.0's worst shift setup is 118.2 ps and hold 27.6 ps. The
views of releases 1.0 and 1.1 were written again for this run from their
routed layouts (slow corner only). What a chip team's timer must do is in the
integration notes.
