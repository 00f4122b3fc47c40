ECO layout of release 1.1
=========================

Release 1.1 adds ``CNT_SAT`` as a functional ECO on the routed layout of
release 1.0. ``make eco`` synthesizes the patched RTL with the settings of
release 1.0, writes the edit script from the two syntheses and the routed
netlist (``flow/eco_patch.py``), applies it to the finished base
(``flow/eco_1_patch.tcl``) and runs the routed repair round
(``flow/eco_2_repair.tcl``). Both stages take 9 and 11 s on 8 threads, and a
second run of both gave the same DEF, netlist, chain list and spare list byte
for byte.

The patch
---------

The patched synthesis has 47,503 logic cells against the base's 47,322, with
80 new flops and 9 new clock gates. It gave many unchanged cones a new
structure (6,255 register inputs differ in structure, most of them in the
multipliers), so a register input counts as changed only where its structure
differs and its cone reads a register, gate or SRAM that only the patch has.
That left the 16 low bits of ``u_regs.core_rdata``. Every net of a copied cone
whose structure the base also has is taken from the routed database at that
base net's driver, so only 752 gates were copied::

   new registers, clock gates and macros: 89
   changed register pins: 16
   registers of the base that the patch drops: 0
   gates copied: 752
   patch: 234 cells without loads removed

The equivalence check of the ECO netlist against the patched synthesis
passed in sign-off (run 47), which shows that the rule missed no changed
register.

Placement, clocks and scan
--------------------------

Each new cell started at the mean of the pins that it connects to and was
legalized with every base cell locked. The largest move was 18.6 um, on a
drain flop of lane 1.

The first trial hung each new gate on the clock net of a base gate of the same
clock (``u_regs.u_rdata_gate``, ``u_regs.u_status_gate``, each lane's
``u_stage3_gate``). Sign-off's skew check then failed::

   fail port_skew/func/SS/clk: 0.047854 ns (at most 0.04445),
        g_lane[0].u_lane.u_drain.sat_samples[0]$_SDFF_PP0_/CLK at 0.2101, mean 0.258

The base's stage-3 gates drive their flops through a tree of their own, so a
new gate on the same net with two flops behind it arrived 34 to 51 ps early,
and the event gate in the register block 46 ps late. The stage now moves each
new gate to the net of its branch that brings its registers nearest the mean
flop arrival, within 40 um::

   clock: g_lane\[0\].u_lane.u_drain.u_sat_gate.u_icg was -51 ps from the mean, 2 ps on clknet_leaf_17__010317_
   clock: u_regs.u_sat_event_gate.u_icg was 46 ps from the mean, 0 ps on clknet_leaf_13_clk

Sign-off's port skew then fell to 29 ps (limit 44.5 ps) and its clock checks
passed.

The 80 new flops joined the core chains behind their nearest chain flop, at
most 20 for each chain. A first version wired every chain again from its
scan input, which took the scan inputs off their port buffers and the links
off their hold buffers (a hold miss of 162 ps at one ``scan_in``). The new
flops now take the scan input net of the flop behind them, so the base's
buffers stay in the links::

   scan: chain 2 grows by 1 to 633 flops
   scan: chain 3 grows by 20 to 652 flops
   scan: chain 4 grows by 20 to 652 flops
   scan: chain 5 grows by 20 to 652 flops
   scan: chain 6 grows by 19 to 651 flops

Spare cells
-----------

66 clusters of 10 cells (inverter, buffer, NAND2, NOR2, AOI22, OAI22, XOR2,
AO22 in place of the kit's missing 2:1 mux, a plain flop and a tie cell) on a
15 by 10 grid, leaving out grid points within 4 um of an SRAM: 660 cells, 1.2%
of the base's 55,316 placed cells. The farthest core point outside the SRAMs
lies 40.3 to 41.1 um (Manhattan) from the nearest spare of each kind
(``make eco-spare-reach``). Their tied clock pins are the only unclocked pins
of the stage, and its constraint check leaves them out by name.

Repair round
------------

Setup and hold were repaired over the whole design at SS and FF with every
base cell held in place and size, so repair buffered base nets where it needed
to::

   stage eco_2_repair.before: setup wns -109.0 ps, tns -2918.5 ps, hold wns -9.3 ps
   [INFO RSZ-0051] Resized 37 instances: 2 up, 0 up match, 0 down, 35 VT
   [INFO RSZ-0032] Inserted 79 hold buffers.
   repair: 243 nets routed again
   stage eco_2_repair: setup wns 4.4 ps, tns 0.0 ps, hold wns 8.2 ps

Before repair the worst paths were the new counters' increment and saturation
(``sat_events`` to ``g_sat[*].count``, 830 ps of logic); the 37 resized cells
are all new ones.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO layout
   * - Cells added (new, spare, repair)
     - -
     - 1,581 (841, 660, 80)
   * - Base cells removed, resized, moved
     - -
     - 234, 0, 0
   * - Nets rerouted (sign-off)
     - -
     - 2,279
   * - Setup, sign-off, SS
     - +24.9 ps
     - +22.0 ps
   * - Hold, sign-off
     - +9.4 ps
     - +9.4 ps
   * - Port skew, sign-off
     - -
     - 29 ps
   * - Worst register-class setup, flow's extraction, SS
     - +67.6 ps
     - +9.2 ps (``g_sat[3].count[13]``)
   * - Worst register-class hold, flow's extraction, FF
     - +12.2 ps
     - +12.3 ps

The sign-off figures are from ``signoff run signoff/bsc_eco.toml --only
slack,clocks,electrical,frozen,goals``. ``runs/46-timing-classes.txt`` gives
the worst setup and hold by path class at SS and FF in both modes on both
layouts (``make timing-classes``, on the flow's own extraction, which reads
the new counters 13 ps worse than sign-off). Classes that the ECO does not
reach differ by under 1 ps, except ``accumulate`` and ``crossing``, whose
worst paths start at the reset synchronizer and the held address and now pass
next to the new logic (+190.5 and +34.0 ps at SS, from +267.0 and +129.3).

.. image:: ../doc/images/bsc_eco.png
   :width: 600
   :alt: ECO placement, base cells grey, new cells red, spare cells blue

``doc/images/bsc_eco.png``: base cells grey, new and repair cells red, spares
blue (``make picture``).

Not checked here
----------------

The whole sign-off of the ECO layout, its DRC windows and the own checks are
in run 47.
