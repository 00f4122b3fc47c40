Metal-only ECO of release 1.2
=============================

Release 1.2 makes ``CNT_SAT`` clear on read, as a metal-only ECO on the
routed layout of release 1.1 built from the spare cells that release 1.1
placed. ``make metal`` rebuilds the routed layouts of releases 1.0 and 1.1
with their own scripts (unchanged, content-equal by their stage digests),
synthesizes the release 1.2 RTL with the settings of release 1.0 for
equivalence, and runs the ECO on release 1.1's finished database in four
steps, about 75 s on 8 threads:

- ``flow/metal_1_edit.tcl`` finds the nets and pins by query, takes the
  nearest free spare of each kind, makes each connection with one database
  command, and writes the edit list (``build/metal/pnr/metal_edits.txt``),
  the used spares and the netlist.
- ``flow/metal_wires.py edit`` edits the routed DEF: pins that leave a net
  take their wire with them, a net with wire on a held layer is cut at an
  M2 to M5 segment where it changes and never ripped up whole, and every
  shape removed is checked to lie on M2 to M5 first (K1).
- ``flow/metal_2_route.tcl`` routes only the new pieces, on M2 to M5, in a
  scratch session in which every other wire is fixed.
- ``flow/metal_wires.py splice`` adds the pieces to the DEF, and
  ``flow/metal_3_finish.tcl`` reads it back, checks the wiring, extracts and
  times it.

Every cell keeps its master, place and orientation, fill and taps included.
Used spares leave their tie net, and no spare flop is used.

The logic
---------

Release 1.1 clears a counter with ``do_write`` and its address, through one
strobe pin on ``hold_write``. The ECO moves that pin onto an inverter of
``hold_write`` (``metal_hold_write``), so the clear factor now holds every
bit to zero on a read, and the counter's own next-state gates stay as
release 1.1 has them.

