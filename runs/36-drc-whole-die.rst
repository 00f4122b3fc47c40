DRC over the whole die
======================

Sign-off's DRC check cuts the die into 315 windows (21 columns of 9.87 um by
15 lines of 9.36 um) and runs the flow's KLayout deck on a draw of 63 of
them, weighted toward the windows with the most wires. Run 33 checked only
that first draw. We ran the check again with further seeds, each into its own
folder, on the routed layout of runs 33 and 39, to reach every window at
least once.

Command, for N from 1 to 11 (two at a time, 4 cores each)::

   signoff run signoff/bsc.toml --only drc --seed N -j 4 --out build/drc/seedN

``make drc-windows`` (``checks/drc_windows.py``) finds the window of each cut
file that a run leaves in its ``drc`` folder, from the median of the cut's
small shapes, and sums the windows over the runs. It stops with an error when
two cuts of one run land in the same window, and prints a ``MISS`` line when a
run failed or found a marker outside the stock rules. Both were seen on bad
inputs: a copy of a report with 3 markers, and a run folder without its cut
files.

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

Every run passed with no marker outside the stock rules, so nothing needed a
fix in the flow. The markers that the runs did count as stock fell in 15
rules: the via-to-metal rules ``V2.M3.AUX.2``, ``V4.M5.AUX.2``,
``V5.M6.AUX.2`` and ``V6.M7.AUX.2``, ``M1.S.2``, ``M4.S.3``, ``M4.S.4``,
``M4.S.5``, ``M5.S.5``, ``LIG.S.4-5``, ``LIG.LISD.S.7``, ``LIG.SDT.S.8``,
``V0.S.1``, ``V1.S.4`` and ``GATE.S.1``.

The draws reached 207 of the 315 windows and then added three or four a
seed, so the remaining 108 would have taken many more hours of runs. The map
below marks the checked windows (``#``), north at the top.

.. code-block:: text

   .###.####...#....##..
   ##...####...#.###.#..
   ..#..####...##.##....
   .....####...####.....
   .#...####...#####.###
   ###..####..##########
   ##...####...#####.###
   ###..####...#####.###
   ##...####...#####.###
   ##.##################
   ####.################
   #....####.#######.###
   .....####.###########
   .....####.#.#########
   .....####.#######.#..

The unchecked windows lie mostly over and beside the SRAMs (columns 2 to 4,
9 to 11 and 17 to 20) and along the west edge, where the block has the
fewest wires.

Flow's deck over the whole die
------------------------------

For the windows that no draw reached, ``make drc-full`` runs the flow's deck
over the whole GDS in KLayout and holds the rules of its markers to the 15
rules above. In the deck's own hierarchical mode one rule ran single threaded
for over 20 minutes on this die, so the target runs a copy of the deck in 25
um tiles on 8 threads.

The tiled run started on the layout of run 39 and had not finished after
55 minutes on 8 threads, still at the rule ``WELL.GATE.EX.1`` (line 159 of
561 in the deck), when this record was written. The 108 windows that no draw
reached are therefore not yet checked by any deck. This stays open.

Not checked
-----------

- 108 of the 315 windows, mostly over and beside the SRAMs and along the
  west edge.
- Whether the stock markers in the checked windows hide a real fault. They
  are the rules that the sign-off command takes as broken by stock blocks.
