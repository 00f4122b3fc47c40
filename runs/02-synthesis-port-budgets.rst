Synthesis settings: port budgets and effort
===========================================

The first synthesis at 4 lanes missed 889 ps by 107 ps by the synthesis
estimate of the layout, and every failing path ended at an output port. A
later RTL version missed by 103 ps in the window tracker. Two settings of the
synthesis script came out of these runs.

Port budgets
------------

The worst paths of the first run:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Required (ps)
     - Slack (ps)
   * - ``u_core_reset.stage2``
     - ``egr_valid``
     - 72.9
     - -106.7
   * - ``u_core_reset.stage2``
     - ``ing_smp_ready``
     - 167.1
     - -53.6
   * - ``u_core_reset.stage2``
     - ``ing_sec_ready``
     - 168.4
     - -48.1
   * - ``u_egress.out_word[2]``
     - ``egr_data[2]``
     - 58.5
     - -38.8

``egr_valid`` has 311 ps after its 578 ps output delay, yet it was required
at 72.9 ps. Synthesis counted the port delays from the clock source and took
its estimate of the clock tree depth (about 150 ps at this size) off every
output budget. Our constraints give the budgets against the mean clock arrival
at the registers, so the tree depth cancels at the ports. We set the tree
latency of the layout estimate to 0 in the synthesis script. The next run met
889 ps with 17 ps to spare, and its worst path moved into
the complex multiplier.

Effort
------

The RTL then grew a deeper window tracker, and the default effort missed
889 ps by 103 ps on ``u_window.head[45]`` to ``u_window.force_mask_q[54]``,
about 30 levels of logic. We tried the high effort on the same RTL.

.. list-table::
   :header-rows: 1

   * - Effort
     - Estimate slack (ps)
     - Cells
     - SLVT share
     - Run time
   * - medium
     - -103
     - 48,676
     - 20.8%
     - 25 s
   * - high
     - +2
     - 45,168
     - 10.8%
     - 87 s

We kept the high effort for every run. The window tracker path is still deep
in the RTL and is the first candidate for another pipeline stage if placement
misses on it.

Reset bypass
------------

The reset synchronizers pass ``rst_n`` straight through in test mode.
Synthesis builds that multiplexer with its consensus term, so the raw reset
still reaches the synchronized reset net structurally when ``scan_mode`` is 0.
The timer cannot see that the term is redundant, so in the functional mode it
times ``rst_n`` to 2,468 endpoints under the reset's 889 ps bound. The worst
of them had 204 ps of slack in the synthesized netlist. We kept the bound as
it is, because it also holds the true path to the synchronizer's clear pins.

Not checked
-----------

- The slack figures are synthesis estimates. Placed timing is recorded with
  the placement runs.
- The settings were judged on 4 lanes only.
