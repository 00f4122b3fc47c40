Release 2.2: the mends' tests on releases 2.1 and 2.2
=====================================================

Three defects of the function were worked through the interface and the
specification against release 2.1's RTL: a slot of unmapped sections hid the
next slot boundary, ``CNT_SAT`` counted a sum that rounds back to -32768, and
a register access in flight at a core reset was acknowledged although the
reset had undone it (design review L1 to L3). Each mend is in
``eco/g1250fix/rtl.patch``, and the model and bench patches beside it carry
the tests. Every figure below is a simulator run at 800 ps with
``+cfg_period_ns=4.013``, from ``make fix-unmended-fails`` (release 2.1's RTL
with release 2.2's model and bench), ``make reg-reset-test`` and the bench
runs of release 2.2's copy.

.. list-table::
   :header-rows: 1

   * - Test
     - Release 2.1's RTL
     - Release 2.2's RTL
   * - ``errors`` run, part ``slot_gap``
     - ``BENCH FAIL register read 39 at 0006: got 000000f0, expected
       00000000``: the 240 samples of slot C dropped as late
     - pass, 2,400 words on 8 beams
   * - ``config`` run, part ``sat_edge``
     - ``BENCH FAIL register read 29 at 0038: got 0000000f, expected
       0000000c``
     - pass, 264 words, every ``CNT_SAT`` read equal to the model
   * - ``cfg_reset`` run, part ``reg_reset``
     - ``BENCH FAIL 465 of 1446 register accesses at a core reset broke the
       rule``
     - pass, 0 of 1,446
   * - ``tests/regs/reg_reset_tb.sv``, 392 reads
     - ``REG RESET FAIL``: ``core_rdata`` changed inside the read data
       window in 175 reads, 39 of them within 0.9 ns of the capture;
       ``ack_level`` fell early 316 times; 211 reads returned 0
     - ``REG RESET PASS``: 392 reads returned 0x80123456, no change in the
       window, no early fall

In ``reg_reset``, ``reg_ack`` rose after ``rst_n`` fell in 161 of the 241
trials of each sweep, two ``clk`` cycles or more before it in 48, and in
between in 32. On release 2.2 the 48 early writes were all cleared by the
reset, 23 to 25 of the 32 in between were in place, and all 241 reads of
``LANE_BEAM[2]`` returned the value before the reset. On release 2.1 every
one of the 161 later writes read 0 with the reset held 40 cycles, and 72 of
them with it held 4 cycles; 104 of the 241 reads returned the value before
the reset and the others 0. The twelve locked runs pass on release 2.2's RTL, and the
model's three new tests and its 16 earlier ones pass.

The bench parts were first written as runs of their own. Sign-off takes at
most 12 runs (``fail bench/runs: 15 runs (at most 12)`` in the design
check), so they became parts of the three runs above and stay selectable by
name (``+test=slot_gap``, ``sat_edge``, ``reg_reset``), each of which also
fails on release 2.1's RTL.

Not covered: a configuration reset during a core reset, which cancels the
repeat of a write, is stated but not tested; ``slot_gap``'s parts 4 and 5
(two unmapped slots returning to the last mapped toggle, and a malformed
mapped section) pass on release 2.1's RTL too, because their traffic keeps
the toggle rule; a read in flight at a reset is held to its rule at the
ports only, which either value meets, so the read data hazard rests on the
unit testbench. The gate-level bench runs of these parts are sign-off's
(run 66).
