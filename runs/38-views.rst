Hand-off views and their check
==============================

The chip receives the abstract, timing models, GDS, netlist, parasitics,
constraints and the three power reports of the block, and places four copies
of it. We wrote them from the routed database of run 33 (flow of commit
01aa925, 55,316 placed cells), which was not rebuilt, and held them to the
layout with a new check.

Commands::

   make views
   make check-views

``make views`` now reruns only when the content of its inputs changes (the
routed database, the GDS, both mode constraints, ``flow/views.tcl`` and the
flow settings), like the layout stages. It takes five router sessions of 1.5
to 7 s each: one for each corner (SS, FF and TT) and one for each mode's
constraints. With its inputs unchanged it returns in under a second. It also
copies the three power reports, which it takes again in about 2 minutes only
when the activity, the layout or ``checks/power.tcl`` has changed.

Views
-----

All files are in ``build/pnr/views``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Size
   * - ``bsc.lef``
     - abstract, 207.36 x 140.40 um, 319 signal pins (198 on M4, 120 on M5,
       one on M7), VDD and VSS as 19 M7 straps each, obstructions over the die
       on M1 to M7
     - 52 kB
   * - ``bsc_slow.lib``, ``bsc_fast.lib``, ``bsc_typical.lib``
     - timing models at SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT (0.70 V,
       25 C), 319 pins with capacitance, VDD and VSS as supply pins
     - 0.76 to 0.78 MB
   * - ``bsc.gds``
     - the routed layout, with the SRAMs as references to empty cells
     - 79 MB
   * - ``bsc.v``
     - routed netlist, 8 SRAM instances, 9,559 scan flops in 16 chains
     - 10 MB
   * - ``bsc_slow.spef``, ``bsc_fast.spef``, ``bsc_typical.spef``
     - parasitics per corner, from the one set of extraction rules of the kit
     - 70 MB each
   * - ``bsc_func.sdc``, ``bsc_shift.sdc``
     - the functional and shift constraints as read on the routed layout at
       SS, with the port delays resolved to a reference register
     - 143 kB each
   * - ``power_workload.rpt``, ``power_partial.rpt``, ``power_idle.rpt``
     - power at TT on the routed layout, by group, each SRAM against its
       budget, totals
     - 3.6 kB each

The GDS holds the cells ``fakeram_256x128`` and ``fakeram7_256x32``, each
referenced four times and each without shapes or child cells. The chip merges
the SRAM layout under these names.

Changes from the previous views
-------------------------------

.. list-table::
   :header-rows: 1

   * - View
     - Before
     - Now
   * - Abstract
     - obstructions also on the six threshold-voltage layers (LVTN to SLVTP)
     - obstructions on M1 to M7 only, nothing on M8 or M9
   * - Constraints
     - one ``bsc.sdc``, functional mode without the port drivers
     - ``bsc_func.sdc`` and ``bsc_shift.sdc``, each with its drivers and loads
   * - Power reports
     - only in the build folder of the simulations, the timer's groups in W
     - copied into the views, with a summary in mW by group (clock tree,
       registers, logic), each SRAM with its budget, and the totals, SRAM
       figures marked as estimates
   * - Rebuild
     - on file dates
     - on content

The timing models are written from the functional constraints without the
driving cells, as before. Each model has:

.. list-table::
   :header-rows: 1

   * - Arc
     - Pins
     - Note
   * - setup against its clock
     - 143 inputs
     - ``rst_n`` and ``cfg_rst_n`` included, as a recovery check
   * - hold against its clock
     - 141 inputs
     - none on ``rst_n`` and ``cfg_rst_n``, whose removal check the
       constraints drop behind the synchronizers
   * - clock to output, early and late
     - 147 outputs
     -
   * - insertion delay, pulse width, period
     - ``clk``, ``cfg_clk``
     -
   * - none
     - 27 pins
     - ``scan_mode`` (held at 0 in operation), ``egr_tag[31]`` (constant) and
       the 25 unread inputs listed in the sign-off configuration

The model writer gives no leakage. From the ``idle`` report at TT, the block
leaks 1.093 mW: 0.062 mW in standard cells and 1.031 mW in the eight SRAMs
(0.129 mW each, an estimate from their typical views).

The models' clock-to-output arcs carry no derate, while their setup and hold
arcs already hold the block's 5% derates. The chip must therefore derate the
instance's delays like any cell, and must not add a check derate on it.

What check-views compares
-------------------------

``checks/check_views.py`` reads the views and the routed DEF and prints a
``MISS`` line for each of these that fails:

- the LEF's size against the DEF's die, and each LEF pin against the DEF pin of
  the same name in direction, use, layer and box, in both directions
- no LEF shape above M7 (the top layer of the limits), and an obstruction on
  each of M1 to M7
- the ports of the netlist against the LEF's signal pins and each model's
  pins, name and direction, every model pin with a capacitance, and the LEF's
  supply pins against each model's supply pins
