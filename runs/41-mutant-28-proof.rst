Mutant 28 proved equal at the ports
===================================

Mutant 28 of the sign-off mutant check changes ``bsc_window`` line 493: in
lane 3 only, a stream clear sets a slot's ``drained`` flag instead of
clearing it. Run 35 left it unproved: the equivalence checker gave no answer
in 18 and 9 minutes, and open-tool PDR on a model with ``clk2fflogic`` gave
none in 20 minutes. This run proves it equal to the original at the ports of
``bsc_window``. The RTL is not changed.

What changed in the proof
-------------------------

Run 35 modelled the clock gates as the kit cell's latch and AND gate, with
``clk2fflogic`` putting every latch and gated register on one global clock.
That model doubles the state (7,054 registers became 13,871 latches), and
signal correspondence merged only 356 of them.

``tests/formal/gate_to_enable.py`` now rewrites both copies before the miter
is built. Each ``bsc_clock_gate`` instance becomes a wire
``G_en = (enable) | (test_enable)``, and each ``always_ff @(posedge G)``
becomes ``always_ff @(posedge clk) if (G_en)``. The kit's clock gate latches
its enable while ``clk`` is low and passes the next rising edge only when the
latched value is 1. With one clock, and enables that come from registers and
inputs of that clock, a gated register therefore loads exactly when its
enable is 1 at that edge, which is what the rewrite says. The rewrite is the
same for both copies, since the mutant changes only a line inside a
register's body. The script stops with an error when a gate instance or a
register on a gated clock is left over; it rewrote 13 gates.

``tests/formal/miter.ys`` then builds the miter in Yosys with every input
(``rst_n`` and ``test_enable`` included) free in every cycle and both copies
starting from all zeros, the start that the sign-off mutant proof takes.
``tests/formal/prove_patch.sh`` runs ABC's sequential equivalence flow
(``dprove``) on it and passes only on ABC's line ``Networks are
equivalent``.

Command::

   make prove-mutant28 FORMAL_DIR=build/formal-c
   make prove-mutant28 FORMAL_DIR=build/formal-v MUTANT28_PATCH=tests/formal/mutant28-visible.patch

.. list-table::
   :header-rows: 1

   * - Input
     - Prover's result
     - make
     - Run time
   * - ``mutant28.patch``
     - ``Networks are equivalent`` (103 s)
     - ``PROOF PASS``, exit 0
     - 2 min 23 s
   * - ``mutant28-visible.patch`` (the same change on the take branch,
       line 498)
     - ``Output 0 of miter "miter" was asserted in frame 4``, ``Networks
       are not equivalent``
     - ``PROOF FAIL``, exit 2
     - 38 s

The prover's steps on the mutant (``build/formal-c/mutant28/proof.log``)::

   Original miter:       Latches =  7054. Nodes = 138515.
   Sequential cleanup:   Latches =  6950. Nodes = 137107.
   Forward retiming:     Latches = 11783. Nodes = 137107.
   Latch-corr (I=  9):   Latches = 11665. Nodes = 136667.
   Fraiging:             Latches = 11665. Nodes = 108617.
   Min-reg retiming:     Latches =  6880. Nodes = 108617.
   K-step (K= 1,I=  5):  Latches =     0. Nodes =      0.
   Networks are equivalent.  Time =   103.26 sec

Signal correspondence with internal nodes closes the argument that run 35
gave in words: lane 3's ``drained`` flags differ only in slots that are not
held, and every reader takes them together with ``held``
(``lane_work = |(held & ~drained)`` and ``busy``), so those AND nodes are
equal in both copies at every step.

The rewrite held to the bench
-----------------------------

The proof is of the rewritten copies, so the rewrite itself was run through
the bench. ``make bench-gate-rewrite`` puts the rewritten original in place
of ``rtl/bsc_window.sv`` and runs seven bench runs on the simulator:
``window`` and ``core_reset`` (seed 3), ``random`` (seeds 1 and 2),
``workload``, ``swap`` and ``errors`` (seed 1). All seven printed
``BENCH PASS``. As a bad input, the same ``window`` run on a copy whose head
register lost its enable (``if (head_clk_en)`` removed) failed with
``BENCH FAIL beam 25110 word 12``, so the runs do see a wrong rewrite.

Equivalence checker on the rewritten copies
-------------------------------------------

The equivalence checker was tried once more, by hand, on the rewritten
copies: a reference written by the synthesis tool from the rewritten
original, against the rewritten mutant synthesized with its registers kept
and their polarity preserved, in the after-reset mode with ``rst_n`` low for
4 cycles, on 3 threads with a 1,500 s budget. It gave no answer (exit 2)
after 23 min 23 s. As in run 35 it paired lane 3's ``drained`` bits by name,
found their next states different, and found no relation between the
registers within its budget; it found no trace to a port difference. So the
checker still cannot settle this mutant, and the open-tool proof above
stands in for it. That trial's commands are not committed.

Trials not committed
--------------------

Before the rewrite, a miter with a hand-written invariant (every register
pair equal, and for lane 3 the relation above) was tried on the
``clk2fflogic`` model and on the rewritten model. PDR reached frame 8 in
1,200 s without an answer, ABC's induction step gave none in 300 s, and
Yosys's own induction gave none in 20 minutes. Those scripts were removed;
the committed route needs no invariant.

Not covered
-----------

- The proof is of the copies with clock gates rewritten as enables. That the
  rewrite keeps the behaviour rests on the clock gate's function and on the
  seven bench runs above, not on a proof.
- It covers the all-zero start, not every power-up state.
- Sign-off's mutant check does not read this proof, so it still lists
  mutant 28 as a survivor (28 of 30 killed, within the bar).
