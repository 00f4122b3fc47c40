Hand-off constraints and abstract read back
===========================================

The hand-off views include each mode's constraints resolved for the chip
(``bsc_func.sdc``, ``bsc_shift.sdc``): every port delay names the reference
register that the project's constraints chose on extracted wires. Until this
run nobody had read them back. ``make check-sdc`` now reads each one on the
hand-off netlist with the slow parasitics, in the open timer that sign-off
uses, and holds it to the project's own SDC of that mode on the same netlist:
the clocks, the number of timed setup and hold endpoints and the number of
failing ones must be equal, and the worst and total slack within 1 ps (the
project's SDC chooses its reference register afresh in each session).

Finding
-------

The first read-back, on the views of run 38, failed in the ``shift`` mode::

   MISS shift hold endpoints: project 292.0, hand-off 161.0
   MISS shift setup endpoints: project 292.0, hand-off 161.0
   MISS shift setup worst: project 3469.7, hand-off 9258.6

The ``func`` mode matched (30,033 setup and 29,366 hold endpoints, worst
+22.0 and +26.0 ps in both).

Cause: the router's session that wrote the hand-off constraints chose, in the
``shift`` mode, ``g_lane[2].u_lane.u_drain.stage2_word[11]`` (``clk``) and
``u_regs.hold_wdata[18]`` (``cfg_clk``) as reference registers. Both sit
behind clock gates. The mode holds the gates' test enable at 1, and the open
timer then passes no clock edge through the kit's gate: the two registers
have no clock arrival there (``-INF``), so every port delay that named them
timed nothing, 131 port endpoints in all. The project's SDC read afresh in
the open timer chooses ungated registers (``u_regs.u_req_sync.stage1`` and
``u_regs.u_ack_sync.q``). Sign-off reads the project's SDC, not the hand-off
one, so its figures were not affected; a chip that read the hand-off
``shift`` constraints would have left those ports untimed.

Fix
---

The mode sessions of ``make views`` now run in the open timer on the routed
DEF (``flow/views_sdc.tcl``), and stop with an error when a reference
register has no clock arrival in the mode. The corner sessions (parasitics,
timing models, abstract, netlist) are unchanged.

Commands::

   make views THREADS=3
   make check-sdc THREADS=2

Result
------

``make check-sdc`` on the new views passed. Project SDC against hand-off
SDC, hand-off netlist, slow corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup endpoints
     - Worst setup (ps)
     - Hold endpoints
     - Worst hold (ps)
   * - ``func``
     - 30,033 and 30,033
     - +22.0 and +22.0
     - 29,366 and 29,366
     - +26.0 and +26.0
   * - ``shift``
     - 292 and 292
     - +3,469.7 and +3,469.7
     - 292 and 292
     - +30.7 and +30.7

The new ``shift`` constraints name ``u_regs.u_req_sync.stage1`` (``clk``,
arrival 290 ps) and ``u_regs.u_ack_sync.q`` (``cfg_clk``, 170 ps), the
``func`` ones ``u_window.g_lane[2].tag_symbol[17][1]`` (275 ps) and
``u_regs.rdata_q[7]`` (167 ps). ``make check-views`` passed again on the new
views (``views: match the layout``). The 292 endpoints of the ``shift`` mode
are those that the open timer reaches under the mode's case analysis (see
run 42); sign-off times the gated registers of that mode itself.

As a bad input, a copy of the hand-off ``func`` constraints without the two
output delays of ``egr_valid`` (``SDC_HANDOFF_DIR`` pointing at the copy)
failed with ``MISS func setup endpoints: project 30033.0, hand-off 30032.0``
and make exited 2.

Abstract in a router
--------------------

No router had read the hand-off abstract. ``make check-abstract``
(``checks/abstract_route.tcl``) places it in a chip-level trial in the open
router: a die with a ring of at least 30 um around the block, one top-level
pin on the die's edge for each of the block's 319 signal pins, and global
and detailed routing on M2 to M7 with the abstract's obstructions in force.
It fails on any unrouted net, any router violation, or a router stop.

The first trial stopped with ``No access point for u_bsc/scan_en``: the
block's origin (30 um) was off the M7 tracks. The block's pins lie on its
own tracks, so its origin must sit where every layer's tracks repeat: the
least common multiple of the platform's pitches, 2.88 um in x and 8.64 um in
y. With the origin at (31.68, 34.56) um, all 319 nets routed with no
violation, in one minute on 2 threads::

   block origin: 31.68 34.56 um, die 270.72 x 209.52 um
   FIGURE abstract_pins 319
   FIGURE abstract_unrouted 0
   FIGURE abstract_route_violations 0

Bad inputs: the same trial with the block moved 16 nm off its grid
(``ORIGIN_SHIFT="0.016 0"``) stopped with ``MISS the router stopped:
DRT-0073``; and a first version of the script, whose top netlist named bus
bits as escaped scalars that did not link to the block's pins, reported
``MISS the router left 304 nets unrouted``. The integration notes now give
the placement grid.

Not covered
-----------

- The read-back is at the slow corner only, on the hand-off netlist and
  parasitics, not on the chip's own.
- The port delays are compared through their effect on slack and endpoint
  counts, not line by line.
- The abstract trial routes signals only, with the block unmirrored (R0);
  the supplies, a mirrored placement and routes over the block on M8 and M9
  were not tried.
