Integration notes
=================

The chip carries four instances of ``bsc``, one per shared cell. Each
instance takes sample and section streams from its de-jitter buffer on the
west edge, sends beam samples east to the eCPRI framer across the packet
core, and is configured from the north through the register port. The ports,
fields and registers are given in the interface document, and the function
in the specification.

These notes describe release 1.1, the hand-off of the ECO layout. Release
1.1 adds the per-lane saturation counters ``CNT_SAT`` at 0x0038 to 0x003B as
a functional ECO on the routed layout of release 1.0, and places spare cells
for later metal-only fixes. The outline, the pins, the SRAMs and every base
cell that the ECO kept stand where release 1.0 put them. The section
"Changes from release 1.0" says what the chip must take again.

Release 1.2 (commit 344773c) makes ``CNT_SAT`` clear on read as a
metal-only ECO on release 1.1's layout. It is released with one sign-off
item open, so ``bsc_metal`` is not signed off. The section "Release 1.2"
gives what it changes, what the chip takes again and which check stands in
for the open item.

Release 2.0 is a speed grade of release 1.2 at 1.25 GHz, a new layout in
the same abstract, and release 2.1 is the same grade built again for power
and area. The sections "Release 2.0" and "Release 2.1" give what the chip
sees differently.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Use
     - Minimum low time
   * - ``clk``
     - south
     - Core clock, 889 ps in functional mode, 10 ns in scan shift
     -
   * - ``rst_n``
     - south
     - Core reset, active low
     - 4 ``clk`` cycles (3.6 ns)
   * - ``cfg_clk``
     - north
     - Configuration clock, 4.0 ns, asynchronous to ``clk``, 10 ns in scan
       shift
     -
   * - ``cfg_rst_n``
     - north
     - Configuration reset, active low
     - 4 ``cfg_clk`` cycles (16 ns)

Both resets can be asserted asynchronously and are released through
synchronizers inside the block, so the chip needs no reset synchronizer of
its own for them. The flip-flops take the reset synchronously, so each clock
must run while its reset is asserted. At power-up both resets must be
asserted. ``scan_mode`` and ``scan_en`` must be
low in functional operation.

The SRAM clocks are taken from ``clk`` inside the block. The chip delivers
only the two clocks above.

After a core reset
~~~~~~~~~~~~~~~~~~

A core reset discards every descriptor and sample that the block has
accepted, and clears the map, the lane settings and the counters. The west
source shares the core reset and must restart both streams at a section
boundary. The first sample sent after the reset must be the first sample of
the first descriptor sent after it. Both readies are low while
the reset is asserted and rise at the third ``clk`` edge after ``rst_n``
rises (interface document, Reset release).

The configuration must then be loaded again. The weight words survive the
reset, but page 0 is active afterwards and page 1 is the loading page. A
commit written before the first mapped descriptor applies at once, so the
usual sequence is to write the map, the lane settings and the loading page,
write ``COMMIT`` (with bit 0 set to activate the loaded weights), and then let
traffic start.

A configuration reset alone leaves the core and its traffic running. An
access that was in flight is completed in the core, but its acknowledge is
discarded. The master cannot tell from the port whether that access took
place, and should read a written register back where this matters.

Register port
-------------

The handshake is given in the interface document (Register port). A weight
access can wait for the weight bank, so the master must wait for ``reg_ack``
rather than count cycles. The request inputs and the ``reg_ack`` and
``reg_rdata`` outputs are timed to the 2.0 ns budgets below. After
``cfg_rst_n`` rises, the first acknowledge comes at the seventh ``cfg_clk``
edge at the earliest, for a request raised by the third edge (interface
document, Reset release).

From release 2.2 a core reset does not cut an access short. An access that
the core has not yet performed is held until the reset ends, and a write
that it performed before the reset is performed again after it, so a write
acknowledged around a core reset is in place afterwards (specification,
Resets). Its ``reg_ack`` can come while ``rst_n`` is still low.

Port budgets
------------

