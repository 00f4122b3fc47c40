Release notes
=============

Version 2.2
-----------

Release 2.2 of ``bsc`` is release 2.1 with three defects of the function
mended, laid out again from synthesis with release 2.1's flow, clock,
limits and abstract (``eco/g1250fix/``, ``flow/settings_1250_fix.tcl``).
Level ``bsc_1250_fix`` signs it off with the grade's locked limits. Its whole
sign-off with ``--record`` gave SIGNOFF PASS with nothing open, and its own
checks pass (run 66). A clean ``make signoff`` with the release bars, resumed
once at commit 98ff09c, gave SIGNOFF PASS on releases 1.0, 2.0, 2.1 and 2.2
with the same figures and layouts (run 67).

What the ports show differently from release 2.1:

- The first descriptor found in a map after a slot in which every section
  was unmapped opens a slot whatever its toggle, so that slot's samples
  drain. Before, they were dropped as late when its toggle equalled that of
  the last mapped slot (``CNT_LATE``), and an armed commit waited for the
  slot after.
- ``CNT_SAT`` counts a sample only when its rounded value lies outside the
  16-bit range. Before, a sum that rounds from -32768.5 to -32768 was
  counted too. The output data are unchanged.
- A register access in flight at a core reset is held or repeated, so a
  write acknowledged around the reset is in place after it, and read data
  stay whole from the acknowledge to the capture (specification, Resets).
  ``reg_ack`` can rise while ``rst_n`` is still low. Both resets must be
  asserted at power-up.

What changes for the chip:

- The abstract is release 2.1's pin by pin (``make
  fix-check-abstract-equal``), within release 1.0's frozen ports, pins, pin
  order and outline.
- The timing models, netlist, GDS, SPEF, power reports and chain list are
  new. The shift constraints add one bound, for ``cfg_rst_n`` into ``clk``
  (``constraints/bsc_1250_fix_shift.sdc``).
- Chain 15 takes ``scan_mode`` and ``scan_en`` together on its scan enable.

Corrections to earlier views:

- The timing models of the earlier releases read the setup of ``scan_en``
  into the ``cfg_clk`` flip-flops of chain 15 against the ``cfg_clk``
  insertion delay, which the bound between the clocks does not allow (release
  2.1's model: 205.8 ps on that path, against about 61 ps flat). Their view
  checks did not show it, because a ``clk`` path of ``scan_en`` was as bad.
  ``scan_en`` is held low in operation, so no chip timing that holds it
  there is affected.

Open items:

- Sign-off's mutant 96 (the condition that sets the section decode's
  ``toggle_missed`` held at 1) survives. By reading it changes no slot
  boundary, and ``make fix-prove-mutant96`` left the proof undecided.
- A configuration reset asserted during a core reset cancels the repeat of a
  write, as the specification states, but no test covers it.
- The full-load power and cell targets of release 2.1 are still missed.


Release 2.1 of ``bsc`` is release 2.0 built again for power and area: the
same function at 800 ps, the same abstract, M7 straps, spare clusters and 16
scan chains, from synthesis of release 2.0's sources with its constraints
unchanged and one more flow settings file (``flow/settings_1250_lp.tcl``).
Level ``bsc_1250_lp`` signs it off with the grade's locked limits.

This release has known defects, mended in release 2.2 (Version 2.2):

- A slot in which the source sends only sections that no map holds hides the
  next slot boundary, so the whole next slot is dropped as late.
- ``CNT_SAT`` counts a sample whose shifted sum rounds from -32768.5 to
  -32768, which is in range, as saturated (the output data are right).
- A register write in progress at a core reset can be acknowledged although
  the reset has cleared it, and a read in progress can return read data that
  changed while it was captured.

