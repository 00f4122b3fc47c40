Release 2.0: the trial at 800 ps, judged at placement
=====================================================

The grade starts from release 1.2's patched sources, synthesized against
``constraints/bsc_1250_func.sdc`` (800 ps), and from release 1.0's
floorplan and flow. The flow now reads the grade's settings after release
1.0's (``FLOW_SETTINGS=flow/settings_1250.tcl``): the core is fixed at
203.04 x 136.08 um, every signal pin takes the layer and box of release
1.0's floorplan (``flow/pins_from_def.py``), and the 66 spare clusters of
release 1.1 (660 cells on its 15 by 10 grid) are placed after the chains
are stitched. Scan flops, clock gates, 5% OCV and the uncertainties are in
from the first trial. Each step below was taken only where the one before
left a placed path failing.

Class table
-----------

Worst setup slack in ps by class, at SS in ``func``, from
``checks/timing_classes.tcl`` with ``SPEF=placement`` (estimated wires,
ideal clocks, as the flow times a placement). The first column is release
1.0's routed layout of run 39 at 889 ps, the second release 1.0's placement
at 889 ps on the same script.

.. list-table::
   :header-rows: 1

   * - Class
     - Run 39, routed, 889 ps
     - Release 1.0 placed, 889 ps
     - 1: cells, 800 ps
     - 2: no full adder, no port buffer
     - 3: no full adder, port buffers without hold cells
     - 4: as 3, with the egress change
   * - multiply
     - 22.0
     - 23.8
     - -43.7
     - 24.5
     - 15.0
     - 27.7
   * - window
     - 27.8
     - 24.9
     - -47.8
     - 29.4
     - 25.8
     - 24.8
   * - port (east ready, or the worst port)
     - 31.9
     - 38.6
     - -24.5
     - 27.2
     - 10.4
     - 28.0
   * - SRAM read
     - 47.3
     - 79.5
     - 21.2
     - 29.4
     - 23.5
     - 30.8
   * - ingress
     - 52.5
     - 116.6
     - 100.4
     - 142.7
     - 132.0
     - 146.5
   * - lane
     - 65.6
     - 124.4
     - 111.9
     - 153.1
     - 129.6
     - 141.2
   * - registers
     - 67.6
     - 62.6
     - 38.5
     - 66.2
     - 66.3
     - 87.8
   * - drain
     - 77.9
     - 72.5
     - 27.2
     - 74.4
     - 59.1
     - 72.3
   * - decode
     - 80.6
     - 122.8
     - 63.1
     - 109.8
     - 100.0
     - 121.6
   * - egress (internal)
     - 95.1
     - 70.2
     - 36.1
     - 114.6
     - 129.6
     - 92.7
   * - crossing (register read)
     - 129.3
     - 237.4
     - 80.8
     - 133.8
     - 66.1
     - 123.9
   * - Flow's placed WNS
     - -
     - +23.0
     - -47.7
     - +24.5
     - +10.8
     - +24.9

Cells
-----

Trial 1 kept release 1.0's cell choice: every threshold in synthesis with
the flops in LVT, and the router's repair, which moved 17,760 cells to
another threshold (most flops to RVT, 7,075 of 9,643) and left 6.3% of the
synthesized cells in SLVT. Placed timing missed by 47.8 ps, 6% of the
period. The two worst classes were chains of full adders::

   _070587_/SN (FAx1_ASAP7_75t_SL)  delay 93.8  slew 115.0
   u_window.overrun_add[6]$_SDFF_PP0_/D     -47.8   slack (VIOLATED)

The full adder of the kit has one drive, and its sum output is slow into
any load, in every threshold. With the cell left out of synthesis
(``GRADE_DONT_USE = FAx1_ASAP7_75t_*``) the synthesized estimate went from
-114.3 to -74.8 ps and the cell area from 6,941 to 7,250 um2 (+4.4%), and
the multiplier and window passed at placement with 24.5 and 29.4 ps.

The port buffers were the other cause. ``buffer_ports`` takes the smallest
free buffer, which with the hold cells freed is ``HB1xp67``, and repair does
not size it again, so each east output carried 62 ps of delay cell::

   output5323/Y (HB1xp67_ASAP7_75t_SL)  61.6  218.6 ^ egr_data[11]   -24.2 slack

Trial 2 left the port buffers out and met every class, and its routed
layout met setup and hold in sign-off. Sign-off requires a buffer on every
port, though, and failed ``electrical/port_buffers`` on 18 ports; it also
failed ``clocks/port_skew`` there (52.9 ps at ``u_regs.write_rejected``
against 40 ps, 5% of 800 ps, 42 registers over). Trial 3 bars the hold cells
while the port buffers are placed (``port_buffer_dont_use``) and gets a
``BUFx2`` on each. It met at placement with 10.8 ps, ``egr_valid`` worst.

Leakage at TT, summed over the standard cells without activity: release
1.0 has 42 uW placed and 50 uW routed, the grade 79 uW placed and 99 uW
routed, with 10.8% SLVT against 5.8%. The 49 uW added is about 0.3 points of
the grade's 15.3 mW full load, against the 15% idle bar; the routed idle
ratio came out at 10.4% (run 56).

Placement
---------

No placed path at 800 ps is limited by distance between macros and its
logic, so release 1.0's macro and channel plan stays.

RTL
---

Trial 3 went on through routing. The flow's routed timing missed by 3.1 ps,
on ``egr_ready`` into the load mux of the egress output register, whose 95
flops were already SLVT; an ECO round (``7_eco``) took it to +2.1 ps on the
flow's extraction, too thin for the gap to sign-off. This is review finding
G1, and the plan's egress change went in as ``eco/g1250/rtl.patch``: a
two-entry output buffer whose read pointer is held in 12 copies, each
driving the selects of about eight output bits, so that ``egr_ready`` loads
14 flops instead of 97. The change was checked at placement before it was
committed (trial 4, ``openroad`` on the placed DEF at SS)::

   egr_ready   input   +33.3 ps  (trial 3: +24.0)   to u_egress.read_pointer[7]
   egr_data*   output  +29.4 ps  (trial 3: +22.8)   entry1[6] QN, INV, AO22x2, BUFx2
   egr_valid   output  +28.0 ps  (trial 3: +10.4)

With it the flow's routed timing met by 5.1 ps (run 56). The patch keeps
the port behaviour: the twelve locked bench runs give the same cycle counts
and figures as release 1.2 at 0.8 and 0.889 ns, the directed egress test
passes on both (``make egress-test``), and a miter of the old and new
module, with their clock gates taken as enables and ``test_enable`` low,
was proved equal at the ports from reset by PDR with open tools (not
committed; the proof holds data only while ``egr_valid`` is high, where the
interface defines it).

The register read (``core_rdata`` from the held address) had 123.9 ps at
placement and keeps its bound of one core period; no change was made for it
(G3).

Not run
-------

- Only the ``func`` mode at SS was tabled at placement. The other modes and
  corners were judged on the routed layout in run 56.
- The sign-off run on trial 2's routed layout was stopped after 24 checks,
  once it had failed the two items above. The ECO round on trial 3's layout
  was not signed off.
- The equivalence proof of the egress change is a one-off in a scratch
  folder; its patch is not among the project's formal tests.