Every port budget is an external delay against the mean clock arrival at the
block's registers, with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load on
every port. The chip side owns the rest of the period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay
     - Output delay
   * - ``ing_*``
     - functional
     - 400 ps
     - 400 ps
   * - ``egr_*``
     - functional
     - 578 ps
     - 578 ps
   * - ``reg_*``
     - functional
     - 2.0 ns
     - 2.0 ns
   * - ``scan_*``
     - functional
     - 30% of the period
     - 30% of the period
   * - all ports
     - scan shift
     - 3.0 ns
     - 3.0 ns

Egress ready
~~~~~~~~~~~~

``egr_ready`` arrives with 311 ps of the period left. Inside the block it
selects the load of the egress output register in the same cycle, through a
short buffer tree beside the east pins. The framer can drop ready in any
cycle and the word is held. The route from the framer must meet the 578 ps
budget without a pipeline flip-flop, because the block relies on seeing
ready in the cycle it changes.

Pins
----

The 319 signal pins are grouped by interface on the edge that faces their
partner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - west
     - ``ing_smp_*``, ``ing_sec_*``
     - M4, M6
   * - east
     - ``egr_*``
     - M4, M6
   * - north
     - ``reg_*``, ``cfg_clk``, ``cfg_rst_n``
     - M5, M7
   * - south
     - ``clk``, ``rst_n``, ``scan_*``
     - M5, M7

The outline and the pin positions are fixed at RTL freeze. The LEF abstract
gives them.

Supply and IR drop
------------------

The block's supply pins are its M7 vertical straps. Signals stay on M1 to
M7, so M8 and M9 are free over the whole block for the chip's grid, which
connects down to the M7 straps.

The block is held to the specification's limit of 2.5% static IR drop per
rail. In the chip the drops of the block and of the chip's grid add, so the
chip's grid must stay within what is left of the chip's limit.

The analysis feeds the block at every crossing of a chip M8 strap (horizontal)
with the block's M7 straps, at a chip strap pitch of 20 um for each net, the
first VDD strap 5 um above the die's lower edge and each VSS strap 10 um above
a VDD strap: 133 feed points a net. This pitch and offset are assumptions of
the analysis. If the chip's M8 straps are placed at a coarser
pitch, the block's drop must be analysed again at that pitch. Each partial-sum
SRAM is taken at its 4 mW budget and each weight SRAM at 1.5 mW, on top of its
Liberty power, so the result is an upper bound. On the layout of release 1.0,
which is that of sign-off run 31, the drop was 0.62% on VSS and 0.55% on VDD
at TT (``runs/32-own-checks-on-final-layout.rst``), and the release run gave
0.62% for the worse rail (``runs/40-release.rst``).

Layer use and keep-outs
-----------------------

The block uses M1 to M7 everywhere inside its outline, and the abstract
covers those layers with obstructions, so the chip must not place cells or
route on M1 to M7 over the block. M8 and M9 carry nothing of the block and
are left to the chip's grid and to routes that cross the block. Each SRAM
has a 2 um halo inside the block. No keep-out is needed outside the outline,
because every pin lies on the outline and the block's own placement stays
inside its core.

The block's pins lie on its own routing tracks, so the chip must place the
block where every layer's tracks repeat: an origin at a multiple of 2.88 um
in x and 8.64 um in y from the chip's track origin, unmirrored, with the
platform's track offsets. Placed so, the open router reached all 319 signal
pins from a chip-level trial with no violation; 16 nm off that grid it found
no access to ``scan_en`` on M7 (``runs/43-handoff-sdc-readback.rst``).

Scan test
---------

The block has 16 scan chains, stitched by location after placement. Each
chain has its own ``scan_in`` and ``scan_out`` pin on the south edge.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0, 1 and 7 to 13
     - ``clk``
     - 632
   * - 2 and 14
     - ``clk``
     - 633
   * - 3, 4 and 5
     - ``clk``
     - 652
   * - 6
     - ``clk``
     - 651
   * - 15
     - ``cfg_clk``
     - 78

The chain lengths are those of release 1.1. The 80 flops of the ECO joined
chains 2 to 6, each behind the nearest flop of its chain, so no chain grew by
more than 20 and chain 15 kept only ``cfg_clk`` flops.