Release 2.1 is commit 6228353, and it is signed off: one ``make signoff``
with the release bars from a clean checkout of the commit gave SIGNOFF PASS
on ``bsc_1250_lp`` with nothing open, and rebuilt and signed off releases
1.0 to 2.0 with their earlier results, their routed layouts byte-equal to
those of run 57 (``runs/64-release-2.1.rst``). Its figures equal those of
the whole sign-off with ``--record`` of run 63. Of its recovery
targets, the idle and partial-load targets are met and the full-load power
and the cell count are missed, each after three attempts (run 62).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup, hold (sign-off, SS and FF)
     - +8.5 ps, +7.8 ps
     - +13.1 ps, +2.5 ps
   * - Routed standard cells, spares included (target at most 58,289)
     - 61,357
     - 59,487
   * - Standard-cell power at TT, full load (target at most 14.50 mW)
     - 15.27 mW
     - 15.31 mW
   * - Idle (at most 1.583 mW and 15%), partial (at most 45%)
     - 1.583 mW, 10.4%; 35.0%
     - 1.259 mW, 8.2%; 34.2%
   * - Leakage at TT, standard cells (workload report)
     - 114.6 uW
     - 113.5 uW
   * - SLVT share, flops behind clock gates
     - 10.8%, 99.9%
     - 10.5%, 99.9%
   * - Hold cells, setup repair cells, clock tree buffers
     - 4,075, 3,866, 601
     - 1,912, 4,899, 704
   * - Sign-off's block power with the SRAM budgets
     - 47.1 mW
     - 47.1 mW
   * - Static IR drop, worse rail
     - 0.77% (VDD)
     - 0.76% (VDD)
   * - Worst port setup at SS, flat: ``egr_``, ``ing_``, ``reg_``
     - 6.6, 75.6, 1,513 ps
     - 12.9, 61.9, 1,493 ps

What changes for the chip:

- The abstract does not change: ``make lp-check-abstract-equal`` finds it
  equal to release 2.0's pin by pin, and sign-off's frozen check holds
  release 1.0's ports, pins, pin order and outline.
- The timing models, the netlist, the GDS, the SPEF and the power reports
  are new; the constraints are release 2.0's. The worst egress hold at FF on
  flat timing is 3.3 ps (release 2.0: 13.1 ps).
- The scan chains are stitched anew, nearest flop of the same clock gate
  first, 16 chains with the same lengths as release 2.0's.

Corrections to earlier releases:

- The timing views of releases 1.0, 1.2 and 2.0 were written with the
  router taking the inputs of a gate that carry one signal as switching
  together, which gave release 2.0's egress outputs up to 5.1 ps less hold
  on the slow view than flat timing (release 1.0's ``egr_ready`` and release
  1.2's ``scan_en`` hold were listed the same way). They are written again
  with each input timed on its own (run 59); the views of run 64 replace the
  released ones. No view was optimistic before or after.
- Run 56 gave release 2.0's 61,357 cells as leaving the spares out; the
  count includes them.
- The hand-off ``shift`` constraints are unchanged, but a timer that passes
  no edge through a clock gate with its test enable held at 1 leaves the
  gated registers untimed in that mode (integration notes, Timing in shift).

Estimates and open items:

- The full-load power and cell targets are missed (run 63). A clock-gate
  patch of the window lanes drew 13.94 mW on its routed layout, with the
  bench cycle-identical to release 2.0, but its layout was not closed and
  the patch is not in the release (run 62).
- Sign-off's hold at FF is +2.5 ps.
- Sign-off's DRC draws reached 219 of the 315 windows of release 2.1's
  layout, with no marker outside the stock rules; the other 96 are not
  checked, neither by sign-off nor by the flow's deck (pending row
  ``lp_drc_windows``). On release 2.0's layout the draws now reach 238, and
  the flow's deck checked the rest in run 57.

Version 2.0
-----------

Release 2.0 of ``bsc`` is the 1.25 GHz speed grade: release 1.2's function,
with ``CNT_SAT`` clear on read, with ``clk`` at 800 ps at SS, 0.63 V, 100 C,
in release 1.0's abstract, so that the chip variant whose packet core runs
at 1.25 GHz places it in the same four slots. It is a new layout from
synthesis of release 1.2's patched sources, with the grade's own
constraints and flow settings and one RTL patch, and level ``bsc_1250``
signs it off with the grade's locked limits.

