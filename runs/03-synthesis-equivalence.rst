Equivalence of the synthesized and placed netlists
==================================================

``make eq-synth`` proves the synthesized netlist against a word-level
reference of the RTL, and ``make eq-place`` does the same for the placed
netlist of the flow. Both jobs list ``clk`` and ``cfg_clk`` as clocks, compare
the eight SRAMs at their pins, and pass only on exit code 0.

Failed run
----------

The first job on an RTL version with 9,739 flip-flops gave no answer (exit 2)
after 16 minutes on 8 threads. The checker found 1,024 compare points that
differed between the two designs, among them the drain FIFO entries
(``g_lane[0].u_lane.u_drain.g_entry[0].data``), and 186 reference registers
stayed unknown. It advised naming the resets. The FIFO entries have no reset,
and without one the search has to allow every power-up state of the netlist,
including states that the RTL never reaches.

We named ``rst_n`` and ``cfg_rst_n`` at 0 for 4 cycles, the minimum reset
length of the interface. A trial that also let the reference's unknown values
match anything passed as well. It was not needed, so the committed job keeps
them strict.

.. list-table::
   :header-rows: 1

   * - Job
     - Netlist
     - Result
     - Run time
   * - without resets
     - synthesized, 9,739 flip-flops
     - no answer
     - 16 min
   * - resets named
     - synthesized, 9,563 flip-flops
     - equivalent
     - about 20 s
   * - resets named, ``scan_en`` at 0
     - placed, with 16 stitched chains
     - equivalent
     - under 30 s

The placed run used a copy of the repository and a build folder of its own,
so the layout work in ``build/pnr`` was not disturbed. That netlist had 9,559
scan flops and 5,074 tap cells, which the checker drops because they have no
pins.

Not checked
-----------

- Glitches on clocks and resets, because the job has two clocks.
- Scan shift and capture, because ``scan_en`` is held at 0 and ``scan_out``
  is removed from both sides.
- The two crossings of the register handshake are compared as logic only.
