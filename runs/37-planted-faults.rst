Planted faults for the own checks
=================================

Each own check had been seen failing on a bad input, by hand in runs 20 to 22
and 32 or on the faulty cases of the checks' case runner. We made these
failures repeatable as ``[[fault]]`` entries
of the sign-off configuration, so that every whole sign-off run plants them
again. An entry copies the project and its build, damages the copy with a
script or a patch from ``tests/faults``, and runs the check's make target in
the copy. The target must fail and print the given text, and must pass on a
clean copy. The build was the current one, on which ``make own-checks`` had
just passed with the same figures as in run 33 (55,316 cells, SLVT 5.9%, idle
ratio 10.3%, 9,559 flops in 16 chains).

Command::

   signoff run signoff/bsc.toml --only faults -j 4 --out build/faults-c/run -v

Faults
------

.. list-table::
   :header-rows: 1

   * - Fault
     - Damage in the copy
     - Check
     - Printed
     - Done after (s)
   * - ``macro_turned``
     - lane 1's weight SRAM turned from R0 to R180 in ``2_place.def``
     - ``make check-floorplan``
     - ``MISS g_lane[1].u_lane.u_weight_ram.u_macro (fakeram7_256x32, lane 1
       from the west) is R180, not R0``
     - 30
   * - ``pin_moved``
     - ``clk`` mirrored from the south to the north edge in ``2_place.def``
     - ``make check-floorplan``
     - ``MISS pin clk is on the north edge, not the south``
     - 30
   * - ``ir_point_moved``
     - patch moving the VDD feed point at 25 um to 26 um in
       ``signoff/bsc.toml``
     - ``make check-ir-sources``
     - ``signoff/bsc.toml: feed points differ from the routed DEF``
     - 32
   * - ``slvt_over_limit``
     - every LVT cell and RVT inverter of ``6_final.v`` made SLVT
     - ``make check-cells``
     - ``MISS SLVT cells are 41.0% of 55316, above 32%``
     - 26
   * - ``scan_chain_cut``
     - SI of flop 300 on chain 7 tied low in ``6_finish.v``
     - ``make scan-shift``
     - ``SCAN FAIL chain 7 does not shift its 632 flops``
     - 38
   * - ``weight_ram_enabled``
     - patch holding every weight SRAM's chip enable high outside scan
     - ``make fourstate-rtl``
     - ``FOURSTATE FAIL SRAM ...g_lane[0].u_lane.u_weight_ram.u_macro...
       enabled (ce_in=1) in the idle window (1317.943 ns)``
     - 42
   * - ``idle_like_workload``
     - ``idle.saif`` replaced by ``workload.saif``
     - ``make power-ratio``
     - ``MISS standard-cell power at idle is 100.0% of full load, over 15%``
     - 159

Every fault was caught and every clean copy passed. The check reported
``PASS faults 7 of 7 items passed, 159 s``. The last column is the time from
the start of the run at which the fault's make target ended, taken from the
dates of the logs. All but the
power fault finished within 42 s, each copy taking a few seconds. The power
fault took the idle power report again (about 2 minutes in OpenROAD) and
nothing else, since the make rules saw only the activity file change.

The scan fault failed as in run 20, with 354 mismatches of 699 bits on chain
7 alone:

.. code-block:: text

   chain 7: scan_out 0 after 647 edges, expected 1
   chain  7:  632 flops, scan_out true, 699 bits compared, 354 mismatches
   SCAN FAIL chain 7 does not shift its 632 flops

The feed-point fault shows the moved line in the comparison:

.. code-block:: text

   3c3
   <   ["M7", 4.248, 26.000],
   ---
   >   ["M7", 4.248, 25.000],
   signoff/bsc.toml: feed points differ from the routed DEF

Causes and fixes
----------------

The first run failed the feed-point entry on its clean copy. Its expected text
was the message of the make recipe, and make echoes the recipe before running
it, so the clean copy printed it as well. The entry now expects the moved line
from ``diff``, which appears only on a mismatch.

The build was 3.2 GB, above which the copy leaves out built files over 1 MB
unless an entry lists them under ``needs``. Each entry lists what its target
reads and the stage databases behind it. The stages are rerun only on a
change of content, and none ran in the copies. The fault scripts write
through a temporary file and a rename, and write with relative paths only.
The checksums of the damaged files in the real build were the same before
and after the runs.

Each script stops with an error when it finds nothing to damage. We ran each
on a small DEF, netlist and chain list without the macro, pin, cells or flop
that it damages, and the power script on a folder without activity files.
Every one exited 1. The SLVT script first exited 0 there, because
``set -e`` does not act on a command inverted with ``!``. It now tests the
comparison in an ``if``.

Not checked
-----------

- The activity runs and the pin expansion behind the power reports are not
  planted, because they would have to simulate the routed netlist again.
  Their failures stand in ``22-power-activity``.
- The four-state runs on the two netlists are not planted. The RTL patch does
  not reach them without a new synthesis. The hand-made failure on the
  synthesized netlist stands in ``21-four-state``.
- ``make check-model`` has no entry, because its case runner plants faulty
  inputs on every run.
- The feed-point patch and the texts of the floorplan and scan faults name
  coordinates, instances and chain positions of this layout. A new layout can
  make the patch fail to apply or the build script stop, and the faults check
  then fails until they are renewed.
