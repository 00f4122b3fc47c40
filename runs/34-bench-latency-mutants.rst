Bench checks for reset release and PRB latency
==============================================

The mutant check left three survivors that change only when something
happens, never what is sent:

.. code-block:: text

   survivor 15 (all): rtl/bsc_reset_sync.sv:12: u_core_reset.stage1 stuck at 1
   survivor 16 (all): rtl/bsc_window.sv:417: 'take_d1_slot == 6'(i)' inverted, in the logic of u_window.g_lane[0].recent
   survivor 94 (control): rtl/bsc_window.sv:470: u_window.g_lane[0].drain_slot_q_valid inverted

The bench compared words, tags and per-beam order, and no run checked a
latency. We measured the latencies of the design as built, stated them in the
interface document (Reset release, Latency) and made the bench check them
cycle-exactly. The RTL is unchanged. Each mutant was first tried by hand on a
copy of the RTL in our build folder, then in the sign-off run.

Reset release
-------------

With the stage stuck, the core synchronizer is one flop shorter, so both
west readies rise at ``clk`` edge 2 after ``rst_n`` rises instead of edge 3.
The bench now counts edges from each release of ``rst_n`` (power-up and the
two releases of the ``core_reset`` run) and requires both readies low at
edges 1 and 2 and high at edge 3. Every run checks the power-up release, so
every run fails on this mutant:

.. code-block:: text

   BENCH FAIL ing_smp_ready 1 ing_sec_ready 1 at clk edge 2 after rst_n rose, expected low before edge 3 (test workload, 39.561 ns)

The configuration synchronizer has the same equivalent. A request presented
by ``cfg_clk`` edge 3 is acknowledged at edge 7, because the core answers
within 3 ``clk`` cycles, less than one ``cfg_clk`` period at any phase. The
bench checks ``reg_ack`` low at edges 1 to 6 and high at edge 7 for the ID
read that the ``cfg_reset`` run queues during the reset. At power-up the
master presents its first request only at edge 3, so a shorter synchronizer
shows no change there. That mutant is not in the draw. On a hand copy with
``u_cfg_reset.stage1`` stuck at 1 the ``cfg_reset`` run failed:

.. code-block:: text

   BENCH FAIL reg_ack at cfg_clk edge 6 after cfg_rst_n rose, expected low before edge 7 (test cfg_reset, 3921.370 ns)

PRB completion latency
----------------------

The drawn mutant 16 inverts the compare for slot 20 of lane 0 only, so a
PRB in that slot counts as not complete for one more cycle when the lane took
another PRB one cycle before. We found three reasons why no run saw it:

- Completion usually comes with the PRB's own last write, and the drain
  then waits for the write-back anyway.
- With samples back to back the drain takes its first bank cycle by
  stalling ingress. The stall frees a bank cycle at the same edge whether it
  starts one cycle earlier or later, because reads come only with the odd
  sample of a pair.
- The other lanes' words fill egress in the meantime.

The window case now opens with two symbols on lane 0 alone. In the first,
stream 0 starts at PRB 25 and passes PRBs 20 and 21 of stream 1, so they
complete on the last sample of PRB 25. In the second, PRB 60 completes on its
own last sample. The bench holds ``egr_ready`` high for both and sends the
sample after the completing one, which opens the lane's next PRB. It then
stops the sample source until the PRB's first word has left. Each symbol
starts only after the words before it have left egress. The first word must
appear exactly 14 cycles after the completing sample transfers, in both
symbols.

Mutant 94 inverts the register's output, which is also its hold path. The
register then toggles on every edge of the lane's table clock and reads as
set in the cycle after each ``drain_done``, so ``drain_avail`` of lane 0 is
held low on alternate cycles. In the design the register only repeats what the drain's
``active`` flag already blocks, because the drain-order tree has moved on
(3 cycles) before the six reads of a PRB end. The mutant therefore changes
nothing but the cycle in which an idle drain starts, and only on one cycle
parity. Drains that follow each other in one lane are paced by the 2-entry
drain FIFO (two words every 5 cycles) and hide the one-cycle delay. The
second timed symbol falls on the blocked parity:

.. code-block:: text

   mutant 16: BENCH FAIL no egress word 14 cycles after the completing sample (test window, 2623.884 ns)
   mutant 94: BENCH FAIL no egress word 14 cycles after the completing sample (test window, 2760.790 ns)

.. list-table:: Latencies stated in the interface document and checked
   :header-rows: 1

   * - From
     - To
     - Figure
     - Run
   * - ``rst_n`` rises
     - ``ing_smp_ready`` and ``ing_sec_ready`` first high
     - ``clk`` edge 3
     - all runs (power-up), ``core_reset`` (3 releases)
   * - ``cfg_rst_n`` rises, request held from edge 3
     - ``reg_ack`` first high
     - ``cfg_clk`` edge 7
     - ``cfg_reset``, and power-up where the master has a request by edge 3
   * - completing sample transfers
     - the PRB's first ``egr_valid``
     - 14 ``clk`` cycles
     - ``window`` (PRB 20 of symbol 1, PRB 60 of symbol 2)

In a probe copy of the bench (not committed), the first PRB of the
``throughput`` run took 21 cycles, because samples reach its lanes back to
back, and that of the ``workload`` run 18. The interface document gives the
figure only for a lane whose bank is otherwise idle.

Mutant check
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - all draw, caught
     - 26 of 30 (survivors 11, 15, 16, 28)
     - 28 of 30 (survivors 11, 28)
   * - control draw, caught
     - 19 of 20 (survivor 94)
     - 20 of 20
   * - line coverage
     - 99.76% (841 of 843)
     - 99.76% (841 of 843)
   * - branch coverage
     - 99.39% (328 of 330)
     - 99.39% (328 of 330)
   * - bench run time, 12 runs
     - 2.52 s
     - 2.25 s (2.50 s in an earlier run)

After the change mutant 15 fails in every run (the report names
``test=random,seed=1``), and mutants 16 and 94 fail in ``window``. Survivors
11 (lane 3 weight SRAM ``macro_ce`` stuck at 1) and 28 (lane 3 ``drained``
set on a stream clear) are unchanged and were not worked on here. Run 33
gives their reasons.

Commands
--------

.. code-block:: text

   python3 model/gen_cases.py window
   python3 model/test_model.py
   python3 model/gen_cases.py --out build/bench-a/allcases && diff -r -x checks build/bench-a/allcases tests/cases
   python3 tests/cases/checks/run_cases.py
   signoff run signoff/bsc.toml --only design,bench,coverage,mutants -j 4 --out build/bench-a/mut-before
   signoff run signoff/bsc.toml --only design,bench,coverage,mutants -j 4 --out build/bench-a/mut

The hand trials used Verilator builds of the bench on copies of the RTL in
``build/bench-a/`` with each mutant written in. We also ran the ``window``,
``core_reset`` and ``cfg_reset`` runs and the four-state idle run on the RTL
in the simulator (``make sim`` and ``make fourstate-rtl`` settings, 4
threads, cache in our build folder). All passed, and both timed PRBs gave 14
cycles there too.

Not checked
-----------

- The gate-level runs (sign-off's gatesim) were not repeated with the new
  checks.
- The acknowledge figure is checked at the bench's clock periods and phase
  only. The phase argument rests on reading the RTL.
- The acknowledge of a weight access after a reset is not timed.
- Latency with samples for the same lane in the meantime is not stated and
  not checked. Only the probe figures above were seen.
- The configuration synchronizer mutant was tried only by hand, because the
  draw does not contain it.
