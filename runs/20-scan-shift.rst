Scan shift through the 16 chains
================================

The sign-off command does not trace the scan chains, so we flush them in
simulation. ``make scan-shift`` runs the testbench ``bsc_scan_tb`` on the
routed netlist, or on the placed netlist when no newer routed one exists. The
cells are the kit's RVT simulation models, copied at run time for the LVT and
SLVT names (``tests/scan/cell_models.py``), without timing and starting from
X. The SRAMs use the project's plain-write models.

Shift setup
-----------

The bench holds ``scan_mode`` and ``scan_en`` high and runs ``clk`` and
``cfg_clk`` at 10 ns with their rising edges together. The functional inputs
are low and both resets are inactive. It reads the chain list that placement
writes (``scan_chains.txt``, one line per flop in shift order) and takes each
chain's length from it. Every ``scan_in`` then gets twice the longest chain
plus 64 bits:

- zeros with a walking one, whose position differs by chain
- ones with a walking zero
- 32 alternating bits
- a pseudo-random tail with its own seed in each chain

From edge L on, ``scan_out`` of a chain of L flops must show the bit that was
driven L edges earlier, compared with ``!==`` so that X fails. An SDFH drives
its state inverted from QN into the next SI, and the stitch adds no inverter,
so a chain of odd length gives the pattern inverted. The random tail catches
a chain that is one flop short, which the alternating part alone would pass
because the lost inversion cancels the shift by one.

Results
-------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Flops in chains
     - Chains 0 to 14
     - Chain 15 (``cfg_clk``)
     - Bits compared per chain
     - Result
   * - placed, from an earlier synthesis
     - 10,319
     - 682 or 683 flops
     - 78 flops
     - 748 to 1,353
     - pass
   * - routed, 56,608 cells without taps and fill
     - 9,559
     - 632 (chain 14: 633)
     - 78 flops
     - 698 to 1,253
     - pass

Chains of odd length showed the inverted pattern, as the chain list implies.
A run on the routed netlist takes 2.7 s on 4 threads for its 1,330 shift
cycles.

Failing cases
-------------

We cut one link in a copy of a routed netlist with the same chain lengths,
tying SI of flop 300 of chain 7 (``g_lane[2].u_lane.u_cmul.out_q[27]``) low
with a ``sed`` in ``build/verif/cut``. The run failed on chain 7 alone:

.. code-block:: text

   chain 7: scan_out 0 after 647 edges, expected 1
   chain  7:  632 flops, scan_out true, 699 bits compared, 354 mismatches
   SCAN FAIL chain 7 does not shift its 632 flops

The first mismatch comes 15 edges after the chain length, where the walking
one of chain 7 reaches the output. The same cut at flop 341 of the placed
netlist gave 366 mismatches of 749 bits.

The first run of the make target also failed, on a real fault of its inputs.
It paired the routed netlist of an earlier placement, whose core chains held
583 or 584 flops, with the chain list of a newer placement that gave 682 or
683. Chains 0 to 14 failed from their first compared bit and chain 15, whose
78 flops were the same in both, passed. The target now takes the routed netlist
only when it is newer than the placed one, and stops when the chain list is
newer than the netlist. A copy of the netlist dated before the chain list
stopped with ``netlist.v is older than build/pnr/scan_chains.txt``.

Not checked
-----------

- Capture (``scan_mode`` high, ``scan_en`` low) and pattern generation are not
  covered. Shift timing is judged by sign-off in its shift mode.
- A swap of two flops inside one chain changes no shift result, so the order
  of the chain list is checked only through the chain lengths.
- The four flops of the two reset synchronizers are not on any chain.
