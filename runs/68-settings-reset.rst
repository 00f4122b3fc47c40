Pending settings across resets, at the ports of bsc
===================================================

The interface document's register map says that after a core reset every
register and every pending and active setting is 0. A fault that replaced the
core reset of the pending ``LANE_STREAMS`` setting in ``rtl/bsc_regs.sv`` by
an empty statement passed every test of ``make ci`` at b5c4307.
``tests/regs/settings_reset_tb.sv`` now reads every pending setting through
the register port after each reset (specification, Testbench). The figures
below are from ``make settings-reset-test`` in ``.ci/run`` on a clean clone
of fd6da63 with an empty HOME (rc 0, 13 min 19 s), in the simulator at
800 ps with ``cfg_clk`` at 4.013 ns.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - Releases 1.0, 1.1, 1.2, 2.0, 2.1 and 2.2
     - ``SETTINGS RESET PASS`` on each: 198 reads, 0 wrong, 0 not
       acknowledged; ID 0xB5C00004 (4 lanes)
   * - Release 1.0 without the reset of pending ``LANE_STREAMS`` (the
       reported fault)
     - ``SETTINGS RESET FAIL``, 12 wrong reads: ``LANE_STREAMS[0]`` to
       ``[3]`` read unknown (``000000xx``) after the power-up reset, 0xFF
       after the first core reset and the second pattern after the second
   * - Release 1.0 without the reset of pending ``LANE_SHIFT`` or
       ``LANE_BEAM``
     - ``SETTINGS RESET FAIL``, 12 wrong reads each
   * - Release 1.0 without the reset of pending ``MAP`` valid, RU ID or
       beam ID
     - ``SETTINGS RESET FAIL``, 20, 24 and 24 wrong reads (the second
       pattern leaves the valid bit clear in four of the eight entries)

The power-up step sees an unreset setting only where the simulator starts it
unknown or nonzero; the two core reset steps see it in any simulator, since
the setting then holds a written value. No RTL was changed. The active settings are not
readable at the ports, and this testbench does not check their reset; the
bench's ``core_reset_pre`` and ``core_reset_post`` runs compare the traffic
around a core reset with the model.