- the SRAM instances in the netlist against the SRAM references in the GDS,
  and the SRAM cells of the GDS empty
- the three power reports present, with their summary, and the summary in
  agreement with the timer's own report and the budgets of the limits
- the setup and hold slack at every port, at SS and FF, on the model in a top
  of one instance against flat timing of the routed layout

Both timing sessions run in OpenROAD on the functional constraints, with the
port drivers and loads of the limits (BUFx2_ASAP7_75t_R, 5 fF). The flat
session reads the routed DEF with the views' SPEF. The model session reads the
model and the abstract, and adds to each port delay the arrival at the
reference register that the flat session's port delay counts from, because
the chip clocks its port registers at the block's mean arrival. The flat timer
takes that register's late arrival for setup and its early one for hold:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Early (ps)
     - Late (ps)
   * - ``clk``
     - SS
     - 234.8
     - 275.1
   * - ``clk``
     - FF
     - 138.3
     - 161.1
   * - ``cfg_clk``
     - SS
     - 144.9
     - 167.0
   * - ``cfg_clk``
     - FF
     - 88.4
     - 101.0

Results
-------

``make check-views`` passed (``views: match the layout``) in 1 minute 53
seconds. The abstract, netlist, models, GDS and power reports matched without
a miss. Of 634 port checks at each corner (setup and hold at 317 ports, the
clocks aside), 578 have a path both flat and on the model, 56 have none on
either (the 27 pins without arcs, and the hold of both resets), and none has a
path on one side only.

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest difference
     - Largest among unlisted checks
     - Checks over 5 ps, listed
   * - SS
     - ``rst_n`` setup, +236.1 ps
     - ``reg_wdata[18]`` hold, +4.6 ps
     - 5
   * - FF
     - ``rst_n`` setup, +139.1 ps
     - ``reg_wdata[18]`` hold, +4.8 ps
     - 4

A positive difference means that the model gives more slack than flat timing.
The listed checks, with their reasons as the script gives them:

- ``rst_n`` and ``cfg_rst_n`` setup (+236.1 and +142.9 ps at SS, +139.1 and
  +86.5 ps at FF). The block bounds the reset assertion with ``set_max_delay
  -ignore_clock_latency``, but the model's recovery arc has the synchronizer's
  clock arrival folded in, so the model gains that arrival. The chip should
  take the reset bound from the block's flat slack (471.0 ps at SS for
  ``rst_n``), not from the model.
- ``reg_wdata[0]`` setup and hold (-5.5 and +6.1 ps at SS). The port net
  carries 14.8 fF of wire, which the model lumps into the pin capacitance,
  where flat timing sees its resistance.
- ``egr_ready`` hold (-5.3 ps at SS, -2.2 ps at FF). The model's hold table
  gives 189.2 ps at the chip's slews, against the flat path's 183.8 ps to the
  egress flops. The model is pessimistic here. The cause was not traced
  further.

Every other check agrees within 5 ps, and every output within 1.5 ps. The whole
table is written to ``build/checks/views/port_slack.txt``.

The first comparison took the early arrival for output setup and the late
one for output hold, and kept the derates off the instance. The outputs then
differed by up to 21 ps at SS and 12 ps at FF. A path report of
``egr_valid`` showed that the flat timer takes the late arrival for setup and
the early one for hold, and the model's clock-to-output arcs matched the flat
paths without their derate. Both were corrected in one step, after which the
outputs agreed within 1.5 ps, so the two effects were not measured apart.

Failing demonstrations
----------------------

On a copy of the views with the abstract's ``clk`` pin moved one M5 track
(0.144 um) east by ``tests/faults/shifted_view_pin.py``, the check exited 1
with::

   MISS pin clk shapes differ: LEF only [('M5', (85680, 0, 85704, 84))], DEF only [('M5', (85536, 0, 85560, 84))]
   views: missed

On a copy with the hold arc of ``ing_smp_valid`` removed from the SS model, it
exited 1 with::

   MISS timing SS: ing_smp_valid hold slack is 75.1641 ps flat and inf ps on the model
   views: missed

Not checked
-----------

- The hand-off constraints are written, not read back. The flat session reads
  ``constraints/bsc_func.sdc`` and chose its own reference registers, which
  differ from those named in ``bsc_func.sdc`` and ``bsc_shift.sdc``.
- The TT model is compared to nothing, and there is no shift-mode model.
- The clock pins' insertion delay, pulse width and period arcs are not
  compared with flat timing.
- No router has read the abstract. Its obstructions cover the whole die on M1
  to M7, pins included, as the writer draws them.
- The SPEF of TT is not read back; those of SS and FF are, by the flat
  sessions.
- The scan chains in the netlist are counted, not traced (``make scan-shift``
  shifts them).
- The planted fault for this check was run by hand on a copy, not through the
  sign-off command.
