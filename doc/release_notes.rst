Release notes
=============

Version 1.0
-----------

Release 1.0 of ``bsc`` is commit a5ec826. It is the uplink beamspace combiner
with four beam lanes, hardened as one flat ASAP7 macro of 207.36 x 140.40 um
that the chip places four times. The RTL has been frozen since commit ca2ec65,
and the outline and pins since the same commit.

One ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of the
commit, with an empty build folder, rebuilt the layout, the views and the own
checks, and its run of the sign-off command with the release bars gave
SIGNOFF PASS with nothing open (``runs/40-release.rst``). Its figures are
those that the README gives.

Signed-off targets
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0
   * - Core clock at SS (0.63 V, 100 C), 5% OCV
     - 889 ps (1.125 GHz)
     - setup +24.9 ps, hold +9.4 ps
   * - Ingress rate with back-to-back sections
     - at least 90%
     - 94.2%
   * - Idle standard-cell power against full load
     - at most 15%
     - 10.3%
   * - Partial-load standard-cell power against full load
     - at most 45%
     - 34.7%
   * - Static IR drop per rail, chip feed points at 20 um
     - at most 2.5%
     - 0.62%
   * - Size
     - at most 75,000 cells
     - 47,322 cells after synthesis, 55,316 placed
   * - DRC and LVS
     - no marker outside the stock rules, clean
     - met
   * - Function against the model
     - every run, RTL and both netlists
     - 12 of 12 runs

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes them into ``build/pnr/views/`` and ``make check-views``
holds them to the layout. No view is committed. The integration notes
describe each view, and ``runs/40-release.rst`` lists the files of the
release build with their sizes and checksums.

- ``bsc.gds``, the layout with the SRAMs as references to empty cells
- ``bsc.lef``, the abstract, with obstructions on M1 to M7 only
- ``bsc_slow.lib``, ``bsc_fast.lib`` and ``bsc_typical.lib``, the timing
  models at SS, FF and TT
- ``bsc.v``, the netlist with the SRAM instances and 16 scan chains
- ``bsc_slow.spef``, ``bsc_fast.spef`` and ``bsc_typical.spef``
- ``bsc_func.sdc`` and ``bsc_shift.sdc``
- ``power_workload.rpt``, ``power_partial.rpt`` and ``power_idle.rpt`` at TT

Estimates
~~~~~~~~~

The kit gives the SRAMs a typical Liberty view only. Every figure that
includes SRAM timing or power is therefore an estimate: the SRAM paths at SS
and FF, the block power, the SRAM power against the budgets, the IR drop and
the SRAM arcs of the timing models. The IR drop also assumes chip M8 straps
at a 20 um pitch for each net.

Open items
~~~~~~~~~~

- Mutant 28 of the sign-off mutant check (lane 3's ``drained`` flags set on
  a stream clear) survives. Reading the RTL says no port can show it, but
  no proof completed (run 35).
- Mutant 11 (a weight SRAM enable stuck at 1) survives sign-off's check and
  is caught only by the project's four-state idle run.
- The sign-off DRC checks a draw of the die's windows. Twenty-six draws
  reached 232 of the 315 windows, all clean, and the flow's deck over the
  whole die did not finish (run 36). The other 83 windows are unchecked.
- The rtl check leaves 8 of 29,557 compare points (the window's overrun
  adds) to random cycles. The project's equivalence run covers them at the
  ports only (run 35).
- The recovery arcs of ``rst_n`` and ``cfg_rst_n`` in the timing models are
  optimistic by up to 236 ps. The chip should time the reset assertion to
  the block's flat slack (run 38).
- No router has yet read the abstract, and the hand-off constraints are
  written but not read back.
- Our own path-class timing in ``shift`` reaches only the flops outside the
  clock gates. Sign-off's own figures cover the whole mode (run 39).

After release 1.0
-----------------

The layout and the RTL are those of release 1.0. These later changes touch
the hand-off, the tests and the records; a whole sign-off at commit 43433ee
gave SIGNOFF PASS with every recorded figure equal (run 45).

- ``bsc_shift.sdc`` of release 1.0 is superseded. It named reference
  registers behind clock gates, which the open timer leaves unclocked in the
  ``shift`` mode, so 131 port endpoints were untimed for a chip reading it.
  The constraints of both modes are now written in the open timer and read
  back by ``make check-sdc`` (run 43).
- The abstract was routed in a chip-level trial: all 319 signal pins, no
  violation, with the block's origin on a 2.88 by 8.64 um grid
  (``make check-abstract``, run 43; ``doc/integration.rst``).
- Mutant 28 is proved equal at the ports (run 41).
- The DRC windows that no sign-off draw reached (41 of 315, after 77 draws)
  were checked with the flow's deck on cuts; no marker outside the stock
  rules (run 44).

Still open: sign-off's own DRC on those 41 windows, mutant 11 caught only by
the four-state run, the 8 overrun-add compare points, the recovery arcs of
the resets in the timing models, and the SRAM estimates.
