Release 1.2: capture in test mode, further DRC draws, clean rebuild
===================================================================

This run works on the metal ECO layout of runs 51 and 52 (routed DEF SHA-256
562af1175051aad1, the same bytes as both). It adds a proof of the counters'
capture in test mode, which run 51 listed as untested, takes sign-off's DRC
draws on the layout further, tries the frozen check's ``tool:`` row again,
and repeats ``make signoff`` with the release bars from a clean clone of the
new release candidate.

Capture in test mode
--------------------

Bits 0 and 1 of each counter load through their flops' scan multiplexer on a
read (run 51). The select is ``scan_en`` or the read with the core reset
released, and in ``scan_mode`` that reset comes from ``rst_n`` through the
synchronizer's bypass. Sign-off's equivalence holds ``scan_mode`` at 0, and
the scan shift run covers shifting only, so no check saw a capture cycle
with ``scan_mode`` high.

``make metal-eq-capture`` now compares the layout's finished netlist with
the release 1.2 RTL, from reset, with ``scan_en`` held at 0 and every other
input free, ``scan_mode`` among them. It uses the equivalence job of the
placed netlist of release 1.0 (``scan_out`` taken off both sides), so a pass
is a checked certificate, and an undecided run fails. It is part of the own
checks of the metal ECO layout and of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Verdict
     - Time (3 threads)
   * - Metal ECO layout
     - equivalent
     - 13 s
   * - Planted: ``ing_smp_ready``'s reset input (``remap5623/B``) held at 1 in
       scan mode
     - not equivalent, ``ing_smp_ready`` differs
     - 36 s
   * - Planted: lane 0 bit 0's scan enable held at 0 in scan mode
     - inconclusive, no relation and no trace within the budget (fails)
     - 38 min

The first plant is the ``[[fault]]`` entry ``metal_ready_reset_in_scan_mode``
of ``signoff/bsc_metal.toml``, built by ``tests/faults/scan_mode_pin.py``.
Sign-off's faults check caught it, first in a run of that check alone on the
working build (where the views fault could not run, since that build held no
views) and then with all eight faults in the clean rebuild below. The second
plant, on the counter itself, also fails, but only because the proof runs
out of time, and the checker reports no trace. By our reading the two
netlists part only after saturated samples reach a lane and a read meets an
event, which is deeper than its search went. It is too slow to be a
sign-off fault.

What this covers is capture from every state that the block can reach from
reset, in either mode. ATPG loads states that need not be reachable, and
capture from such a state with ``scan_mode`` high is still not compared; with
``scan_mode`` low, sign-off's equivalence compares the next state register
by register from any state.

DRC windows of the metal ECO layout
-----------------------------------

Seeds 12 to 35 of the same command as in run 52, three side by side on 4
cores each, 440 to 485 s each. Every draw passed with 0 markers outside the
stock rules. The lines of ``make metal-drc-windows`` for the new seeds::

   run                      verdict  markers windows added total
   seed11                   pass           0      63     5   210
   seed12                   pass           0      63     3   213
   seed13                   pass           0      63     4   217
   seed14                   pass           0      63     1   218
   seed15                   pass           0      63     4   222
   seed16                   pass           0      63     1   223
   seed17                   pass           0      63     5   228
   seed18                   pass           0      63     2   230
   seed19                   pass           0      63     2   232
   seed20                   pass           0      63     2   234
   seed21                   pass           0      63     3   237
   seed22                   pass           0      63     0   237
   seed23                   pass           0      63     1   238
   seed24                   pass           0      63     1   239
   seed25                   pass           0      63     2   241
   seed26                   pass           0      63     2   243
   seed27                   pass           0      63     0   243
   seed28                   pass           0      63     1   244
   seed29                   pass           0      63     2   246
   seed30                   pass           0      63     1   247
   seed31                   pass           0      63     0   247
   seed32                   pass           0      63     2   249
   seed33                   pass           0      63     0   249
   seed34                   pass           0      63     1   250
   seed35                   pass           0      63     1   251
   FIGURE drc_windows_checked 251
   FIGURE drc_windows_total 315