This release has known defects, mended in release 2.2 (Version 2.2):

- A slot in which the source sends only sections that no map holds hides the
  next slot boundary, so the whole next slot is dropped as late.
- ``CNT_SAT`` counts a sample whose shifted sum rounds from -32768.5 to
  -32768, which is in range, as saturated (the output data are right).
- A register write in progress at a core reset can be acknowledged although
  the reset has cleared it, and a read in progress can return read data that
  changed while it was captured.

Release 2.0 is commit f1a69a6, and it is signed off: one ``make signoff``
with the release bars from a clean checkout of the commit gave SIGNOFF PASS
on ``bsc_1250`` with nothing open, and rebuilt and signed off releases 1.0,
1.1 and 1.2 with their earlier results, their routed layouts byte-equal to
those of run 53 (``runs/57-release-2.0.rst``). Its figures equal those of
the whole sign-off with ``--record`` of run 56
(``runs/56-grade-signoff.rst``). The egress change and the cell choices
that closed 800 ps are in the specification (Speed grade) and in run 55.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - Core clock in ``func`` at SS
     - 889 ps
     - 800 ps
   * - Setup, hold (sign-off, SS and FF)
     - +1.7 ps, +9.4 ps
     - +8.5 ps, +7.8 ps
   * - Cells (sign-off's count), SLVT share, flops behind clock gates
     - 47,555, 5.8%, 98.9%
     - 52,170, 10.8%, 99.9%
   * - Standard-cell power at TT, full load; idle and partial shares
     - 14.1 mW (run 57); 10.5%, 34.8%
     - 15.3 mW; 10.4%, 35.0%
   * - Sign-off's block power with the SRAM budgets
     - 46.0 mW
     - 47.1 mW
   * - Static IR drop, worse rail
     - 0.62% (VSS)
     - 0.77% (VDD)
   * - Worst port setup at SS, flat: ``egr_``, ``ing_``, ``reg_``
     - \-
     - 6.6, 75.6, 1,513 ps

What changes for the chip:

- The abstract does not change. Outline, pins and the M7 supply straps are
  release 1.0's, held by sign-off's frozen check and the own strap check.
- ``clk`` runs at 800 ps in functional mode. ``cfg_clk`` (4.0 ns), the scan
  shift clocks (10 ns) and the port budgets in ps are unchanged, so the
  east ports have 222 ps of the period left.
- The egress is a two-entry output buffer whose read pointer is held in 12
  copies beside the east pins, so ``egr_ready`` loads 14 flops; the port
  behaviour is unchanged to the cycle.
- The timing models, the netlist, the GDS, the SPEF, the constraints of both
  modes and the power reports are new. The scan chains are stitched anew,
  16 chains at 100 MHz as before.
- The same 66 spare clusters as release 1.1 are placed, all free.

Estimates and open items:

- As before, figures that include SRAM timing or power rest on the kit's
  typical-only SRAM views, and the IR drop assumes chip M8 straps at a
  20 um pitch.
- Sign-off's DRC draws reached 186 of the 315 windows of the grade's layout,
  and the flow's deck checked the other 129 on cuts with no marker outside
  the stock rules (pending row ``g1250_drc_windows``, run 57).

Version 1.2
-----------

Release 1.2 of ``bsc`` is commit 344773c. It makes ``CNT_SAT[l]`` clear on
read: a read returns the count and loads the counter with the saturation
events of the same ``clk`` cycle, so no event is lost between software's
reads, and writes to ``CNT_SAT`` are ignored. The interface document and the
specification give the change and what release 1.1 did. It is built as a
metal-only ECO on the routed layout of release 1.1 from the spare cells that
release 1.1 placed (``make metal``, ``runs/51-metal-eco.rst``), and it moves
the core reset's new loads of release 1.1 off the bypass net that
``egr_valid``, ``ing_smp_ready`` and ``ing_sec_ready`` read.

This release has known defects, mended in release 2.2 (Version 2.2):

- A slot in which the source sends only sections that no map holds hides the
  next slot boundary, so the whole next slot is dropped as late.
- ``CNT_SAT`` counts a sample whose shifted sum rounds from -32768.5 to
  -32768, which is in range, as saturated (the output data are right).
- A register write in progress at a core reset can be acknowledged although
  the reset has cleared it, and a read in progress can return read data that
  changed while it was captured.

The RTL and scripts of releases 1.0 and 1.1 are unchanged. The RTL, model
and bench change of release 1.2 is a second set of patches in
``eco/metal/``, which make applies after those of release 1.1, and
``signoff/bsc_metal.toml`` signs the layout off with the same locked limits,
a frozen table on release 1.1's routed layout and its own goals.

Release 1.2 is released with one sign-off item open, so ``bsc_metal`` is not
signed off. Its clean rebuild is run 53
(``runs/53-release-1.2-capture.rst``): ``make signoff`` with the release
bars from a clean checkout of 344773c gave SIGNOFF PASS on releases 1.0 and
1.1, rebuilt in the same run, and SIGNOFF FAIL on the metal ECO layout with
29 checks passed. The whole sign-off with ``--record`` on the same layout
had given SIGNOFF OPEN with the same figures (run 51).

The one item that fails is the frozen check's ``layer/M1``, listed as the
``tool:`` row ``bsc_metal:frozen:layer/M1``. The check counts a via as a
shape of both layers that it joins, so the new V1 vias on the used spares'
M1 pins read as M1 changes at 58 places, and no metal ECO that uses a spare
can pass it. M1 stays among the held layers. ``make metal-check-m1`` stands
in and shows that no M1 wire changes and that the M1 of every V1 via added
or removed lies inside its pin's M1, and it fails on a via moved 60 nm off
its pin. Setup +1.7 ps and hold +9.4 ps in sign-off, the own checks pass on
the layout and its views, and all 315 DRC windows are checked, 251 by
sign-off's draws and 64 by the flow's deck on cuts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
   * - Spares used
     - 29 of 660 (2 buffers, 4 inverters, 4 NAND2, 5 NOR2, 4 AOI22, 2 OAI22,
       3 XOR2, 5 AO22), no flop
   * - Nets edited (``nets_rerouted`` bound)
     - 66
   * - Masks changed from release 1.1
     - V1, V2, V3, V4 and M2, M3, M4, M5; no shape added or removed on M1,
       V5, M6, V6, M7 or any base layer
   * - Setup, hold (sign-off, SS and FF)
     - +1.7 ps, +9.4 ps
   * - Port setup at SS at the chip's budgets: ``egr_valid``,
       ``ing_smp_ready``, ``ing_sec_ready``
     - 73.1, 93.7, 100.2 ps (release 1.0: 87.2, 115.5, 124.5; release 1.1:
       28.5, 38.0, 50.6)

What changes for the chip:

- The Liberty views change in the three port arcs above and in the arcs of
  ``scan_en``, which now also feeds the counters' read logic. The abstract
  (``bsc.lef``) keeps release 1.0's outline and pins.
- The netlist connects 29 spare cells and moves pins of base cells onto new
  nets; no instance is added or removed, so instance names stand.
- The GDS differs from release 1.1 in V1 to V4 and M2 to M5 only.

Estimates and open items:

- As in release 1.1, figures that include SRAM timing or power rest on the
  kit's typical-only SRAM views, and the IR drop assumes chip M8 straps at
  a 20 um pitch.
- The frozen check's ``layer/M1`` item is open as a ``tool:`` row, and it
  alone stops the release bar; the own check ``make metal-check-m1`` stands
  in. It was tried again in runs 52, 53 and 54 with the same 58 places.
- Sign-off's own DRC has not run on 64 of the 315 windows (pending row
  ``metal_drc_windows``); the flow's deck passed them on cuts.
