Own checks on bad inputs: plain flops, the DRC plant and the sign-off draw
==========================================================================

Run 47 left two own checks with a known gap. The chain rule of
``floorplan_targets.py`` looked at scan flops only, so a new flop left as a
plain flop passed it. The planted M2 fault of ``drc_rest.py`` had not been run
since the script started to read joined rule names (``LIG.LISD.S.7``). This
run closes the first, repeats the second on the release 1.1 layout, and
draws the sign-off DRC once more to see whether it still covers only a fifth
of the die.

Chain rule
----------

The rule now takes every flop and latch, found by its LEF: a cell with a
``CLK`` pin and no ``GCLK`` output. That covers the kit's ``DFF``, ``DFH``,
``DHL``, ``DLL`` and ``SDF`` cells and leaves out the clock gates. Each must
be a scan flop (``SI`` and ``SE`` pins) on a chain, unless it is an exempt
spare (``--exempt spare_*``) or one of the listed flops that stay off the
chains by design. A plain flop in the chain list is a miss too.

Both layouts hold exactly four plain flops besides the spares, all
``DFFASRHQNx1``: ``u_core_reset.stage1`` and ``stage2`` and
``u_cfg_reset.stage1`` and ``stage2``. They are the two reset synchronizers.
They assert asynchronously, the kit has no scan flop with an asynchronous
reset, and ``scan_mode`` bypasses them, so the tester drives both resets
itself and the chains do not need them (integration notes, Scan test, and run
20). The script lists them by pattern with that reason. An entry must match a
flop whose ``RESETN`` traces through buffers to its own reset port, and an
entry that matches no flop is a miss. The tie cells beside the synchronizers
take the flops' names (``u_core_reset.stage1$_DFF_PN0__4915``), so the first
try matched them too and failed on release 1.0 with four misses. Entries now
match flops only.

The case runner gained a plain flop and a synchronizer whose reset comes
from the wrong port in its faulty case, and both synchronizers in every
layout case. It passes 15 of 15.

The fault ``tests/faults/plain_flop.py`` takes a layout folder. It adds
``u_regs.plain_flop`` (``DFFHQNx1_ASAP7_75t_R``) to the folder's
``6_final.def`` at the place of the register block's first scan flop
(``u_regs.access_page``) and on its clock and data nets. We ran it on copies
of the final DEF of both layouts under ``build/h3-faults``.

.. list-table::
   :header-rows: 1

   * - Input
     - Flops and latches (spares out)
     - Scan flops, chained
     - Listed off the chains
     - Rule before
     - Rule now
   * - release 1.0, ``build/pnr/2_place.def``
     - 9,563
     - 9,559, 9,559
     - 4
     - all met
     - all met
   * - release 1.0, ``build/pnr/6_final.def``
     - 9,563
     - 9,559, 9,559
     - 4
     - all met
     - all met
   * - release 1.1, ``make eco-check-floorplan``
     - 9,643
     - 9,639, 9,639
     - 4
     - all met
     - all met
   * - release 1.1 with the plain flop
     - 9,644
     - 9,639, 9,639
     - 4
     - all met
     - 1 missed
   * - release 1.0 with the plain flop
     - 9,564
     - 9,559, 9,559
     - 4
     - all met
     - 1 missed

On the release 1.1 copy (``make eco-check-floorplan
ECO_PNR_DIR=build/h3-faults/pnr``)::

   UNSCANNED u_core_reset.stage* (2 flops): reset synchronizer: it asserts asynchronously, ...
   UNSCANNED u_cfg_reset.stage* (2 flops): reset synchronizer: it asserts asynchronously, ...
   FIGURE unscanned_flops 4
   FIGURE flops 9644
   FIGURE scan_flops 9639
   FIGURE chained_flops 9639
   MISS flop u_regs.plain_flop (DFFHQNx1_ASAP7_75t_R) is not a scan flop
   floorplan targets: 1 missed

A copy of the synthetic layout with ``u_cfg_reset`` renamed gave
``MISS unscanned entry u_cfg_reset.stage* matches no flop`` and a plain-flop
miss for each of its two flops.

The DRC deck's planted fault
----------------------------

Command, on the release 1.1 layout, with the window list passed through
``DRC_PLANT`` since the make target has no variable of its own for it::

   make eco-drc-rest DRC_JOBS=4 DRC_PLANT='--plant --windows "0,0 0,1 ... 20,14"'

A plant run on all 105 windows that the sign-off draws left would take well
over 40 minutes, most of it in the twelve 31 um cuts for ``ACTIVE.LUP.1``,
which took 327 to 1,479 s each in run 47. We ran 95 windows, leaving out 10 of
those 12 (1,0 1,1 1,2 1,3 1,11 1,12 13,13 13,14 19,11 19,12) and keeping 19,13
and 19,14 so that two wide cuts were planted as well. It took 902 s.

.. code-block:: text

   0,0        54777      20     347       298         1
     MISS M2.W.1 at 4.937 4.680 5.937 4.690
   0,1        78347      27     494       274         0
   ...
   19,14     706635     340    5073       266         1
     MISS M2.W.1 at 192.548 135.720 193.548 135.730
   markers in the windows by rule: LIG.LISD.S.7=40 LIG.S.4-5=336 M1.S.2=336 M2.W.1=87 ...
   FIGURE drc_rest_windows 95
   FIGURE drc_rest_nonstock_markers 87
   MISS a window's deck run failed or found markers outside the stock rules

Every marker that the deck put on a planted bar inside a window was a miss,
87 in all, each at the window's centre. The deck's 95 ``M2.W.1`` markers in
the margins were not counted, and the 40 ``LIG.LISD.S.7`` markers in the
windows were read as the stock rule. So the joined names no longer hide a
rule, and they do not turn a stock rule into a miss either.

Eight cuts were not flagged: 0,1 0,10 2,1 2,10 2,13 3,1 19,13 (wide cut) and
20,13. In each the window's centre lies on a row boundary, the bar
(10 nm, from the centre up) lands on the M2 rail there, and the two merge
into a shape 19 nm wide, which breaks no width rule. The deck reported no
``M2.W.1`` inside those windows, so the check had nothing to flag. The plant
itself is at fault there, not the reading of the report. A bar moved off the
rails (for example by half a row) would make every cut a bad input. That
change to ``drc_rest.py`` is not made here.

The sign-off DRC draw
---------------------

Command::

   signoff run signoff/bsc.toml --only drc -j 4 --out build/h3-drc-retry

It passed in 480 s and still drew a fifth of the die::

   PASS  drc          3 of 3 items passed, 480 s
           note: the deck ran on 63 of the die's 315 windows; --seed draws others
           note: 31590 markers lie in 14 rules that stock blocks break too, and are not judged

Its ``violations.txt`` equals that of the default draw of run 36 line for
line, so the same 63 windows were drawn. The pending rows ``drc_windows`` and
``eco_drc_windows`` stand as they are.

Not checked
-----------

- The plant on the ten wide-cut windows listed above.
- The eight windows whose planted bar fell on an M2 rail are no evidence
  either way. The check was seen flagging the bar in 87 other cuts.
- The plain-flop fault on the release 1.2 layout, which does not exist yet.
  The fault was run on copies of the release 1.0 and 1.1 layouts.
- A plain flop in the placed DEF of release 1.0 (``make check-floorplan``)
  was not planted. The rule is the same code on that input.
