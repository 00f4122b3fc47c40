Clean rebuild with make signoff, and the whole sign-off of the final layout
===========================================================================

Clean rebuild
-------------

We cloned commit ed02f36 into an empty folder, with ``build/`` linked to an
empty folder, and ran ``make signoff SIGNOFF_ARGS=--record``. That one
command ran synthesis, every layout stage to the GDS, the views, the own
checks (model, cell shares, IR feed points, scan shift, four-state runs,
power ratios, floorplan targets) and the whole sign-off run. It took 1,979 s
(33 minutes) and ended in ``SIGNOFF PASS`` with 27 checks passed. The lock
check was not applicable there, since the clone had no locked limits beside
it to compare; it passes in the project's own checkout (below).

The rebuild gave the same layout as the one in runs 31 and 32: the 17
recorded figures were identical to the last digit (setup slack 24.888 ps,
hold slack 9.396 ps, 47,391 synthesized cells, 444,345 um of signal wire,
45.99 mW), and so were the own checks' figures (55,316 cells, SLVT 5.9%,
gated flops 98.9%, idle/full 10.3%, partial/full 34.7%, 9,559 flops in 16
chains).

Survivors of the mutant check
-----------------------------

Sign-off's mutant check caught 27 of 30 mutants over all modules and 19 of
20 in control logic, above the bars of 26 and 14. The survivors:

- 11, ``bsc_weight_ram`` of lane 3, ``macro_ce`` stuck at 1. The SRAM is then
  read on every cycle, which costs power but changes no port. We added a
  watcher of every SRAM's chip enable in the idle run's quiet window, bound
  to the SRAM models. In the bench, sign-off's design check refused it
  (``fail bench/inside: 2 places where the bench reaches inside the design``),
  so it stands in the four-state run (``make fourstate``) instead. There it
  passes on the RTL and both netlists, and with every weight SRAM enable held
  high it failed (``FOURSTATE FAIL SRAM ...u_weight_ram.u_macro... enabled
  (ce_in=1) in the idle window (1317.943 ns)``). In sign-off's bench, which
  sees ports only, the mutant survives.
- 15, ``bsc_reset_sync`` of the core, ``stage1`` stuck at 1. The core's reset
  then ends one ``clk`` edge earlier. The specification lets the ports
  transfer from the first cycle after a reset ends, so no port-level test
  can fail this without adding a requirement; the synchronizer's depth is
  seen only in its structure.
- 16, ``bsc_window`` lane 0, the slot compare of ``recent`` inverted. While a
  take is one cycle old, every other slot counts as recent, which delays its
  completion by a cycle. The bench compares words and their order, which the
  drain's lowest-PRB order keeps; we did not write a cycle-exact test.
- 28, ``bsc_window`` lane 3, ``drained`` set instead of cleared on a stream
  clear. ``drained`` is read only together with ``held``, which the clear
  resets and a take sets again along with clearing ``drained``; by reading
  the RTL we take this mutant to be redundant, but the sign-off proof did not
  decide it.
- 94, ``bsc_window`` lane 0, ``drain_slot_q_valid`` inverted (control draw).
  Not analysed in this session.

Whole sign-off of the final layout
----------------------------------

After the bench change (a flag for the quiet window only) we ran
``signoff run signoff/bsc.toml --record`` in the project's checkout on the
same layout. The result, with the report excerpt in
``runs/33-signoff-report-excerpt.txt`` and the figures in
``runs/signoff.csv``:

``SIGNOFF PASS``, 28 checks passed, in 1,213 s of the longest check. Every
recorded figure equals that of runs 31 and the clean rebuild, so
``runs/signoff.csv`` is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 31
     - This run
   * - Setup, hold slack (ps)
     - 24.9, 9.4
     - 24.9, 9.4
   * - Clock skew, latency, port skew (ps)
     - 44, 256, -
     - 44, 256, 22
   * - Static IR drop
     - 0.51%, fed over every M7 strap
     - 0.62%, at 133 chip feed points a net
   * - Mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Placed cells, utilization
     - 55,316, 55.5%
     - 55,316, 55.5%

What went unchecked:

- SRAM timing and power rest on typical-only views and are estimates.
- The equivalence of RTL and netlist compares with ``scan_en`` and
  ``scan_mode`` at 0 only, and 8 of 29,557 compare points rest on 20,000
  random cycles rather than a proof (sign-off's own note).
- The mutants listed above survive, with the reasons given; 94 was not
  analysed.