- The port slack misses its target of 10 ps within release 1.0 by 4 to 14
  ps (73.1, 93.7 and 100.2 ps against 87.2, 115.5 and 124.5 ps). The
  bypass net keeps the stump of the cut stub with the spare buffer's input
  on it, and the rest is the ports' own release 1.1 logic, which a change
  in metal cannot move.
- The flow's own extraction reads the counters 14.6 ps short where sign-off
  passes them by 1.7 ps.
- Bits 0 and 1 of each counter load through their flops' scan multiplexer
  during a read. ``make metal-eq-capture`` proves the layout's netlist equal
  to the RTL from reset with ``scan_en`` low in either mode, so capture from
  every reachable state is covered (run 53), but capture from a state that
  the block cannot reach, as a test pattern may load, is not compared with
  ``scan_mode`` high.

Version 1.1
-----------

Release 1.1 of ``bsc`` is commit 97c83d9. It adds one read-only counter per
lane, ``CNT_SAT[l]`` at 0x0038 + l, which counts the drained subcarrier
samples whose I or Q the drain saturated, so that software can see clipping
when it sets ``LANE_SHIFT``. The interface document and the specification
describe it. The change was made as a functional ECO on the routed layout of
release 1.0, the way a late change to a handed-off block is made: the
outline, the pins, the SRAMs and every base cell that the patch kept stand
where release 1.0 put them. The same ECO placed spare cells for later fixes
in metal alone, and the release carries the corrected timing models.

