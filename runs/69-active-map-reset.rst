The active map's valid bits across a core reset, at the ports of bsc
====================================================================

The interface document's register map says that after a core reset every
register and every pending and active setting is 0, so until a commit applies
new settings every descriptor is dropped as unmapped and counted in
``CNT_UNMAPPED``. A fault that replaced the core reset of the active map's
valid bits (``act_map_valid`` in ``rtl/bsc_regs.sv``) by an empty statement
passed every simulation of ``make ci`` at a5f58c8: the reset still clears the
entries' RU IDs and beam IDs, so an entry that was valid before the reset
stays valid with IDs 0 and takes a descriptor of RU ID 0 and beam ID 0 as its
stream's section.

``tests/regs/settings_reset_tb.sv`` now has a sixth step (specification,
Testbench). For each map entry in turn it commits that entry alone as valid
with a nonzero RU ID and beam ID, clears ``CNT_UNMAPPED``, and sends a section
of the entry's IDs and one of RU ID 0 and beam ID 0: ``CNT_UNMAPPED`` must
read 1. After a core reset alone it sends sections of RU ID 0 and beam ID 0,
of the entry's old IDs and of 0 and 0 again: ``CNT_UNMAPPED`` must read 3.
Each section is one PRB (symbol 0, start PRB 0) with its 12 samples.
``tests/faults/settings_reset_cut.py`` plants the reported fault as
``act_map_valid``, the seventh fault of ``make settings-reset-test``.

The figures below are from ``make settings-reset-test`` in ``.ci/run`` on a
clean clone of fb43957 with an empty HOME (rc 0, 13 min 34 s), in the
simulator at 800 ps with ``cfg_clk`` at 4.013 ns.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - Releases 1.0, 1.1, 1.2, 2.0, 2.1 and 2.2
     - ``SETTINGS RESET PASS`` on each: 222 reads, 0 wrong, 0 not
       acknowledged, no section left untaken; ID 0xB5C00004 (4 lanes)
   * - Release 1.0 without the reset of the active map's valid bits (the
       reported fault)
     - ``SETTINGS RESET FAIL``, 15 wrong reads: after each of the eight core
       resets ``CNT_UNMAPPED`` read 1 where 3 were expected, the two
       sections of RU ID 0 and beam ID 0 being found in the entry; and in
       entries 1 to 7 ``STATUS`` read 1 after the ``COMMIT`` (armed, not
       applied), because a found section had started traffic after the
       reset before
   * - Release 1.0 without the reset of pending ``MAP`` valid bits
     - ``SETTINGS RESET FAIL``, 28 wrong reads (20 in steps 1 to 5; in each
       entry's first count a section of RU ID 0 and beam ID 0 was found in
       an entry left valid with IDs 0 by the earlier core reset)
   * - Release 1.0 without the reset of pending ``MAP`` RU IDs or beam IDs,
       ``LANE_STREAMS``, ``LANE_SHIFT`` or ``LANE_BEAM``
     - ``SETTINGS RESET FAIL``, 24, 24, 12, 12 and 12 wrong reads, all in
       steps 1 to 5, as in run 68

No output can show a missing core reset of the other active fields (the map's
RU IDs and beam IDs, and each lane's streams, shift and beam ID): while every
valid bit is clear no descriptor is found in the active map and no lane is
fed, and the first commit's apply loads every active field from its pending
copy. The active page is ``STATUS[2]``, read after every reset. Those five
faults were therefore not planted. No RTL was changed and no layout was run.