Both clocks run at 10 ns in scan shift. With ``scan_mode`` high the two
reset synchronizers are bypassed, so the tester drives ``rst_n`` and
``cfg_rst_n`` straight to the flops. Every clock gate opens while both
``scan_mode`` and ``scan_en`` are high. Capture takes place with ``scan_en``
low and ``scan_mode`` still high, and the clock gates then follow their
functional enables. The shift of all 16 chains (9,639 flops) on the ECO
netlist is recorded in ``runs/47-eco-signoff.rst``.

Timing in shift
~~~~~~~~~~~~~~~

The ``shift`` constraints hold ``scan_mode`` and ``scan_en`` at 1, which
holds the test enable of every clock gate at 1. A timer that takes the kit's
clock gate's clock arc as conditional on its enables, OpenSTA among them,
then passes no rising edge through the gate and leaves the gated registers,
and the ports they drive, untimed without a message. On release 2.0 that is
9,656 of 9,730 registers, all 211 egress registers among them, with
``egr_data``, ``egr_tag``, ``reg_rdata`` and ``scan_out``. To time the block
in shift from the hand-off netlist and parasitics, the chip's timer must
release the case analysis on ``scan_en``, hold the SE pins of the block's
scan flops (``SDFH*``) at 1 instead, and set a false path from ``scan_en``,
which is static throughout the mode and timed in ``func``. A timer that
propagates the clock through an open gate needs none of this. Either way
every register must have a clock arrival. At the slow corner we expect 9,664
timed register clock pins on releases 2.0 and 2.1 (the 66 spare flops have a
tied clock pin), and on release 2.0 20,737 setup and 20,086 hold endpoints
(run 60).

Spare cells
-----------

