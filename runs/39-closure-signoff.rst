Closure sign-off on the updated limits
======================================

The locked limits now plan 50,000 cells, so the size bar is 75,000, and hold
the die area between 29,113 and 29,114 um2. We copied them unchanged and
emptied ``signoff/pending``, whose only row had listed the old planned size.
The layout is the one of runs 31 and 33, rebuilt from the frozen RTL by the
same flow. Against it we then ran the whole sign-off, with the bench checks of
run 34, the planted faults of runs 37 and 38, and ``--record``.

Command::

   signoff run signoff/bsc.toml --record -j 12 --out build/signoff/bsc

The run took 14 min 55 s and ended in ``SIGNOFF PASS bsc: 29 passed``, with
``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``record`` not
applicable. ``runs/signoff.csv`` was written again with the same 17 figures
as run 33. The report lines are in ``runs/39-signoff-report-excerpt.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 33
     - Run 39
   * - Checks passed
     - 28
     - 29 (faults added)
   * - Size check, cells against planned
     - 47,322 of 100,000
     - 47,322 of 50,000
   * - Die area goal
     - -
     - 29,113.3 um2, within 29,113 to 29,114
   * - Setup, worst (``func``, SS)
     - +24.9 ps
     - +24.9 ps
   * - Hold, worst (``func`` and ``shift``, FF)
     - +9.4 ps
     - +9.4 ps
   * - Mutants caught, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 20 of 20
   * - Coverage, lines and branches
     - 99.8%, 99.4%
     - 99.8%, 99.4%
   * - Planted faults caught
     - -
     - 8 of 8, 265 s
   * - IR drop, worst rail
     - 0.62%
     - 0.62%
   * - Power, ``workload``
     - 45.99 mW
     - 45.99 mW

Mutant survivors
----------------

Two mutants survive, within the bars.

- 11, lane 3's weight SRAM enable stuck at 1. Only power changes, and the
  bench may not watch inside the design. The four-state idle run fails on
  it, because no SRAM may be enabled in its quiet window (run 21), and the
  planted fault ``weight_ram_enabled`` keeps that check honest (run 37).
- 28, lane 3's ``drained`` flags set on a stream clear. The reading of the
  RTL says no port can show it, but neither the equivalence checker nor the
  open-tool proof decided it (run 35). It stays open.

Survivors 15, 16 and 94 of run 33 now fail the ``core_reset``,
``cfg_reset`` and ``window`` runs (run 34).

Worst endpoints by class
------------------------

``make timing-classes`` times the routed layout in OpenROAD for each mode at
SS and FF, with the layout's own extraction (``6_finish.spef``), and sorts
every endpoint's worst path into a class. A path is a port path when it
starts or ends at a port, a crossing when its clocks differ or it ends in a
synchronizer, and an SRAM path when it touches an SRAM pin. The rest are
named by the module of the endpoint register. The ten worst endpoints of each
mode, corner and check, and the worst of every class, are in
``runs/39-timing-classes.txt``. Its figures differ from sign-off's by a few
picoseconds, because sign-off extracts the layout itself. The worst slack of
each class, in ps, is given below.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
     - What limits it
   * - port
     - 31.9
     - 137.2
     - 28.1
     - 7.7
     - ``egr_ready`` into the egress load select, which its 578 ps budget
       leaves 311 ps. Hold at the ``reg_*`` inputs, which arrive with a
       zero minimum delay against the mean clock arrival.
   * - SRAM (estimate)
     - 47.3
     - 318.3
     - 111.3
     - 32.9
     - The partial-sum read data into the accumulate write-back register,
       on the SRAM's typical clock to output with a 10% derate
   * - accumulate
     - 267.0
     - 546.1
     - 40.7
     - 14.8
     - The add is not critical. Its worst path is the clock gate enable from
       the core reset.
   * - drain
     - 77.9
     - 449.7
     - 37.9
     - 12.1
     - The third drain stage (``stage2_word`` into ``stage3_fields``)
   * - window
     - 27.8
     - 388.9
     - 26.0
     - 12.3
     - The drain-order compare tree (``node3_q`` into ``node5_q``)
   * - multiply
     - 22.0
     - 404.5
     - 33.5
     - 11.9
     - The partial-product add of the complex multiplier (``digits_i``
       into ``qi_upper``). This is the block's worst setup path.
   * - crossing
     - 129.3
     - 507.6
     - 41.4
     - 15.3
     - The 889 ps bound on the configuration request data into the core
   * - other modules
     - 52.5
     - 428.7
     - 30.0
     - 9.7
     - The worst of ingress, decode, sequencer, egress, lane and register
       paths, each a single stage filled to the stage budget

The hold figures of most classes are scan paths (an ``SI`` pin fed by the
flop before it), which ``func`` times because ``scan_en`` is not held there.
At FF every class holds between 7.7 and 32.9 ps, and at SS between 26.0 and
111.3 ps, so no class is near a hold miss.

In ``shift`` our own session reaches only 292 endpoints: the ports, the
synchronizers and the flops whose clock passes no clock gate. With
``scan_en`` and ``scan_mode`` held at 1, the timer passes only the falling
clock edge through the kit's clock gates. The gate's Liberty has two
conditional clock arcs, both for a falling output, and one unconditional arc
for both edges. With the test pin held at 1 one conditional arc is true, and
the timer then drops the unconditional arc, so the rising edge never reaches
the gated flops. A path report of one multiplier flop and its lane gate in
``shift`` showed this. The scan paths of the gated flops are
the same paths that ``func`` times, with the same hold uncertainty and a
shorter period, and sign-off's own ``shift`` figures cover the whole mode.

.. list-table::
   :header-rows: 1

   * - Sign-off, worst slack (ps)
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - ``func``
     - +24.9
     - +132.6
     - +26.9
     - +9.4
   * - ``shift``
     - +138.3
     - +510.8
     - +26.9
     - +9.4

What rests on the typical-only SRAM views
-----------------------------------------

The kit gives the two SRAMs a typical Liberty view only. Sign-off notes this,
and every figure that includes SRAM timing or power is an estimate:

- the SRAM class above, in setup and hold, at SS and FF;
- the power of the block (45.99 mW in sign-off, which adds the SRAM budgets
  to the Liberty power, and 23.59 mW in our own ``workload`` report), and the
  SRAM figures against their budgets;
- the IR drop, which takes the SRAM budgets as their power;
- the SRAM arcs of the hand-off timing models (run 38).

Not checked
-----------

- Mutant 28 is not proved and not caught.
- Our own ``shift`` session misses the gated flops, as described above.
- The DRC window coverage is recorded in run 36.
