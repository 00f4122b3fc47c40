Bench: offered load and configuration clock as run options
==========================================================

The ``workload`` and ``partial`` runs offered samples on 13 of 20 and 13 of
40 cycles whatever the period. That is the rated load (733.8 million samples
a second) at 889 ps only, and at 800 ps it is 10.7% above it. The bench now
takes the pattern of those two runs as ``+offered=N/M``, with the old
patterns as defaults, and each of them prints ``FIGURE offered_pct``. The
specification (Power) gives the pattern for a core period, and its new
Testbench section gives the options.

Every run of the three benches (releases 1.0, 1.1 and 1.2) was taken at
800 ps too, before the bench is locked for the speed grade. One failed, and
that led to the second option, ``+cfg_period_ns``.

Offered share
-------------

The share is counted over whole periods of the pattern, from the period of
the first offer to the period of the last transfer, so the start and end of
the traffic do not move it. A cycle in which the block stalls a sample that
is already offered counts as offered.

.. list-table:: ``FIGURE offered_pct`` on the RTL (the simulator; the three benches give the same)
   :header-rows: 1

   * - Run
     - Pattern
     - 889 ps
     - 800 ps
     - 800 ps, ``+cfg_period_ns=4.013``
   * - ``workload``
     - 13 of 20 (65.00%)
     - 64.99
     - 64.99
     - 64.99
   * - ``partial``
     - 13 of 40 (32.50%)
     - 32.44
     - 32.47
     - 32.47
   * - ``workload +offered=47/80``
     - 47 of 80 (58.75%)
     - 58.58
     - 58.66
     - 58.63
   * - ``partial +offered=47/160``
     - 47 of 160 (29.38%)
     - 29.35
     - 29.43
     - 29.43

Every run above passed against the model. The same grade runs built with
Verilator gave 58.66% and 29.43% at 800 ps.

At the defaults the bench behaves as before to the cycle. All twelve runs of
each bench at 889 ps gave the same cycle counts and figures as the bench of
run 53, and sign-off's bench check passed on all three configurations:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 23 s
   figures: bench_offered_pct=64.99 bench_window_start_ns=12839 bench_window_end_ns=48690 bench_cycles=56088 bench_ingress_rate_pct=94.2
   (bsc_eco and bsc_metal: the same, bench_cycles=56196)

The new figure was recorded for the three levels with ``--only bench
--record``, which added the ``bench_offered_pct`` rows to
``runs/signoff.csv`` and left the other rows as they were.

The errors run at 800 ps
------------------------

With ``+period_ns=0.8`` every run of the release 1.0 and 1.1 benches passed,
and so did eleven of release 1.2's. Its ``errors`` run failed:

.. code-block:: text

   CNT_SAT[0]: 1130 saturated samples, 81 reads in traffic, 0 of them in a cycle with an event
   BENCH FAIL conservation: no read of CNT_SAT[0] met a saturation event (test errors, 27914.000 ns)

The conservation part requires that some read of each lane falls in a cycle
in which the drain counts an event. 4.0 ns is exactly five periods of 800 ps,
so every ``cfg_clk`` edge lands 170.5 ps after a ``clk`` edge for the whole
run, and the reads are performed only on core cycles of one residue modulo
5. A probe of the read log showed that each read of lane 0 during its solo
drains fell between two of its words that left egress 4 cycles apart, never
between two that left on consecutive cycles. At 889 ps the phase moves by
half a core period each ``cfg_clk`` cycle, and 3 of lane 0's 95 reads met an
event.

The fix is a configuration clock slightly off 4.0 ns in runs at 800 ps,
which is what an asynchronous clock does. ``+cfg_period_ns=P`` sets it, a
whole number of ps within 1% of 4.0 ns, and the extra time goes into the low
phase so that no edge meets a ``clk`` edge. The default stays 4.0 ns, so the
bench at 889 ps is unchanged. Lane 0's count of reads that met an event in
the release 1.2 ``errors`` run at 800 ps, seeds 1 to 3:

.. list-table::
   :header-rows: 1

   * - ``+cfg_period_ns``
     - 4.001
     - 4.007
     - 4.011
     - 4.013
     - 4.017
     - 4.019
     - 4.029
     - 4.031
   * - Lane 0, reads that met an event
     - 0 (seed 1 only)
     - 0, 0, 0
     - 8, 8, 7
     - 7, 8, 8
     - 6, 6, 6
     - 5, 4, 4
     - 0, 2, 2
     - 1, 3, 4

We take 4.013 ns for the grade's runs: the phase moves by 13 ps a cycle, a
whole core period in about 62 cycles, and the other three lanes then meet
14 to 16 events each. All twelve runs of the three benches passed at 800 ps
with it.

Bad options
-----------

Each bad option ends the run with BENCH FAIL at time 0 (Verilator build of
the release 1.0 bench):

.. code-block:: text

   +test=workload +offered=47x80:       BENCH FAIL +offered=47x80 is not N/M with 1 <= N <= M <= 1000
   +test=throughput +offered=13/20:     BENCH FAIL +offered applies to the workload and partial runs only
   +test=errors +cfg_period_ns=4.0135:  BENCH FAIL +cfg_period_ns=4.0135 is not a whole number of ps within 1% of 4.0 ns

Patches
-------

The bench patches of releases 1.1 and 1.2 were made again by a three-way
merge of the change into the patched benches of run 53, with no conflict,
and they apply in ``make eco-src`` and ``make metal-src``. The model and its
cases do not know the offered pattern, so the model patches needed no
change.

Frozen check tried again
------------------------

``signoff run signoff/bsc_metal.toml --only frozen`` (sign-off 1.6d, as in
run 53) on the metal ECO layout of run 53 (routed DEF 562af1175051aad1):

.. code-block:: text

   OPEN  frozen       9 of 10 items passed, 64 s
           fail layer/M1: 58 changes: _008772_ (VIA12 new at 74.061 36.261), ...

``make metal-check-m1`` passed on the same layout (141 V1 vias at new
places, 91 removed, no M1 wire changed).

Not run
-------

- Coverage and mutants of the changed benches ran only for ``bsc``, in CI.
  Sign-off's gatesim was not run with the new bench; the bench's pacing is
  unchanged at the defaults, so the gate-level runs see the same stimulus.
- The grade's power ratios at 800 ps need its routed layout, which does not
  exist yet.

Weaknesses
----------

- The conservation part's demand that a read meet an event rests on the
  phase walk between the two clocks. It is thin at 889 ps (3 of 95 reads on
  lane 0) and fails at 800 ps with some configuration periods (4.007 ns).
  A change to the drain's rhythm can move the count.
- ``offered_pct`` counts a stalled sample as offered on every cycle that it
  waits, so under heavy backpressure it reads above the load accepted.