The ECO placed 66 clusters of spare cells on a grid of 15 columns by 10 rows
over the core, leaving out the grid points over or beside the SRAMs. Each
cluster has one cell of each kind below, 660 cells in all (1.2% of the
base's placed cells). Their inputs are tied low by the cluster's tie cell and
their outputs are open. They are fixed, never resized, and named
``spare_<column>_<row>_<kind>``.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Farthest core point from one (um, Manhattan)
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 40.8
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 40.6
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - 40.7
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 41.1
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_R``
     - 40.3
   * - ``oai22``
     - ``OAI22x1_ASAP7_75t_R``
     - 40.9
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_R``
     - 40.7
   * - ``mux2``
     - ``AO22x1_ASAP7_75t_R``
     - 40.8
   * - ``flop``
     - ``DFFHQNx1_ASAP7_75t_R``
     - 40.9
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``
     - 40.8

The kit has no 2:1 multiplexer, so the ``mux2`` spare is an AO22, with the
cluster's inverter giving the inverted select. The spare flop is on no clock
tree and no scan chain, and its clock pin is tied low like its data pin. The
distances are measured from every core point outside the SRAMs
(``make eco-spare-reach``). The project's own checks leave the spares out by
name, and the chip's tests should do the same.

What the chip must not do
-------------------------

- Drive ``scan_mode`` or ``scan_en`` high in operation. ``scan_mode`` turns
  the reset synchronizers off and passes the raw resets to the flops.
- Stop ``clk`` or ``cfg_clk`` while the matching reset is asserted, since
  the flops take the reset on a clock edge.
- Add a pipeline flip-flop on the route from the framer's ready to
  ``egr_ready`` (see Egress ready).
- Count ``cfg_clk`` cycles for a register access instead of waiting for
  ``reg_ack``.
- Place its M8 straps at a pitch coarser than 20 um for each net without
  analysing the block's IR drop again.
- Route on M1 to M7 inside the outline.

Power
-----

The power of one instance of release 1.1 at TT (0.70 V, 25 C) on the ECO
layout, from the activity of three testbench runs, is given below in mW
(release 1.0: 23.59, 7.66 and 2.48 mW for the block). The ``workload``
run is full load, ``partial`` carries four streams with two beams enabled,
and in ``idle`` the clocks run with no sections.

.. list-table::
   :header-rows: 1

   * - Group
     - ``workload``
     - ``partial``
     - ``idle``
   * - Clock tree
     - 3.70
     - 1.80
     - 1.30
   * - Registers
     - 6.31
     - 2.22
     - 0.13
   * - Logic
     - 4.11
     - 0.90
     - 0.05
   * - Standard cells
     - 14.12
     - 4.91
     - 1.47
   * - SRAMs (estimate)
     - 9.50
     - 2.77
     - 1.03
   * - Block
     - 23.62
     - 7.68
     - 2.50

The block leaks 1.09 mW, of which 1.03 mW is in the SRAMs. The timing models
carry no leakage, so the chip should take it from here. Every SRAM figure
rests on the kit's typical-only SRAM views and is an estimate. The largest
partial-sum SRAM takes 2.23 mW of its 4 mW budget and the largest weight SRAM
0.15 mW of its 1.5 mW. The sign-off command adds the SRAM budgets to the
Liberty power for its own power and IR figures, so its block power of 46.0 mW
is an upper bound. The spare cells only leak.

Hand-off views
--------------

``make views`` writes the views of release 1.1 from the ECO layout into
``build/eco/pnr/views/``, and ``make eco-check-views`` holds them to that
layout. The same target writes release 1.0's views into ``build/pnr/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``bsc.gds``
     - The routed layout. The SRAMs ``fakeram_256x128`` and
       ``fakeram7_256x32`` are references to empty cells, four of each, which
       the chip resolves from the SRAM library at its own merge.
   * - Abstract
     - ``bsc.lef``
     - The outline, 319 signal pins, VDD and VSS as 19 M7 straps each, and
       obstructions on M1 to M7. Nothing lies on M8 or M9.
   * - Timing models
     - ``bsc_slow.lib``, ``bsc_fast.lib``, ``bsc_typical.lib``
     - SS (0.63 V, 100 C), FF and TT. Setup and hold on every timed input,
       clock to output on every output, a recovery arc on ``rst_n`` and
       ``cfg_rst_n``, and the capacitance of every pin.
   * - Netlist
     - ``bsc.v``
     - The routed netlist with the eight SRAM instances and the 16 scan
       chains.
   * - Parasitics
     - ``bsc_slow.spef``, ``bsc_fast.spef``, ``bsc_typical.spef``
     - One file per corner.
   * - Constraints
     - ``bsc_func.sdc``, ``bsc_shift.sdc``
     - The constraints of each mode as read on the routed layout, with the
       port delays counted from a named reference register that is clocked
       in that mode.
   * - Power
     - ``power_workload.rpt``, ``power_partial.rpt``, ``power_idle.rpt``
     - The reports behind the power table above.

The models' setup and hold arcs already contain the block's 5% derates, while
the clock-to-output arcs contain none. The chip must derate the instance's
delays like those of any cell and must not add a check derate on it. The
model's port delays count from the block's mean clock arrival at its port
registers, like the port budgets above.

The recovery arcs of ``rst_n`` and ``cfg_rst_n`` give the slack of flat
timing: the block bounds each reset with a maximum delay that ignores clock
latency, and the arc holds that path delay and the recovery time (471 ps of
slack at SS for ``rst_n``). Each input's hold arc includes the delay of its
port wire. No arc gives more slack than flat timing by over 5 ps at SS or FF,
and ``make eco-check-views`` fails on one that does. Release 1.0's models
were up to 236 ps optimistic on the reset arcs.

The abstract's obstructions cover M1 to M7 over the whole outline, pins
included, as the abstract writer draws them. The open router routed all 319
signal pins from outside the outline in a chip-level trial
(``make check-abstract``, run 43); the supplies and a mirrored placement
were not tried.

The constraints of each mode are written in the open timer that sign-off
uses, and ``make check-sdc`` reads them back on the hand-off netlist against
the project's constraints (run 43). A first version, written in the router's
own session, named in the ``shift`` mode reference registers behind clock
gates, which the open timer leaves unclocked under the mode's test enable,
so 131 port endpoints went untimed; the views of run 43 replace it.

Changes from release 1.0
------------------------

- ``CNT_SAT[0]`` to ``CNT_SAT[3]`` at 0x0038 to 0x003B, read only and
  cleared on write, count each lane's drained samples that the drain
  saturated (interface document). 0x003C to 0x003F read 0 as before.
- The abstract is unchanged: outline, 321 pins and obstructions are those of
  release 1.0, so the chip's floorplan and routing to the pins stand.
- The chip must take again the timing models (the new reset arcs, the hold
  arcs, and port paths that the ECO moved, of which ``egr_valid``,
  ``ing_smp_ready`` and ``ing_sec_ready`` setup lost 59 to 78 ps at SS), the
  netlist (new logic, 80 new scan flops, spare cells), the GDS, the SPEF and
  the constraints, and must time, simulate and merge the block again.
- The scan chains are longer (Scan test) and the spare cells are new (Spare
  cells).

Release 1.2
-----------

Release 1.2 is made from release 1.1's layout with metal alone: every cell
keeps its master, place and orientation, and only V1 to V4 and M2 to M5
change. It is released with ``bsc_metal`` not signed off: its release run
(run 53) fails on one item of the sign-off command's frozen check,
``layer/M1``, which counts the new V1 vias on the used spares' M1 pins as M1
changes. The own check ``make metal-check-m1`` stands in and shows that no M1
wire changes and that every V1 via added or removed lies inside its pin's
M1, so the M1 mask is that of release 1.1. Every other check passes.

- ``CNT_SAT[l]`` becomes clear on read. A read returns the count and loads
  the counter with the events of that ``clk`` cycle, so software sums its
  reads and loses nothing; writes are ignored. Drivers that cleared the
  counter by a write after each read of release 1.1 keep working, since the
  write now does nothing and the read has already restarted the count.
- A configuration reset from the ``cfg_clk`` cycle after a ``CNT_SAT``
  request is taken up to ``reg_ack`` loses that read's count (interface
  document).
