Integration notes
=================

The chip carries four instances of ``bsc``, one per shared cell. Each
instance takes sample and section streams from its de-jitter buffer on the
west edge, sends beam samples east to the eCPRI framer across the packet
core, and is configured from the north through the register port. The ports,
fields and registers are given in the interface document, and the function
in the specification.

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
must run while its reset is asserted. ``scan_mode`` and ``scan_en`` must be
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
the reset is asserted, and a transfer can take place in the first cycle after
it ends.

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

The handshake is given in the interface document (Register port). Its
latency depends on the phase of the two clocks and on waits for the weight
bank, so the master must wait for ``reg_ack`` rather than count cycles. The
request inputs and the ``reg_ack`` and ``reg_rdata`` outputs are timed to
the 2.0 ns budgets below. A request that is raised during a core reset is
held and completes after the reset ends.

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
Liberty power, so the result is an upper bound. On the layout of sign-off
run 31 the drop was 0.62% on VSS and 0.55% on VDD at TT
(``runs/32-own-checks-on-final-layout.rst``).

Hand-off views
--------------

``make views`` writes the views from the routed database into
``build/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - Format
     - Corners
   * - Layout
     - GDSII
     -
   * - Abstract
     - LEF
     -
   * - Timing model
     - Liberty
     - SS and FF
   * - Netlist
     - Verilog
     -
   * - Parasitics
     - SPEF
     - one file per corner
   * - Constraints
     - SDC
     - functional and scan shift

The three power reports (``workload``, ``partial`` and ``idle``) are
recorded in ``runs/``. The SRAMs of the kit have only typical views, so
every figure that rests on them is an estimate. This applies to SRAM timing
in the Liberty models, SRAM power and IR drop. The state of sign-off and the
measured results are given in the README.
