Four-state idle run from power-up
=================================

The sign-off command simulates the netlists from random and all-ones start
states, which can hide a missing reset. We therefore run the testbench's
``idle`` case in four states, with every register and SRAM word starting at
X, on the RTL, the synthesized netlist and the routed netlist
(``make fourstate``). The run applies both resets from power-up, releases
them, loads and commits the configuration, and then idles for 20,000 cycles
of ``clk``.

What is checked
---------------

The testbench itself checks ``ing_smp_ready``, ``ing_sec_ready`` and
``egr_valid`` for X at every ``clk`` edge, and ``reg_ack`` at every
``cfg_clk`` edge, from the moment the power-up reset is asserted. The wrapper
``bsc_fourstate_tb`` adds two checks of its own:

- each domain's control outputs are checked at every edge of either clock
  once that domain's reset is released, independent of the testbench's flags
- ``egr_data`` must read X 1 ns after power-up, because the egress data
  register has no reset and is not loaded before traffic. A simulation that
  starts from 0 or from random values fails here.

A run passes when the testbench prints ``BENCH PASS`` and the wrapper prints
``FOURSTATE PASS``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Design
     - Cells
     - Edges checked after both resets
     - Result
   * - RTL
     -
     - 27,615
     - pass
   * - synthesized netlist
     - 46,647 (9,559 flops, 135 clock gates)
     - 27,609
     - pass
   * - routed netlist
     - 56,608 without taps and fill
     - 27,609
     - pass

The three runs take 4.1 s together on 4 threads. The edge counts differ
by the few edges where both clocks rise in the same time step, which the two
simulations order differently.

Failing cases
-------------

We removed the reset of ``stored_count`` in a copy of ``bsc_egress`` (one line
deleted with ``sed``). The skid count then stays X, and so does the load of
the output register:

.. code-block:: text

   FOURSTATE FAIL ing_smp_ready 1 ing_sec_ready 1 egr_valid x after the core reset (41.339 ns)

In a copy of the synthesized netlist we fed both ``stored_count`` flops from
their own QN, which has the same effect, and the run failed at the same edge.
Cutting bit 0 alone did not fail. The skid test compares the count with 2, and
bit 1 still came out of reset, so the unknown bit 0 never reached
``egr_valid``.

With the simulator told to start every register at 0, the RTL run failed at
the start:

.. code-block:: text

   FOURSTATE FAIL egr_data is 0000000000000000 after power-up, so the run does not start from X (1.000 ns)

Not checked
-----------

Only the ``idle`` case runs in four states here. The sign-off command runs
the other cases with the same checks, but in two states.