This release has known defects, mended in release 2.2 (Version 2.2):

- A slot in which the source sends only sections that no map holds hides the
  next slot boundary, so the whole next slot is dropped as late.
- ``CNT_SAT`` counts a sample whose shifted sum rounds from -32768.5 to
  -32768, which is in range, as saturated (the output data are right).
- A register write in progress at a core reset can be acknowledged although
  the reset has cleared it, and a read in progress can return read data that
  changed while it was captured.

The frozen RTL and the scripts that build release 1.0 are unchanged, and
``make`` still rebuilds its layout. The RTL, model and bench change is a set
of patches in ``eco/`` that make applies to a copy, the ECO is a script on
the base's routed database (``make eco``), and it has its own sign-off
configuration, ``signoff/bsc_eco.toml``, with the same locked limits and a
frozen table.

The whole ECO sign-off with ``--record`` gave SIGNOFF PASS, 30 checks, on
the ECO layout (run 47), and the own checks passed on it: SLVT 5.8%, gated
flops 98.9%, idle and partial-load ratios 10.4% and 34.8%, the scan shift of
16 chains, the four-state idle run, the feed points, the floorplan targets
and the views.

One ``make signoff SIGNOFF_ARGS="--release -j 10"`` from a clean checkout of
the commit, with an empty build folder, rebuilt release 1.0's layout and the
ECO layout, the views and the own checks of both. Its run of
``signoff/bsc.toml`` gave SIGNOFF PASS on the rebuilt base, and its run of
``signoff/bsc_eco.toml`` with the release bars gave SIGNOFF PASS with nothing
open, every recorded figure equal to run 47 (``runs/48-release-1.1.rst``).

The ECO
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
   * - Patched synthesis
     - 47,503 logic cells (47,322 in release 1.0), 80 new flops, 9 new
       clock gates
   * - Cells added
     - 841 by the patch (752 copied gates, 80 scan flops, 9 clock gates),
       80 by the repair round, 660 spares
   * - Base cells removed, resized, moved
     - 234 (gates of the replaced read-data logic), 0, 0
   * - Nets rerouted
     - 2,279
   * - Setup, hold (sign-off)
     - +22.0 ps at SS, +9.4 ps
   * - Scan chains
     - chains 2 to 6 grew by 1, 20, 20, 20 and 19 flops; 9,639 flops in 16
       chains

