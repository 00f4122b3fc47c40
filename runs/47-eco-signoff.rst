Sign-off of the ECO layout
==========================

The ECO layout of run 46 was signed off with ``signoff/bsc_eco.toml``, which
includes the locked limits unchanged, names the patched design file, the
patched synthesis as ``files.synth`` and the ECO layout, and adds the frozen
table and its goals. The own checks ran on the same layout and views.

Whole sign-off
--------------

The first whole run with ``--record`` passed 29 checks and failed one::

   ERROR faults       4 of 5 items passed, 300 s
           error eco_frozen_entry_dropped: the command prints "the frozen exceptions differ
           from the ECO layout's record" without the fault too

make echoed the recipe line that holds the message before it ran, so the
message stood in the clean copy's log too. The line is now silent, the check
prints a ``MISS`` line only when it fails, and the fault names that line. The
faults check alone then passed 5 of 5 (301 s), and the second whole run gave::

   PASS  frozen       6 of 6 items passed
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 302 s
   SIGNOFF PASS bsc_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

``runs/47-signoff-report-excerpt.txt`` has every check's line, and
``runs/signoff.csv`` the 17 recorded figures (rows ``bsc_eco``). Both runs
gave the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 40)
     - ECO layout
   * - Setup, hold
     - +24.9 ps, +9.4 ps
     - +22.0 ps, +9.4 ps
   * - Port skew, clock skew
     - -
     - 29 ps, 52 ps
   * - Logic cells, placed cells
     - 47,322, 55,316
     - 47,503, 56,663
   * - Power (SRAM budgets added), IR drop
     - 45.99 mW, 0.62%
     - 46.02 mW, 0.62% (4.4 mV)
   * - Ingress rate, bench cycles
     - 94.2%, 56,088
     - 94.2%, 56,196
   * - Coverage, mutants
     - 99.8%, 99.4%; 28 of 30, 20 of 20
     - 99.8%, 99.4%; 28 of 30, 20 of 20
   * - Frozen: cells added, removed, resized, moved; nets rerouted
     - -
     - 1,581, 234, 0, 0; 2,279
   * - DRC, LVS
     - 0 non-stock markers, 7 of 7
     - 0 non-stock markers, 7 of 7

The two mutant survivors are those of release 1.0 (11 and 28). The bench
author's further draws (seeds 2 to 4) miss the bars, all on release 1.0 logic,
and caught every mutant they drew in the new logic, the count gate's enable
stuck at 0 among them.

The base configuration's ten planted faults, run alone after the changes to
the own checks, passed 10 of 10 (359 s).

Own checks
----------

``make eco-own-checks`` on the ECO layout with the patched bench:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Model and cases
     - 16 model tests pass, regenerated cases equal the patched copy's
   * - SLVT share, gated flops
     - 5.8%, 98.9% (9,538 of 9,643, the 66 spare flops left out)
   * - Feed points
     - equal to the ECO layout's
   * - Floorplan targets
     - met, utilization 53.0%, 9,639 of 9,639 scan flops chained, 660 spares
       left out by name
   * - Scan shift
     - 16 chains, 9,639 flops, 0 mismatches
   * - Four-state idle run
     - clean on the patched RTL, the patched synthesis and the ECO netlist
   * - Power ratios
     - idle 10.4%, partial 34.8%; standard cells 14.12, 4.91, 1.47 mW
   * - SRAM power, largest (estimate)
     - 2.23 mW of 4 mW, 0.15 mW of 1.5 mW

``make eco-check-views`` passed with no arc over 5 ps optimistic (largest
optimism +1.5 ps, largest difference ``reg_wdata[0]`` setup, 6.0 ps
pessimistic at FF). On this layout ``egr_ready`` hold agrees within 5 ps, so
only the ``reg_wdata[0]`` difference is listed for it. ``make eco-check-sdc``
found equal endpoints and slack in both modes (``func`` 30,350 setup and
29,615 hold endpoints, ``shift`` 296 and 296), and ``make eco-check-abstract``
routed all 319 signal pins with no violation. The abstract equals release
1.0's apart from its header.

Port slack at the chip's budgets, from the views check of both layouts:

.. list-table::
   :header-rows: 1

   * - Check, SS
     - Release 1.0
     - ECO layout
   * - ``egr_valid`` setup
     - 87.2 ps
     - 28.5 ps
   * - ``ing_smp_ready`` setup
     - 115.5 ps
     - 38.0 ps
   * - ``ing_sec_ready`` setup
     - 124.5 ps
     - 50.6 ps
   * - Worst port setup, worst port hold
     - 28.2 ps, 27.7 ps
     - 28.2 ps, 27.9 ps

The three outputs are driven from the core reset's bypass gate
(``u_core_reset.u_bypass``), and the patch hung three new gates on that net.
The repair round held every base cell, so the gate was not resized. The
ports still meet their budgets; a later ECO could put the new loads behind a
buffer of their own.

DRC windows
-----------

Twelve sign-off draws (default and seeds 1 to 11, about 9 min each on 4
cores) passed with 0 non-stock markers and reached 210 of the 315 windows, the
last three adding 4 to 8 each. ``make eco-drc-rest`` then ran the flow's deck
on cuts of the other 105.

Its first run reported 52 non-stock markers of a rule named
``LIG.LISD.S.7LIG.LISD.S.7 : Min. corner-to-corner spacing ...``. The deck
names that rule by two adjacent strings, which its report joins, so the
script did not find it among the stock rules (``LIG.LISD.S.7``, which the
sign-off draws pass as stock). The script now reads such names back to the
rule, and the deck ran again on every window.

The second run (6 deck runs side by side, while the whole sign-off and the
clean rebuild shared the machine) found 0 non-stock markers in all 105
windows, but three of the 31 um cuts that the script makes for the latch-up
rule (windows 1,2, 1,3 and 13,13) stopped at its 20 min time-out::

   1,2      1500666    1200 MISS time-out after 1200 s (build/eco/drc/rest/w1_2_wide.log)
   FIGURE drc_rest_windows 105
   FIGURE drc_rest_nonstock_markers 0

Those three ran again alone with a 50 min time-out and passed::

   FIGURE drc_rest_windows 3
   FIGURE drc_rest_nonstock_markers 0

So every window of the ECO layout has been checked, 210 by sign-off's draws
and 105 by the flow's deck, with no marker outside the stock rules. Sign-off's
own DRC has not run on those 105, which stays the pending row
``eco_drc_windows``. ``make eco-drc-rest`` takes the windows and the time-out
of the script's defaults; the rerun was made with its ``--windows`` and
``--seconds`` options by hand.

Weaknesses
----------

- The chain rule of the floorplan check covers the scan flops only, so a new
  flop left as a plain flop would pass it; the equivalence check and the scan
  shift would not show it either, since neither names the flops that a chain
  must hold.
- ``drc_rest.py`` was last seen failing on its planted M2 fault before the
  change to its rule names (run 44); the planted run was not repeated.
- The three windows that timed out were checked by hand with longer
  time-outs, not by ``make eco-drc-rest`` as it stands.

Not run here
------------

The release bars and the clean rebuild of the release commit are in run 48.