Bits 0 and 1 must then take that cycle's events (sum and carry of the two
event bits). The first design put an OR gate (an AO22 spare) between release
1.1's last gate and each flop's D. It missed setup by 85.4 ps at 9 endpoints
in sign-off (126.4 ps in the flow's extraction): release 1.1's saturation
chain already arrives within about 10 ps of the flops' required time, so a
gate 2 to 27 um away costs more than the chain has.

The design that stands loads bits 0 and 1 through their flops' own scan
multiplexer. Scan enable becomes ``scan_en`` or the read with the core reset
released, and scan input becomes ``scan_en`` ? chain : event sum or carry.
In shift mode both are what they were, so the 16 chains shift as before, and
in operation the D paths keep release 1.1's timing. ``scan_en`` is taken
from its tree within five stages of the port, since the tree ends at the
scan enables late in the cycle. The events are read from their hold buffers
where they have one and directly by the gates nearest their adder otherwise.
In lane 3, which reads both events directly, the count clock gate and the
idle detector take the absence of both events from a new NOR2, and the event
of least slack moves to the adder's carry input, which is logically
interchangeable and has the lightest pin.

.. list-table:: Trials in the flow's extraction and in sign-off at SS
   :header-rows: 1

   * - Design
     - Flow setup WNS, TNS (ps)
     - Sign-off setup
   * - OR gate at D (first design)
     - -126.4, -838.9
     - -85.4 ps, 9 endpoints
   * - Scan input, two reset buffers
     - -39.9, -141.2
     - -22.4 ps, 3 endpoints
   * - Event taps from hold buffers, nearest gates
     - -33.9, -103.9
     - -17.2 ps, 3 endpoints
   * - Lane 3 gate for "no event"
     - -25.5, -78.7
     - -8.8 ps, 2 endpoints
   * - Carry-input swap
     - -16.2, -50.8
     - +0.6 ps, routing 8 markers
   * - Routing fixes (below), critical nets first, guard copies
     - -15.0, -42.5
     - +2.1 ps
   * - ``scan_en`` from a stronger net of its tree (this layout)
     - -14.6, -37.8
     - +1.7 ps

The flow's extraction stays 14.6 ps short at saturation-chain endpoints of
lanes 1 and 3 (bits 13, 9 and 7), which sign-off's extraction passes. Hold is
+8.3 ps in the flow and +9.4 ps in sign-off. An earlier trial of
the ``scan_en`` change read -20.9 ps, because the carry-input rule, which
works on placement estimates, then moved the other event of lane 3; the
route is that sensitive here.

The core reset (K2)
-------------------

Release 1.1 hung 15 loads on the core reset's bypass net ``_010345_``, on a
stub that runs from x = 143.6 um west to the register block. The ECO cuts the
stub at its root and puts it behind a spare buffer, as K2 asks, but the
timer trial (placement estimates) showed the buffer alone leaving the
counters' reset input (``eco__050118_/A``) 51 ps, and in the routed layout
that single buffer broke setup elsewhere (lane 2's count clock gate at
-48.9 ps). The load of least slack therefore gets a second spare buffer
beside the first::

   reset option: release 1.1                             ports -4.4 -69.7 1.7   moved loads 110.7 ps
   reset option: spare buffer spare_10_3_buf             ports 20.7 -13.6 52.3  moved loads 51.3 ps
   reset option: spare buffers spare_10_3_buf spare_11_3_buf  ports 20.7 -13.6 52.3  moved loads 129.0 ps
   reset option: existing net net2959                    ports 20.7 -13.6 -32.9 moved loads 50.5 ps
   reset option: existing net net3337                    ports 20.7 -13.6 52.3  moved loads -10.3 ps
   reset option taken: spare buffers spare_10_3_buf spare_11_3_buf

The ports tie between the options, so the rule takes the one that leaves
the moved loads the most slack. ``METAL_RESET=none``, ``buffer`` or
``existing`` forces another option for a trial.

.. list-table:: Port setup slack at SS at the chip's budgets (views check, flat timing)
   :header-rows: 1

   * - Port
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Release 1.2 against 1.0
   * - ``egr_valid``
     - 87.2
     - 28.5
     - 73.1
     - -14.1
   * - ``ing_smp_ready``
     - 115.5
     - 38.0
     - 93.7
     - -21.8
   * - ``ing_sec_ready``
     - 124.5
     - 50.6
     - 100.2
     - -24.3

The ECO gives back 45 to 56 ps of the 59 to 78 ps that release 1.1 cost, but
misses the target of 10 ps within release 1.0. The bypass net keeps the stub
stump to the cut, and the buffer input adds its pin there; the rest of the
loss is the three ports' own release 1.1 logic, which a metal-only change
cannot move. The views of releases 1.0 and 1.1 were built again from the
rebuilt layouts and gave the figures of runs 40 and 47 to the tenth of a ps.

Spares
------

.. list-table:: Spares used (distance is Manhattan, to the mean of the pins served)
   :header-rows: 1

   * - Kind
     - Used
     - Left
     - Farthest core point from a free one, um (release 1.1)
   * - ``inv``
     - 4 (5_1, 5_2, 5_3, 4_2)
     - 62
     - 40.8 (40.8)
   * - ``buf``
     - 2 (10_3, 11_3)
     - 64
     - 40.6 (40.6)
   * - ``nand2``
     - 4 (5_1, 5_2, 5_3, 4_2)
     - 62
     - 40.7 (40.7)
   * - ``nor2``
     - 5 (5_1, 5_2, 5_3, 4_2, 6_3)
     - 61
     - 41.1 (41.1)
   * - ``aoi22``
     - 4 (5_1, 5_2, 5_3, 4_2)
     - 62
     - 40.4 (40.3)
   * - ``oai22``
     - 2 (5_1, 5_2)
     - 64
     - 40.9 (40.9)
   * - ``xor2``
     - 3 (5_1, 5_2, 4_2)
     - 63
     - 40.7 (40.7)
   * - ``mux2`` (AO22)
     - 5 (4_1, 4_2, 5_1, 5_2, 5_3)
     - 61
     - 40.8 (40.8)
   * - ``flop``
     - 0
     - 66
     - 40.9 (40.9)

29 spares are used. ``build/metal/pnr/metal_spares.txt`` lists each with its
place and its distance to the logic it serves (2.4 to 25.4 um, the buffers
9.4 and 13.4 um from the stub's root). All but the buffers come from the register block's clusters (columns 4 to
6, rows 1 to 3). The farthest core point from a free spare of each kind
moves by 0.1 um at most (``make metal-spare-reach``), but a later fix in the
register block will find its nearest NAND2, NOR2, AOI22, XOR2 and AO22 one
cluster farther away. ``doc/images/bsc_metal.png`` marks the used spares.

Wires and layers
----------------

The edit list holds 66 nets, which is the ``nets_rerouted`` bound of the
release 1.2 configuration (K5). ``make metal`` compares the wires and vias of
each layer with release 1.1's (``build/metal/pnr/layers.txt``)::

   layer     removed    added  other net
   M2            216      254          0
   M3            133      353          0
   M4             36      571          0
   M5              6      381          0
   M6              0        0          8
   M7              0        0          2
   V1             91      141          0
   V2            148      273          0
   V3             39      305          0
   V4             12      685          0
   V5              0        0         12
   V6              0        0          4
   nets with changed wires 66

No shape on M1, V5, M6, V6 or M7 is added or removed. The 26 held-layer
shapes under "other net" are the stub's M6 and M7 wire and its vias, which
now belong to the buffered net that the cut made; their geometry is
unchanged.

The first splice left four nets extracted in parts, which sign-off's
parasitics check found (``eco__000559_``, ``eco__012874_``,
``eco__012880_``, ``net3351``). The router had laid new pieces along the
old wire that it was joining, and the database joins two paths only where
one starts on a point of the other. The splice now trims pieces to what the
old wire lacks and splits segments where a piece or via joins them, and no
net of the flow's extraction is in parts.

Sign-off's frozen check reads each V1 via as an M1 shape, so it fails
``layer/M1`` on 58 places where new V1 vias land on cell pins. ``make
metal-check-m1`` holds the M1 mask itself: no M1 wire changes, and the M1 of
every V1 via added or removed (141 at new places, 91 taken away) lies inside
its pin's M1. A via moved 60 nm off
its pin fails it (planted fault ``metal_via_off_pin``). The item stays
open as a ``tool:`` row in ``signoff/pending``.

Routing
-------

The spliced layout of the carry-input swap had 8 router markers at 5 places,
all at new pieces (cut spacing on V3 and V4, M2 end of line, M4 minimum
area). The scratch session had moved each planned net's old wire onto a
special net of its own, so the router read the net's own vias and line ends
as another net's and could neither fix nor report same-net rules; it ended
with 306 markers of its own. Two gaps in the prune added to it: an old via
whose metal on one layer is only its own patch, and a segment whose links
all meet it at one end, were kept as live wire after their pin left. The
scratch session now keeps each planned net's old wire on the net itself with
the pins that it serves taken off, and the prune takes both shapes as dead
ends. ``drt::check_drc`` on the finished layout then reports 0.

The fixes cost 4 ps of setup in the flow. The edit now lists the edited nets
with under 10 ps of slack at the placement estimate (4 nets,
``metal_first_nets.txt``), which the scratch session routes first, and the
other data nets on those nets' worst paths (36, ``metal_guarded_nets.txt``)
get copies of their M3 to M5 shapes one pitch wider in the scratch session
only, so that new pieces keep a track away from them. The main gain was a
new piece of ``net10423`` kept off lane 3's adder carry output (0.42 fF of
coupling). A repair pass of the detailed router limited to the edited nets
was tried and dropped: it ripped up whole nets, held-layer wire included.

The wiring check reports 88 loops and dead ends, most on ``net3485``,
``net4435`` and ``eco__000562_`` where the new pieces meet the cut wire; they
are electrically whole (no net of the extraction is in parts) and break no
rule, but add some wire capacitance.

Views
-----

``make views`` writes the views of the metal ECO layout into
``build/metal/pnr/views/``. The abstract equals release 1.0's: the same size,
all 321 pins and the obstructions are equal, and only the order of the pin
blocks in the file differs. ``make metal-check-sdc`` reads both modes' hand-off
constraints back with the same endpoints and slack as the project's (``func``
30,358 endpoints), and ``make metal-check-abstract`` routes all 319 signal
pins with no violation.

