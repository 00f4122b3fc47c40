Release 2.2: the layout and its sign-off
========================================

Release 2.2 is release 2.1's flow on the mended sources of run 65 (``make
fix-finish``, about 2 min 15 s of layout stages at eight threads). Its whole
sign-off with ``--record`` (18 min 21 s at seven cores) gave::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  faults       3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS bsc_1250_fix: 30 passed; not applicable: antenna, rebuilt, levels, record

Report lines: ``runs/66-signoff-report-excerpt.txt``.

Trials
------

.. list-table:: The flow's finish and sign-off's setup at SS (ps)
   :header-rows: 1

   * - Trial
     - Placement
     - Finish, setup and hold
     - Sign-off setup, hold
   * - Release 2.1's settings alone
     - +14.2
     - -6.4 (``egr_data[45]``), +9.2
     - -8.4 at ``egr_ready``, 11 endpoints
   * - Egress strip, x 150 to 205 um
     - -7.7
     - -3.0 (``egr_data[37]``), +8.3
     - not run
   * - Egress strip, x 180 to 205 um
     - -29.2
     - +5.9, +9.3
     - +4.9, +8.7 (whole run: SIGNOFF PASS)
   * - The same, chain 15 on the test enable
     - -23.5
     - +2.2, +9.3
     - +6.0, +8.8 (whole run: SIGNOFF PASS)

With release 2.1's settings the placer drew the egress, whose logic did not
change, 60 to 100 um west of the east pins (read pointer copies at x 105 to
152 um, ``egr_valid``'s flip-flop at 85, 32 um), toward the drain FIFOs.
Sign-off's worst path ran from ``egr_ready`` through an input buffer, a
shared AND2 and two INVx11 repeaters over that distance into a read pointer
copy (127 ps of data against 98.5 in release 2.1, in the flow's timer), and
the outputs lost the same distance on the way back. Keeping ``u_egress.*``
inside a strip beside the pins (``port_region``) put the copies at x 180 to
195 um, within 27 um of the pins at 207.3. The wide strip still left the
selects up to 50 um away; the narrow one closed both directions. Placement
reads worse with the strip, at the egress outputs, and the later stages
recover it; that was not traced further.

The third trial's views missed ``make fix-check-views``: ``scan_en`` setup
109.7 ps on the model against 82.4 ps flat at SS. The flat path ran from
``scan_en`` into the scan enable of ``u_regs.rdata_q[17]``, a ``cfg_clk``
flip-flop of chain 15, under the bound between the clocks, which counts no
clock latency at the capture. The model's arc for that check counts the
``cfg_clk`` insertion delay (its own session reads the same path at 217.8
ps), so its worst ``scan_en`` path was a ``clk`` one. Release 2.1's model
gives 205.8 ps on the crossing too, and its check passed because a ``clk``
path of ``scan_en`` was as bad as the crossing there (61.5 against 61.1 ps).
Chain 15 now takes ``scan_mode`` and ``scan_en`` together on its scan enable
(``config_scan_on_test_enable``), so no ``clk`` input reaches a ``cfg_clk``
flip-flop in operation, and the views match within 1.8 ps.

Global routing left no edge short of tracks (420 tracks over capacity on
417 edges, 340 of them on M6, against 75 in release 2.1), and the router no
violation.

Own checks on the final layout
------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.1 (run 63)
     - Release 2.2
   * - Setup, hold (sign-off)
     - +13.1, +2.5 ps
     - +6.0, +8.8 ps
   * - Port skew (sign-off)
     - 21.0 ps
     - 25.1 ps
   * - Worst port setup at SS, flat: ``egr_``, ``ing_``, ``reg_``
     - 12.9, 61.9, 1,493 ps
     - 4.3 (``egr_ready``), 35.1, 1,490 ps
   * - Port hold at FF, flat: ``egr_``, ``ing_``, ``reg_``
     - 3.3, 22.9, 13.4 ps
     - 12.6, 25.3, 11.9 ps
   * - Routed standard cells, spares included
     - 59,487
     - 58,971
   * - SLVT share, flops behind clock gates
     - 10.5%, 99.9%
     - 10.7%, 99.9% (9,676 flops)
   * - Standard-cell power at TT: full load, idle, partial
     - 15.31 mW, 1.259 mW (8.2%), 34.2%
     - 15.34 mW, 1.437 mW (9.4%), 34.3%
   * - Block power with SRAM budgets, worst static IR drop
     - 47.1 mW, 0.76% (VDD)
     - 47.1 mW, 0.66% (VSS, 4.6 mV)
   * - Scan shift, four-state run
     - 9,652 flops, 0 mismatches; none
     - 9,670 flops, 0 mismatches; none on RTL and both netlists
   * - Views against the layout
     - within 0.5 ps beside ``reg_wdata[17]``
     - within 1.8 ps, nothing listed
   * - Constraints read back, endpoints ``func`` and ``shift``
     - 30,391 and 29,656; 20,737 and 20,086
     - 30,372 and 29,711; 20,778 and 20,123
   * - Abstract
     - 319 pins routed, equal to release 2.0's
     - 319 pins routed, equal to release 2.1's
   * - Coverage, mutants (sign-off)
     - 99.8%, 99.4%; 29 of 30, 20 of 20
     - 99.8%, 99.4%; 29 of 30, 19 of 20

Release 2.1's column is run 63's. The routed layouts of releases 1.0, 2.0
and 2.1 were made again with the changed placement and floorplan scripts,
whose new steps only release 2.2's settings turn on. Releases 1.0 and 2.0
are byte-equal to ``runs/58-routed-layouts.sha256``, and release 2.1 to the
layout built before the change in this working build;
``runs/66-routed-layouts.sha256`` holds the three. Releases 1.1 and 1.2,
whose ECOs left the build in this run, were not rebuilt. Release 2.0's
abstract equals release 1.0's (``make g1250-check-abstract-equal``), and
sign-off's faults check of ``bsc_1250`` passed 3 of 3 with that
comparison.

What went unchecked or stays open
---------------------------------

- Sign-off's mutant 96 holds at 1 the condition that sets ``toggle_missed``
  and survives. It also sets the flag before the first slot and while a
  descriptor that opens a slot waits, where the flag changes no boundary.
  ``make fix-prove-mutant96`` (ABC's ``dprove``, 600 s) and PDR on the same
  miter (500 s) left it undecided; with ``test_enable`` free ``dprove``
  found a difference in frame 3, through descriptor registers that the test
  enable reloads.
- The rtl check leaves 32 of 29,896 compare points to random cycles, all in
  the multipliers' partial products.
- Sign-off's DRC draws (the default and seeds 1 to 4, ``make
  fix-drc-windows``) reached 176 of the 315 windows, adding 63, 42, 32, 17
  and 22, all passing with no marker outside the stock rules; the other 139
  are not checked (pending row ``fix_drc_windows``).
- Full-load power and the cell count stay above release 2.1's recovery
  targets (14.50 mW, 58,289 cells), and idle power rose from 1.259 to 1.437
  mW, still under release 2.0's 1.583 mW.