``runs/46-eco-layout.rst`` gives the steps, the two faults that the first
trials showed (new clock gates early on their leaves, and a scan rewiring
that bypassed the base's buffers) and the worst endpoints by class before
and after.

Spares
~~~~~~

66 clusters on a 15 by 10 grid, each with an inverter, a buffer, NAND2,
NOR2, AOI22, OAI22, XOR2, an AO22 in place of the kit's missing 2:1 mux, a
plain flop and a tie cell: 660 cells, 1.2% of the base's placed cells. No core
point outside the SRAMs lies more than 41.1 um (Manhattan) from a spare of
each kind. The integration notes give the names and the grid.

Views
~~~~~

``make views`` writes the views of the ECO layout into
``build/eco/pnr/views/``, and ``make eco-check-views``, ``make
eco-check-sdc`` and ``make eco-check-abstract`` pass on them.

- The abstract is that of release 1.0: ``bsc.lef`` of both releases is equal
  apart from its header, with the same outline, 321 pins and obstructions.
- The timing models change in two ways. The recovery arcs of ``rst_n`` and
  ``cfg_rst_n`` now give the slack of flat timing (they were up to 236 ps
  optimistic in release 1.0), and each input's hold arc includes the delay
  of its port wire. No arc is more than 5 ps optimistic against flat timing;
  the largest difference left is ``reg_wdata[0]`` setup, 6.0 ps pessimistic
  at FF. The ECO itself moves three port checks by more than 20 ps:
  ``egr_valid``, ``ing_smp_ready`` and ``ing_sec_ready`` setup lose 59, 78 and
  74 ps at SS (to 28.5, 38.0 and 50.6 ps at the chip's budgets), because
  three new gates load the core reset's bypass net that these outputs read.
  The block's worst port check is unchanged (28.2 ps).
- The netlist holds the new logic, the 80 new flops in their chains and the
  spare cells. The GDS is the ECO layout.
- The power reports come from the patched bench's runs on the ECO layout.

Estimates
~~~~~~~~~

As in release 1.0, every figure that includes SRAM timing or power rests on
the kit's typical-only SRAM views, and the IR drop assumes chip M8 straps at
a 20 um pitch for each net.

Open items
~~~~~~~~~~

- Sign-off's DRC draws reached 210 of the 315 windows of the ECO layout, all
  clean; the flow's deck checks the other 105 on cuts (run 47,
  ``signoff/pending`` row ``eco_drc_windows``). Release 1.0's layout stands at
  274 and 41 (run 44).
- Three new gates load the core reset's bypass net, so ``egr_valid``,
  ``ing_smp_ready`` and ``ing_sec_ready`` have 59 to 78 ps less setup slack at
  SS than in release 1.0. They still meet their budgets, and the chip must
  take the timing models of release 1.1.
- The bench checks a clear written during a burst of saturations only within
  a bound, since the ports cannot show whether the clear or the event of the
  same cycle won. The 0xFFFF check runs on traffic that the bench builds, not
  on the model's cases.
- Mutant 11 is caught only by the four-state idle run, and mutant 28 is
  proved by open tools only (run 41). Mutant draws other than sign-off's
  default miss the bars on release 1.0 logic; none of their survivors lies in
  the new logic.
- The rtl check leaves the window's 8 overrun-add compare points to random
  cycles (run 35).


Version 1.0
-----------

Release 1.0 of ``bsc`` is commit a5ec826. It is the uplink beamspace combiner
with four beam lanes, hardened as one flat ASAP7 macro of 207.36 x 140.40 um
that the chip places four times. The RTL has been frozen since commit ca2ec65,
and the outline and pins since the same commit.

This release has known defects, mended in release 2.2 (Version 2.2):

- A slot in which the source sends only sections that no map holds hides the
  next slot boundary, so the whole next slot is dropped as late.
- A register write in progress at a core reset can be acknowledged although
  the reset has cleared it, and a read in progress can return read data that
  changed while it was captured.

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
