DRC windows: further draws and the flow's deck on the rest
==========================================================

Run 36 left 83 of the die's 315 DRC windows unchecked after sign-off's
default draw and seeds 1 to 25. This run adds seeds 26 to 76 of the same
command, and checks the windows that no draw reached with the flow's DRC
deck on cuts of the layout. The layout is that of runs 39, 40 and 45.

Further draws
-------------

Command, for N from 26 to 76 (three at a time, 4 cores each)::

   signoff run signoff/bsc.toml --only drc --seed N -j 4 --out build/drc/seedN

``make drc-windows`` mapped each run's cut files to windows (the
margin-count method of run 36, for all of these seeds) and stopped on no
collision. Every run passed with 0 markers outside the stock rules. Rows
generated from the output of ``make drc-windows`` and the run times:

.. list-table::
   :header-rows: 1

   * - Seed
     - Verdict
     - Non-stock markers
     - Added
     - Checked so far
     - Run time (s)
   * - 26
     - pass
     - 0
     - 3
     - 235
     - 528
   * - 27
     - pass
     - 0
     - 0
     - 235
     - 534
   * - 28
     - pass
     - 0
     - 1
     - 236
     - 585
   * - 29
     - pass
     - 0
     - 1
     - 237
     - 587
   * - 30
     - pass
     - 0
     - 2
     - 239
     - 603
   * - 31
     - pass
     - 0
     - 0
     - 239
     - 635
   * - 32
     - pass
     - 0
     - 3
     - 242
     - 628
   * - 33
     - pass
     - 0
     - 0
     - 242
     - 648
   * - 34
     - pass
     - 0
     - 1
     - 243
     - 610
   * - 35
     - pass
     - 0
     - 1
     - 244
     - 654
   * - 36
     - pass
     - 0
     - 0
     - 244
     - 662
   * - 37
     - pass
     - 0
     - 1
     - 245
     - 652
   * - 38
     - pass
     - 0
     - 0
     - 245
     - 610
   * - 39
     - pass
     - 0
     - 2
     - 247
     - 597
   * - 40
     - pass
     - 0
     - 0
     - 247
     - 585
   * - 41
     - pass
     - 0
     - 1
     - 248
     - 572
   * - 42
     - pass
     - 0
     - 1
     - 249
     - 544
   * - 43
     - pass
     - 0
     - 2
     - 251
     - 569
   * - 44
     - pass
     - 0
     - 2
     - 253
     - 584
   * - 45
     - pass
     - 0
     - 7
     - 260
     - 524
   * - 46
     - pass
     - 0
     - 0
     - 260
     - 549
   * - 47
     - pass
     - 0
     - 1
     - 261
     - 594
   * - 48
     - pass
     - 0
     - 0
     - 261
     - 564
   * - 49
     - pass
     - 0
     - 1
     - 262
     - 563
   * - 50
     - pass
     - 0
     - 0
     - 262
     - 561
   * - 51
     - pass
     - 0
     - 0
     - 262
     - 543
   * - 52
     - pass
     - 0
     - 1
     - 263
     - 555
   * - 53
     - pass
     - 0
     - 0
     - 263
     - 534
   * - 54
     - pass
     - 0
     - 0
     - 263
     - 524
   * - 55
     - pass
     - 0
     - 0
     - 263
     - 529
   * - 56
     - pass
     - 0
     - 0
     - 263
     - 511
   * - 57
     - pass
     - 0
     - 1
     - 264
     - 483
   * - 58
     - pass
     - 0
     - 0
     - 264
     - 532
   * - 59
     - pass
     - 0
     - 2
     - 266
     - 497
   * - 60
     - pass
     - 0
     - 0
     - 266
     - 512
   * - 61
     - pass
     - 0
     - 1
     - 267
     - 541
   * - 62
     - pass
     - 0
     - 0
     - 267
     - 504
   * - 63
     - pass
     - 0
     - 1
     - 268
     - 525
   * - 64
     - pass
     - 0
     - 0
     - 268
     - 503
   * - 65
     - pass
     - 0
     - 1
     - 269
     - 503
   * - 66
     - pass
     - 0
     - 2
     - 271
     - 516
   * - 67
     - pass
     - 0
     - 0
     - 271
     - 547
   * - 68
     - pass
     - 0
     - 1
     - 272
     - 534
   * - 69
     - pass
     - 0
     - 0
     - 272
     - 542
   * - 70
     - pass
     - 0
     - 0
     - 272
     - 559
   * - 71
     - pass
     - 0
     - 1
     - 273
     - 517
   * - 72
     - pass
     - 0
     - 1
     - 274
     - 529
   * - 73
     - pass
     - 0
     - 0
     - 274
     - 526
   * - 74
     - pass
     - 0
     - 0
     - 274
     - 546
   * - 75
     - pass
     - 0
     - 0
     - 274
     - 516
   * - 76
     - pass
     - 0
     - 0
     - 274
     - 481