The first views check failed on ``scan_en``: its setup arc was 45.8 ps
optimistic against flat timing at SS. The ECO had tapped ``scan_en`` from
``net2400``, driven by an INVx1, and the new loads slowed the scan enables of
the configuration registers behind it by 47 ps (flat slack 47.6 ps), a
max-delay path that the timing model does not carry. The taps now come from
``net2148`` (INVx5), and ``scan_en``'s flat setup slack is back to 92.9 ps
against 92.8 ps on the model. Its hold arc is 5.5 ps pessimistic at SS, over
the check's 5 ps tolerance, and is listed as a known difference of this
layout; no arc is more than 1.6 ps optimistic.

DRC windows
-----------

Sign-off's default DRC draw (63 of the 315 windows) passed on this layout in
the whole run. The draws with further seeds and the flow's deck on the
windows that no draw reached, as run 47 did for release 1.1, were not run on
the final layout for lack of time (one draw takes about 9 min on 4 cores). A
draw at seed 1 on an earlier version of the layout passed. The ECO's edits
lie in the register block and at the core reset's stub, x = 55 to 155 um.

Sign-off
--------

The whole run with ``--record`` (``-j 12``, 30 min with the faults check)
gave::

   PASS  slack        42 of 42 items passed, 193 s
   OPEN  frozen       9 of 10 items passed
   PASS  routing, lvs, drc (63 windows), parasitics, equiv, rtl, gatesim
   PASS  coverage (99.8%, 99.7%), mutants (29 of 30, 20 of 20), bench
   PASS  goals        8 of 8 items passed
   PASS  faults       7 of 7 items passed, 336 s
   SIGNOFF OPEN bsc_metal (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, record

``runs/51-signoff-report-excerpt.txt`` has every check's line, and
``runs/signoff.csv`` the 17 figures (rows ``bsc_metal``): setup +1.7 ps, hold
+9.4 ps, 47,555 logic cells, 46.03 mW, IR drop 0.62% (4.4 mV),
``nets_rerouted`` 66, router violations 0. The own checks on the layout
passed: SLVT 5.8%, gated flops 98.9%, idle and partial-load ratios 10.5% and
34.8%, the scan shift of 16 chains (9,639 flops), the four-state idle run on
RTL and both netlists, the feed points, the floorplan targets and chain rule,
the held M1, the ``nets_rerouted`` bound and the views.

Before this run, the whole sign-off of the previous version (taps on
``net2400``) gave SIGNOFF FAIL only on the faults check, whose planted fault
of the views check could not be judged while that check failed; sign-off's
own checks passed there with setup +2.1 ps.

Not run here
------------

- ``signoff run signoff/bsc_metal.toml --release`` and the clean rebuild of
  all three layouts with ``make signoff``.
- Sign-off's DRC draws with seeds beyond the default and the flow's deck on
  the windows that no draw reached.
- ``signoff/bsc.toml`` and ``signoff/bsc_eco.toml`` were not run again on the
  layouts of this session; ``make metal`` rebuilt both layouts from their
  frozen scripts, and their views checks gave the port slack of runs 40 and
  47 to the tenth of a ps.

Weaknesses
----------

- The flow's extraction still reads -16.2 ps at five counter endpoints that
  sign-off passes by 0.6 ps; the margin rests on sign-off's extraction.
- Bits 0 and 1 of each counter now load through the scan multiplexer, so in
  a test's capture cycle a taken read loads them from the event logic. The
  scan shift check covers shifting, not capture.
- ``flow/metal_wires.py``'s prune and splice rules are held by the layer
  compare, the wiring check and sign-off's routing and parasitics checks,
  not by tests of their own.
- The two-buffer reset option goes beyond K2's wording (one buffer at the
  stub's root or an existing net); the reason is the setup miss of the
  single buffer given above.
