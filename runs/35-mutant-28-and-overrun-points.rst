Mutant 28 proof attempts and the overrun compare points
=======================================================

Mutant 28 of the sign-off mutant check survives in ``bsc_window``. In lane 3
only, a stream clear sets ``drained`` instead of clearing it
(``rtl/bsc_window.sv`` line 493, under ``if (stream_clear)`` at line 489). Run
33 took it to be redundant because ``drained`` is read only together with
``held``. We tried to prove that at the ports of ``bsc_window``. No proof
completed, so the mutant stays a survivor.

The mutant is built at run time. ``tests/formal/mutant28.patch`` is applied
with ``patch -p1`` to a copy of ``rtl/`` under the build folder, and it
changes the stream-clear value of ``drained[i]`` to ``(l == 3)``. The RTL
itself is not touched.

The invariant
-------------

The argument from reading the RTL needs the following invariant, with every
other register of the two copies equal:

- for each slot of lane 3, ``held[i]`` implies that ``drained[i]`` is equal
  in both copies;
- in ``lookup_head_q`` and ``lookup_incoming_q`` of lane 3, bits 10 to 1 are
  equal, and bit 10 (held) implies that bit 0 (drained) is equal.

A stream clear resets ``held``, a take sets ``held`` and clears ``drained`` in
both copies, and ``busy`` and ``lane_work`` read ``drained`` only through
``held``. This invariant is not an equality of register pairs. Also, lane 3's
table clock gate is enabled by ``lane_work``, so a method that only pairs
equal registers loses that lane and everything that lane feeds.

Equivalence checker
-------------------

We wrote references of the original and the patched ``bsc_window``
(``LANES=4``) with the synthesis tool's reference writer. The checker refused
the patched reference as the candidate (exit 3, because a word-level
reference has parameters on its instances). We then synthesized the patched
module with registers kept and polarity preserved (20,643 cells, 3,457
registers) and checked it against the original's reference. The job was the
same as ``make eq-synth`` except for the top, one clock (``clk``), reset
``rst_n`` low for 4 cycles, and the symmetric after-reset mode. The inputs
were free and registers were not paired.

.. list-table::
   :header-rows: 1

   * - Job
     - Budget
     - Result
     - Run time
   * - free registers, after-reset mode, synthesis stages as hints, 4 threads
     - 1,200 s
     - no answer (exit 2)
     - 18 min 35 s
   * - the same, with unreset registers chosen after reset (as the first run
       suggested), 3 threads
     - 600 s
     - no answer (exit 2)
     - 9 min 17 s

Both runs paired lane 3's 40 ``drained`` bits by name, found that their next
states differ, and found no relation between the registers before the budget
ran out. No trace that reaches a port difference was found. The checker has
no key that takes a user invariant.

Open tools
----------

``make prove-mutant28`` copies ``rtl/`` and ``sim/`` twice, patches one copy
and builds a miter of the two ``bsc_window`` copies in Yosys
(``tests/formal/miter.ys``). The clock gates use the simulation model of the
kit cell. ``clk2fflogic`` moves the gates' latches and the gated flops onto
one global clock, with ``clk`` a free input. Both copies start from all
zeros, which is the start that the sign-off mutant proof uses. Every other
input, ``rst_n`` and ``test_enable`` included, is free in every cycle.
``yosys-abc`` then runs signal correspondence followed by PDR
(``tests/formal/prove_patch.sh``). The script passes only on the prover's own
proof line, and the target exits non-zero otherwise.

Command::

   make prove-mutant28 FORMAL_DIR=build/formal-b

.. list-table::
   :header-rows: 1

   * - Input
     - Latches after correspondence
     - Result
     - Run time
   * - ``mutant28.patch``
     - 13,515 of 13,871
     - PDR undecided at its 1,200 s limit (frame 11)
     - 23 min 30 s
   * - ``mutant28-visible.patch``
     - 13,515 of 13,871
     - counterexample in frame 7, ``PROOF FAIL``, make exits 2
     - 5 min 19 s

The undecided row used the same miter script and prover commands, run by
hand in a trial folder, not the make target. Signal correspondence merged
only 356 latches, which matches the cascade described above. The make target
itself was run only on the failing input.

The failing input, ``tests/formal/mutant28-visible.patch``, makes the same
change to the take branch (line 498). A newly taken slot of lane 3 then
counts as drained, and ``lane_work`` shows this. That run also checked the
miter itself. An earlier version built with ``miter -ignore_gold_x`` had a
constant output and proved the visible mutant as well, so we dropped the
option.

We also ran a trial k-induction with SymbiYosys (smtbmc and Yices,
multiclock). It used a hand-generated miter that asserts all register pairs
equal, together with the invariant above. It had not finished the second
induction step after 15 minutes, so we stopped it. The trial is not
committed.

Overrun compare points
----------------------

Sign-off's rtl check compares the final netlist with the RTL register by
register. It left the next states of the 8 bits of ``u_window.overrun_add``
undecided, so those rest on random cycles. We ran
``make eq-synth eq-place THREADS=4`` (27.5 s together) and read
``build/eq/place/report.json`` and ``eq.log``.

.. list-table::
   :header-rows: 1

   * - Run
     - Compare points
     - Open or broken
     - Result
     - Checker time
   * - ``eq-synth``
     - 1,281
     - 0
     - equivalent (exit 0)
     - 11.3 s
   * - ``eq-place``
     - 1,265 (132 outputs, 728 SRAM pins, 405 register inputs)
     - 0
     - equivalent (exit 0)
     - 13.3 s

The placed run proves the placed netlist equal to the RTL at the ports and
SRAM pins. Registers are free, not paired, and the run depends on
``scan_en`` held at 0, a start from reset and the reference's own choice of
power-up state. Its report names no compare point by register, so we cannot
read from it whether ``overrun_add`` was a compare point. Nothing was left
open. ``overrun_add`` reaches the ports only through the readable counter
``u_regs.count_overrun``, so what these 8 bits do at the ports is covered by
that proof. The run does not prove their next-state functions register by
register, which is what the rtl check asks for, so the run does not remove
sign-off's note.

The next state of ``overrun_add`` is the population count of the 160 bits of
``force_mask_q`` (4 lanes, 40 slots). Synthesis builds it as a restructured
adder tree. The 8 bits were kept under their names (``registers.tsv``:
kept, inverted). A per-register comparison of such a wide restructured sum
is the kind of point that the rtl check leaves to random runs. The project's
checker steps through the synthesis stage netlists, and its report says that
these hints served. We did not run the sign-off rtl check here, so this
cause is inferred from its note and the netlist, not read from its
``points.txt``.

Not checked
-----------

- Mutant 28 is not proved: both the checker and the open-tool route ended
  undecided. It stays a survivor, and ``make prove-mutant28`` fails on it
  until a proof completes.
- The open-tool proof covers one start state (all zeros), not every
  power-up.
- The rtl check's own ``points.txt`` was not produced or read.
