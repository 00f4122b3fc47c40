Trial synthesis at 3, 4 and 5 lanes
===================================

The plan leaves ``LANES`` open between 3 and 5 and takes the value whose
synthesized logic cells come nearest 50,000. We synthesized the top at each
value with the project's synthesis script, overriding ``LANES`` in synthesis
only. Every run used the SS libraries in LVT, RVT and SLVT, the functional
constraints at 889 ps, kept registers with their stored polarity, and the
same thread count (8). The three runs read one copy of the RTL, taken while
the RTL was still being corrected, so that the counts compare.

Counts
------

Logic cells are all standard cells except buffers and tie cells. The QN-only
flip-flops of the kit need about one inverter each, so the count without
inverters is listed too.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Logic cells
     - Logic cells without inverters
     - Flip-flops
     - Clock gates
     - SLVT share
     - Cell area (um2)
   * - 3
     - 38,148
     - 37,925
     - 29,853
     - 7,598
     - 111
     - 12.5%
     - 5,419
   * - 4
     - 49,759
     - 49,446
     - 39,314
     - 9,669
     - 138
     - 13.9%
     - 7,033
   * - 5
     - 60,968
     - 60,546
     - 47,647
     - 11,740
     - 165
     - 13.7%
     - 8,574

Cell areas leave out the SRAMs, which add 1,720 um2 per lane. Each lane adds
about 11,300 logic cells and 2,070 flip-flops. By the synthesis estimate of the
layout every netlist met 889 ps, with 3 to 5 ps to spare.

Choice
------

We take ``LANES = 4``. Its 49,446 logic cells lie 554 from 50,000, against
10,546 for 5 lanes and 12,075 for 3. This keeps the RTL default and the
eight SRAMs of the plan.

The sign-off size check later counted 46,569 logic cells for the 4-lane
netlist of 46,647 cells (run 30), so its count keeps the inverters and agrees
with ours. Without inverters,
5 lanes (47,647) would come nearest. An earlier pass at medium effort on an
older copy of the RTL also gave 4 (47,601 logic cells, against 57,931 at 5
lanes and 36,536 at 3), so the choice held across two RTL versions and two
efforts.

Open points
-----------

- The RTL kept changing after the snapshot. Later 4-lane netlists of the
  same day had between 46,569 and 49,856 logic cells and between 9,563 and
  10,323 flip-flops, so 4 lanes stayed the nearest.
- The 3- and 5-lane netlists were neither placed nor checked for
  equivalence. Their timing rests on the synthesis estimate alone.
- The flip-flop count is about 60% above the plan's estimate of 6,000, and
  the plan's size table should be corrected to these figures.