The 51 seeds added 42 windows: 12 in seeds 26 to 35, 16 in 36 to 45, 3 in
46 to 55, 6 in 56 to 65, 5 in 66 to 75 and none in 76. The 77 sign-off runs
together reached 274 of the 315 windows. The draw favours the windows with
the most wires, and 30 windows had been drawn only once in the first 26
runs, so the last 41 would have taken many more hours at well under one
window a run. We stopped the draws there. The 41 windows (column, line,
from the south-west corner)::

   0,0 0,1 0,2 0,10 0,12 1,11 2,2 3,2 3,12 3,13 4,1 4,8 4,14 9,0 9,1 9,12
   9,14 10,7 10,8 10,12 10,13 11,6 11,7 11,8 11,11 11,12 11,13 11,14 14,14
   17,10 17,11 17,12 17,13 18,11 18,12 19,0 19,12 19,13 19,14 20,11 20,13

They lie over and beside the SRAMs (columns 3 to 4, 9 to 11 and 17 to 20)
and along the west edge and the die's corners.

The flow's deck on the rest
---------------------------

Sign-off cannot be pointed at given windows, so for these 41 the project's
own check stands in: ``make drc-rest`` (``checks/drc_rest.py``) cuts each
window flat out of the final GDS with every shape that reaches into it or a
2 um margin kept whole, runs the flow's KLayout deck unchanged on the cut,
and counts the markers that touch the window itself. A counted marker in a
rule that the 77 sign-off runs did not pass as stock is a miss. The deck's
widest rule, ``ACTIVE.LUP.1``, looks 30 um for a tap, so a window with a
marker in that rule is cut again with a 31 um margin, and that run stands
for the window.

The first version cut every window with the 2 um margin only and failed on
8 ``ACTIVE.LUP.1`` markers in windows 1,11, 19,12, 19,13 and 19,14. Windows
1,11 and 19,12, cut again by hand with a 31 um margin (652 s each), showed no
such marker, so those markers came from taps left outside the narrow cut.
The script now does that second cut itself.

Command::

   make drc-rest DRC_JOBS=2

``make drc-rest`` passed in 29 min 22 s on 2 jobs. The 2 um cuts of 37
windows ran in 4 to 47 s each; windows 1,11, 19,12, 19,13 and 19,14 showed
``ACTIVE.LUP.1`` markers in their 2 um cuts and were cut again with 31 um,
which took 329 to 1,020 s each and showed none. No window had a marker
outside the stock rules::

   markers in the windows by rule: M4.S.3=2 M4.S.5=6 M5.S.5=10 V0.S.1=2
     V2.M3.AUX.2=924 V4.M5.AUX.2=3885 V5.M6.AUX.2=773 V6.M7.AUX.2=3824
   FIGURE drc_rest_windows 41
   FIGURE drc_rest_nonstock_markers 0

The windows over the SRAM interiors hold little more than the block's straps,
since the SRAMs are empty cells in the GDS (470 to 920 shapes); windows 17,12 and 17,13 gave the
same counts (615 shapes, 192 markers in the window), as their strap pattern
repeats. The per-window table is in ``build/drc/rest.log``.

As a bad input, ``DRC_PLANT=--plant`` draws into every cut an M2 bar 10 nm
wide in the window and another in the margin. On window 3,8 the check
failed with ``MISS M2.W.1 at 34.560 79.560 35.560 79.570`` and did not count
the bar in the margin.

The coverage stays an item of the project's own in ``signoff/pending``
(``drc_windows``), with its figure and cause, because 41 windows are checked
by the flow's deck under the project's script, not by sign-off.

Not checked
-----------

- Sign-off's own DRC has not run on the 41 windows above; the flow's deck
  has, on cuts, through the project's script.
- A rule whose reach exceeds 2 um other than ``ACTIVE.LUP.1`` would only be
  seen with the narrow cut's context in those windows.
- Whether the stock markers hide a real fault, as in run 36.
