DRC over the whole die
======================

Sign-off's DRC check cuts the die into 315 windows (21 columns of 9.87 um by
15 lines of 9.36 um) and runs the flow's KLayout deck on a draw of 63 of
them, weighted toward the windows with the most wires. Run 33 checked only
that first draw. We ran the check again with further seeds, each into its own
folder, on the routed layout of runs 33 and 39, to reach every window at
least once.

Command, for N from 1 to 25 (two at a time, 4 cores each)::

   signoff run signoff/bsc.toml --only drc --seed N -j 4 --out build/drc/seedN

``make drc-windows`` (``checks/drc_windows.py``) finds the window of each cut
file that a run leaves in its ``drc`` folder and sums the windows over the
runs. It stops with an error when two cuts of one run land in the same
window, and prints a ``MISS`` line when a run failed or found a marker
outside the stock rules. Both were seen on bad inputs: a copy of a report
with 3 markers, and a run folder without its cut files.

The script first took the window under the median of a cut's small shapes
(vias and cell pins). On seed 20 two cuts landed in one window, and the
script stopped. It now takes, of the nine windows around the median, the one
whose box with a 1.1 um margin holds the most small shapes. Seeds 20 to 25
were mapped that way. The cut files of the earlier runs had been deleted to
save space, so their windows stay as the median mapped them, with no
collision in any run.

.. list-table::
   :header-rows: 1

   * - Seed
     - Verdict
     - Non-stock markers
     - Windows
     - Added
     - Checked so far
     - Run time (s)
   * - none (run 33's draw)
     - pass
     - 0
     - 63
     - 63
     - 63
     - 680
   * - 1
     - pass
     - 0
     - 63
     - 39
     - 102
     - 678
   * - 2
     - pass
     - 0
     - 63
     - 29
     - 131
     - 557
   * - 3
     - pass
     - 0
     - 63
     - 17
     - 148
     - 593
   * - 4
     - pass
     - 0
     - 63
     - 14
     - 162
     - 548
   * - 5
     - pass
     - 0
     - 63
     - 11
     - 173
     - 514
   * - 6
     - pass
     - 0
     - 63
     - 13
     - 186
     - 461
   * - 7
     - pass
     - 0
     - 63
     - 6
     - 192
     - 488
   * - 8
     - pass
     - 0
     - 63
     - 4
     - 196
     - 469
   * - 9
     - pass
     - 0
     - 63
     - 4
     - 200
     - 476
   * - 10
     - pass
     - 0
     - 63
     - 3
     - 203
     - 493
   * - 11
     - pass
     - 0
     - 63
     - 4
     - 207
     - 473
   * - 12
     - pass
     - 0
     - 63
     - 2
     - 209
     - 593
   * - 13
     - pass
     - 0
     - 63
     - 4
     - 213
     - 580
   * - 14
     - pass
     - 0
     - 63
     - 0
     - 213
     - 565
   * - 15
     - pass
     - 0
     - 63
     - 3
     - 216
     - 546
   * - 16
     - pass
     - 0
     - 63
     - 1
     - 217
     - 555
   * - 17
     - pass
     - 0
     - 63
     - 4
     - 221
     - 535
   * - 18
     - pass
     - 0
     - 63
     - 1
     - 222
     - 558
   * - 19
     - pass
     - 0
     - 63
     - 1
     - 223
     - 556
   * - 20
     - pass
     - 0
     - 63
     - 1
     - 224
     - 504
   * - 21
     - pass
     - 0
     - 63
     - 3
     - 227
     - 507
   * - 22
     - pass
     - 0
     - 63
     - 0
     - 227
     - 528
   * - 23
     - pass
     - 0
     - 63
     - 1
     - 228
     - 534
   * - 24
     - pass
     - 0
     - 63
     - 2
     - 230
     - 495
   * - 25
     - pass
     - 0
     - 63
     - 2
     - 232
     - 529

Every run passed with no marker outside the stock rules, so nothing needed a
fix in the flow. The markers that the runs did count as stock fell in 15
rules: the via-to-metal rules ``V2.M3.AUX.2``, ``V4.M5.AUX.2``,
``V5.M6.AUX.2`` and ``V6.M7.AUX.2``, ``M1.S.2``, ``M4.S.3``, ``M4.S.4``,
``M4.S.5``, ``M5.S.5``, ``LIG.S.4-5``, ``LIG.LISD.S.7``, ``LIG.SDT.S.8``,
``V0.S.1``, ``V1.S.4`` and ``GATE.S.1``.

The draws reached 232 of the 315 windows, and the last ten added between
none and three each, so the remaining 83 would have taken many more hours of
runs. The map below marks the checked windows (``#``), north at the top.

.. code-block:: text

   ####.####...#..#.##..
   ##...#####..#.###.#..
   ..#..####...##.##....
   ..#.#####...#####....
   .##.######.######.###
   ###..####..##########
   ###..#####..#########
   ###..#####..#########
   ###..####...#####.###
   #####################
   #####################
   ##...################
   ....#####.###########
   .....####.#.#########
   ..##.####.#######.#.#

The unchecked windows lie mostly over and beside the SRAMs (columns 2 to 4,
9 to 11 and 17 to 20) and along the west edge, where the block has the
fewest wires.

Flow's deck over the whole die
------------------------------

For the windows that no draw reached, ``make drc-full`` runs the flow's deck,
unchanged, over the whole GDS in KLayout, and holds the rules of its markers
to the 15 rules above. The deck works hierarchically on 8 threads.

The first run passed line 159 of the deck's 561 in 8 minutes and then ran a
single thread on ``ACTIVE.W.2`` (line 186) for over 20 minutes. We stopped
it and tried a copy of the deck in 25 um tiles on 8 threads, which stood on
``WELL.GATE.EX.1`` (line 159) for 55 minutes on all 8 threads. We stopped that
as well and started the unchanged deck again. It stood on line 186 again
from 21:58 and was stopped at 23:21, after 1 h 38 min. No whole-die result
exists, so the 83 windows that no draw reached are checked by no deck. This
stays open.

Not checked
-----------

- 83 of the 315 windows, mostly over and beside the SRAMs and along the
  west edge.
- The windows of the runs before seed 20 rest on the median mapping.
- Whether the stock markers in the checked windows hide a real fault. They
  are the rules that the sign-off command takes as broken by stock blocks.
