Release 2.0: the egress proof among the formal tests
====================================================

Run 55 proved release 2.0's egress equal to release 1.2's at its ports, but
the miter and its run were not committed (J3). ``make prove-egress`` now
repeats it from the two source copies that ``make metal-src g1250-src``
write. Both modules have their clock gates rewritten as enables
(``tests/formal/gate_to_enable.py``, as for mutant 28), ``test_enable`` is
held low, reset is forced in the first cycle and every other register starts
from any value. From the second cycle ``fifo_pop``, ``egr_valid`` and the
empty flag are compared every cycle, and ``egr_data`` and ``egr_tag`` while
``egr_valid`` is high, where the interface defines them. ABC's PDR proves the
miter unbounded; only its own ``Property proved`` passes, and a
counterexample, an undecided result, a time-out (300 s) or a missing file
fails.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``make prove-egress``
     - ``PROOF PASS``
     - 6.4 to 7.0 s (8.3 s from an empty build folder)
   * - release 2.0's copy damaged by ``tests/faults/egress_reload.py``
     - ``PROOF FAIL: the ports differ``, a counterexample in frame 3
     - 2.8 s
   * - the fault in release 1.2's copy instead
     - ``PROOF FAIL: the ports differ``
     - 
   * - a missing file, a 1 s budget
     - ``PROOF FAIL``, ``does not exist`` and ``undecided``
     - 

The equivalence checker was tried first on the same pair and gave no answer:
the two versions hold the word in different registers (an output register and
a skid entry against two entries and twelve read-pointer copies), and it found
no relation between them (``tools/logs/eq-egress-grade.txt``). The proof
covers the modules with their gates as enables, as run 41 did, one clock, and
four lanes; release 2.0's own assertions are not part of the miter.
Release 2.1's sign-off plants the fault through ``lp_egress_proof``.