Sign-off's draws now reach 251 of the 315 windows of the layout, against 210
in run 52, and the last ten seeds added about one window each. The other 64
are among the 105 windows on which ``make metal-drc-rest`` ran the flow's
deck in run 52, on the same layout, with 0 non-stock markers; that run was
not repeated. The pending row ``metal_drc_windows`` gives the new count.

The frozen check tried again
----------------------------

``signoff run signoff/bsc_metal.toml --only frozen -v`` (signoff 1.6d, the
version of runs 51 and 52) gave the same result in 66 s::

   fail layer/M1: 58 changes: _008772_ (VIA12 new at 74.061 36.261), _008795_ (VIA12 new at 67.257 37.341), ...
   pass layer/V5: 0 changes
   pass layer/M6: 0 changes
   pass layer/V6: 0 changes
   pass layer/M7: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=66

Every one of the 58 is a new VIA12 on a cell pin, as in run 52, so the row
``bsc_metal:frozen:layer/M1`` stays a ``tool:`` row and still stops the
release bar. The frozen table's ``except`` list takes names as a failure
prints them, here the 58 nets. We did not use it, because the core reset's
bypass net is among them, its held-layer shapes are the point of K1, and the
help does not say that an entry can be kept to one layer.

Clean rebuild with the release bars
-----------------------------------

``make signoff SIGNOFF_ARGS="--release -j 10" THREADS=8`` ran from a fresh
clone of 344773c (the capture check and its fault, and the tools notes) with
an empty build folder and an empty ``HOME``, in 86 min 22 s. It rebuilt the
three layouts, their views and own checks, and signed each off with the
release bars::

   SIGNOFF PASS bsc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS bsc_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
   FAIL  frozen       9 of 10 items passed, 210 s
           fail layer/M1: 58 changes: _008772_ (VIA12 new at 74.061 36.261), ...
   PASS  faults       8 of 8 items passed, 214 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL bsc_metal (not signed off): 29 passed; failed: frozen; not applicable: lock, antenna, rebuilt, levels

The report lines equal those of run 52 except the faults check of the metal
ECO configuration, which now holds eight faults, and its run times; the
three ``figures:`` lines are the same to the last digit. ``make
metal-eq-capture`` passed in the own checks. The three routed DEFs equal
those of run 52 and of the working build (SHA-256 cf848db73c87a03e,
ecfd8cf2468988c3 and 562af1175051aad1), and release 1.2's views equal run
52's byte for byte except the GDS, whose header holds the date it was
written. Report lines: ``runs/53-signoff-report-excerpt.txt``.

.. list-table:: Release 1.2 figures, README and clean rebuild of 344773c
   :header-rows: 1

   * - Figure
     - README (runs 51 and 52)
     - Clean rebuild (run 53)
   * - Setup and hold, worst
     - +1.7 ps, +9.4 ps
     - +1.7 ps, +9.4 ps
   * - Logic cells, placed cells
     - 47,555, 56,663
     - 47,555, 56,663
   * - Power (sign-off), idle and partial-load shares
     - 46.03 mW, 10.5%, 34.8%
     - 46.03 mW, 10.5%, 34.8%
   * - SLVT share, gated flops
     - 5.8%, 98.9%
     - 5.8%, 98.9%
   * - Scan shift, four-state idle run
     - 16 chains, 0 mismatches; no unknown output
     - the same
   * - Hand-off constraints read back, abstract
     - ``func`` 30,358 and 29,615 endpoints; 319 of 319 pins
     - the same
   * - Port setup at SS: ``egr_valid``, ``ing_smp_ready``, ``ing_sec_ready``
     - 73.1, 93.7, 100.2 ps
     - 73.1, 93.7, 100.2 ps
   * - Planted faults, metal ECO configuration
     - 7 of 7
     - 8 of 8

**So the release bar of release 1.2 is still stopped by the ``tool:`` row
alone, and release 1.2 is not signed off.** Its release candidate is now
344773c. Releases 1.0 and 1.1 are rebuilt and signed off with the release
bars from the same commit.

Not run here
------------

- ``make metal-drc-rest`` was not repeated on the 64 windows that the draws
  leave; run 52's deck results on the same layout cover them.
- No further draws on release 1.1's layout, which stays at 210 windows.