- The core reset's new loads of release 1.1 sit behind two spare buffers, so
  ``egr_valid``, ``ing_smp_ready`` and ``ing_sec_ready`` regain 45 to 56 ps
  of setup slack at SS at the chip's budgets (73.1, 93.7 and 100.2 ps,
  against 87.2, 115.5 and 124.5 ps in release 1.0).
- ``scan_en`` now also selects the scan input of the counters' two low bits
  during a read in operation, so it must stay low in operation as before, and
  its input arcs change.
- In a capture cycle those two bits load from the event logic when a read is
  taken. With ``scan_en`` low, the netlist is proved equal to the RTL from
  reset with ``scan_mode`` high or low (``runs/53-release-1.2-capture.rst``).
  Test patterns should be generated from the netlist, since capture from
  states that the block cannot reach is not compared.
- 29 spare cells are used, all but two in the register block's clusters;
  631 stay free, and no spare flop is used. The farthest core point from a
  free spare of each kind is unchanged within 0.1 um (40.4 to 41.1 um).
- The chip takes again the timing models, the netlist, the GDS and the
  SPEF, and times, simulates and merges the block again. The abstract and
  the constraints are those of release 1.1.
- Still open: the port slack above misses its target of 10 ps within
  release 1.0 by 4 to 14 ps, sign-off's own DRC has not run on 64 of the 315
  windows (the flow's deck passed them on cuts), and capture from
  unreachable states in scan mode is not compared.

Release 2.0
-----------

Release 2.0 runs the block with ``clk`` at 800 ps (1.25 GHz) in functional
mode, for the chip variant whose packet core runs at that rate. It has
release 1.2's function, with ``CNT_SAT`` clear on read, and it is a new
layout from synthesis, not an ECO of release 1.2. The chip can place it in
the same four slots without change.

- The abstract is release 1.0's: the die of 207.36 x 140.40 um, the 319
  signal pins with their layers, boxes and order, and the 19 M7 straps of
  each supply at the same places. Sign-off's frozen check holds ports, pins,
  pin order and outline to release 1.0's routed layout, ``make
  g1250-check-straps`` holds the straps (run 56), and ``make
  g1250-check-abstract-equal`` finds the hand-off abstract equal to release
  1.2's pin by pin. Only the place of the supply pins' blocks in the file
  differs. The chip's M8 feed points and its routes to the pins therefore
  stand.
- ``cfg_clk`` stays at 4.0 ns and the ``shift`` mode at 10 ns. The port
  budgets are the same in ps (Port budgets), so ``egr_*`` has 222 ps of the
  period left instead of 311 ps, and ``scan_*`` in functional mode takes 30%
  of 800 ps.
- ``egr_ready`` now loads only the read pointer copies of a two-entry
  output buffer beside the east pins, and each egress output leaves through
  one 2:1 select. The timing at the ports is as before (Egress ready): ready
  is seen in the cycle it changes and must arrive without a pipeline
  flip-flop. The behaviour at the ports is unchanged to the cycle.
- The timing models, the netlist, the GDS, the SPEF, the constraints of both
  modes and the power reports are new, and the chip must time, simulate and
  merge the block again. The chip's timing must use the models and
  constraints of release 2.0 with ``clk`` at 800 ps.
- Power rises with the clock: at TT the standard cells take 15.27 mW at full
  load (idle 10.4%, partial load 35.0% of it), and sign-off's block power
  with the SRAM budgets is 47.1 mW, against 46.0 mW for release 1.2. The
  block's worst static IR drop is 0.77% on VDD at the same feed points
  (run 56).
- The scan chains are stitched anew: 16 chains at 100 MHz as before, chains
  0 to 14 on ``clk`` with 638 or 639 flops each (9,574 together) and chain
  15 with the 78 ``cfg_clk`` flops. The chain table under Scan test is
  release 1.1's, and the grade's chain list comes with its netlist.
- The same 66 spare clusters as release 1.1 stand on the same grid, all
  free, so the grade can take a metal-only fix.

Release 2.1
-----------

Release 2.1 is release 2.0 built again for power and area, a drop-in in the
same slots: the function, ``clk`` at 800 ps, the port budgets, the abstract,
the M7 straps and the 66 spare clusters are release 2.0's, and ``make
lp-check-abstract-equal`` finds the abstract equal to release 2.0's pin by
pin.

- The timing models, the netlist, the GDS, the SPEF and the power reports
  are new, and the chip must time, simulate and merge the block again with
  release 2.0's constraints of both modes. The egress outputs' hold at FF
  on flat timing is 3.3 ps, against 13.1 ps on release 2.0.
- At TT the standard cells take 15.31 mW at full load (release 2.0 15.27
  mW), 1.26 mW idle (1.58 mW) and 34.2% at partial load. Sign-off's block
  power with the SRAM budgets is 47.1 mW, and the worst static IR drop
  0.76% on VDD at the same feed points (run 63).
- The 16 scan chains keep release 2.0's lengths, but each is stitched
  nearest flop of the same clock gate first, so their order differs; the
  chain list comes with the netlist.
- The timing views of every release are now written with the inputs of a
  gate timed one at a time, as sign-off times them. Release 2.0's earlier
  slow view gave its egress outputs up to 5.1 ps less hold than flat
  timing; take the views of run 64.

The state of sign-off and the measured results are given in the README.

Release 2.2
-----------

Release 2.2 is release 2.1 with three mends of the function, a drop-in in
the same slots: ``clk`` at 800 ps, the port budgets, the abstract, the M7
straps and the 66 spare clusters are release 2.1's, and ``make
fix-check-abstract-equal`` finds the abstract equal to release 2.1's pin by
pin.

- What the ports show changes in three places (release notes, Version 2.2).
  The first mapped slot after a slot of unmapped sections is no longer
  lost, ``CNT_SAT`` no longer counts a sum that rounds back to -32768, and
  a register write acknowledged around a core reset is in place afterwards.
  Software that wrote the configuration again after every core reset keeps
  working unchanged.
- Both resets must be asserted at power-up. The block takes ``cfg_rst_n``
  into ``clk`` through a synchronizer of its own, which clears the repeat of
  a write across a core reset, and in shift that path bypasses the
  synchronizer. The chip's shift constraints must bound it as
  ``constraints/bsc_1250_fix_shift.sdc`` does.
- The flip-flops of chain 15 take ``scan_mode`` and ``scan_en`` together on
  their scan enable, so in operation ``scan_en`` reaches no ``cfg_clk``
  flip-flop. The earlier timing models read that path against the
  ``cfg_clk`` insertion delay, which the bound between the clocks does not
  allow. With ``scan_en`` held low in operation it did not matter there.
- The timing models, the netlist, the GDS, the SPEF, the power reports and
  the chain list are new, and the chip must time, simulate and merge the
  block again.
