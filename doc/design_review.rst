Design review
=============

The plan of the combiner was reviewed before any design work, against the
requirements alone. The review worked concrete cases through the plan step by
step and kept only faults it could show with a failing case. We fixed the
plan for every finding and eased no requirement.

Bench runs are named by their ``+test`` value. Runs marked physical are
synthesis, placement, power and IR drop runs, which are recorded in
``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lane 0 takes streams S0 and S1. D3 (S0, symbol 4) is decoded while D2
       (S1, symbol 3) streams and ends symbol 3 at once, so most of S1's
       samples for PRBs 0 to 9 are dropped as late.
     - high
     - End events take effect in sample order, once the samples before the
       descriptor have passed I3. A PRB drains only after its last
       write-back.
     - Run ``window`` (D1 to D3 order and a count-0 marker behind a data
       section, with 1, 2 and 4 lanes)
   * - R2
     - The first descriptor of a new slot is matched against the old map and
       fetches its first weight from the old page while the old slot's last
       section streams.
     - high
     - The descriptor that opens a slot is held in I1, unmatched and without
       a fetch, until the commit has applied. This costs one bubble per slot
       boundary.
     - Runs ``swap`` and ``config`` (new-slot descriptor offered behind the
       last section, changed map entry and page)
   * - R3
     - With a commit armed, a stream sends only part of the band and no
       count-0 section. The new-slot descriptor waits for the swap, the swap
       for the drain, and the drain for that descriptor.
     - high
     - The held descriptor ends the old symbol for every stream once the
       samples before it have passed I3, ahead of the swap.
     - Run ``window`` (armed commit, partial band, no end marker)
   * - R4
     - With egress held, a commit removes lane 3's streams and changes lane
       1's shift. The swap lands with drained words still in flight, which
       are lost, repeated or shifted by the new value.
     - high
     - Each drained word carries its shift, beam ID, symbol and PRB. The
       swap waits until every drained word has left egress, and a lane gate
       closes only when the lane holds no work.
     - Run ``swap`` (four beams to two, ``egr_ready`` low across the
       boundary)
   * - R5
     - A core reset in mid-section discards accepted samples and
       descriptors. A source that carries on pairs later samples with the
       wrong descriptors for good.
     - high
     - The west source shares the core reset and restarts both streams at a
       section boundary (Function, Resets).
     - Run ``core_reset``
   * - R6
     - Closed clock gates hide a core reset from ``egr_valid``, the drain
       FIFOs and the counters, and leave the map X after power-up. A ready
       flip-flop stays high through the first edge after the reset and
       accepts a transfer.
     - high
     - The synchronized reset is ORed into every gate enable above a reset
       flip-flop, and each reset lasts at least 4 cycles. Each ready,
       ``egr_valid`` and ``reg_ack`` is ANDed with its domain's synchronized
       reset.
     - Runs ``core_reset`` (reset just before an edge during a transfer) and
       ``cfg_reset``, and the four-state simulation from power-up
   * - R7
     - If ``egr_ready`` only reaches a flip-flop, the output register repeats
       or loses a word when ready changes.
     - medium
     - ``egr_ready`` selects the load of the 97 ungated egress flip-flops
       through a buffer tree and a 2:1 mux. The skid entry and the arbiter
       use a registered copy.
     - Runs ``random`` (random ``egr_ready``) and ``swap``, with each beam's
       words compared in order, and the ``egr_ready`` path in placement
       timing (physical)
   * - R8
     - With the read on the even sample, a 3-cycle gap before the odd sample
       puts the write-back 6 cycles after the read. A forwarding mux would
       never be selected.
     - medium
     - The even product waits in a register and the odd sample triggers the
       read, which gives 3 or 4 cycles for any gap. There is no forwarding
       path.
     - Runs ``random`` (gaps of 1 to 5 cycles inside pairs), with the RTL
       assertions on the read-to-write bound and on no read meeting a
       pending write of the same word
   * - R9
     - With 40-PRB sections a stream needs slots that are still draining,
       which gives 88.9%. With one full-carrier section per stream every
       lane overruns.
     - medium
     - Sections of at most 20 PRBs in the source order (Interface, Source
       order). The throughput run uses 13-PRB sections.
     - Run ``throughput`` (goal at least 90%) and run ``errors`` (overrun
       with full-carrier sections)
   * - R10
     - The kit's SRAM models OR each write into the word and give X after an
       idle cycle. A first contribution keeps X bits, and a reloaded weight
       reads as the OR of old and new.
     - medium
     - Plain-write models of both macros, used in every simulation and in
       sign-off. Read data is used only in the cycle after the read.
     - Every bench run on RTL and netlists, and run ``config`` (weights
       reloaded between slots)
   * - R11
     - The estimates give 37,500 logic cells at 4 lanes and 45,300 at 5, so
       the lane rule picks 5 lanes, which the drawn floorplan cannot hold.
     - high
     - The estimates are corrected to the first synthesis, and the floorplan
       script derives the outline and channels from ``LANES``, with an odd
       lane in a channel of its own.
     - Cell count of the first synthesis (physical), and the floorplan check
       on the placed design at the chosen ``LANES``
   * - R12
     - The kit's Liberty charges 1.345 pJ per SRAM clock edge whatever the
       chip enable does. That is 3.0 mW per macro against 1.5 mW for a
       weight SRAM, at idle as at full load.
     - high
     - Each SRAM wrapper gates the macro clock with its access enable. IR
       drop takes each SRAM's Liberty power plus its budget.
     - SRAM power in the three power runs, and the IR drop run (physical)
   * - R13
     - With undefined traffic, a back-to-back partial run reads 50% of full
       load from shared logic alone. A full-load run at 94% lets a design
       with 20% idle power read 14.8%.
     - high
     - Full load is eight streams at 65% of cycles, partial four streams at
       the same rate per stream, idle no sections. Back-to-back traffic is
       for the throughput figure only.
     - Runs ``workload``, ``partial`` and ``idle``, and the power ratio
       script on the routed database (physical)
   * - R14
     - The stage budget left out the 97 ps clock to output and 36 ps setup of
       SDFHx1 at SS. A stage filled to 800 ps misses by about 110 ps.
     - high
     - The budget is about 690 ps per internal stage and 660 ps at port
       registers (specification, Sizes and margins), and the pipeline is
       split to it.
     - Placement timing at SS within 5% of the period (physical)

Second review
-------------

The fixed plan was reviewed again in the same way. The second review found
five faults in the source order and the configuration rules. Their fixes are
written into the interface document (Section descriptor, Source order) and
the specification (Function).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With unequal section sizes (A in 20-PRB, B in 10-PRB sections),
       round-robin order lets A run more than 40 PRBs ahead of B. A legal
       source loses data.
     - high
     - The next section comes from the stream whose next section has the
       lowest symbol, then start PRB, then stream index, with at most 20
       PRBs a section. No stream then runs more than 20 PRBs ahead.
     - Run ``window`` (unequal section sizes) and the ``random`` runs
       (unequal and sparse sections)
   * - S2
     - A commit that changes only a setting also swaps the weight pages and
       brings back old or uninitialized weights.
     - high
     - ``COMMIT[0]`` selects the page swap. With it clear only the settings
       change.
     - Run ``config``
   * - S3
     - An unmapped section with another slot number ends the symbol and
       applies an armed swap in mid-slot.
     - high
     - A descriptor is looked up in the active map and, while a commit is
       armed, in the pending map before slot detection. One found in
       neither is dropped with no other effect.
     - Run ``config``
   * - S4
     - A commit pending across a core reset arms a swap on the cleared
       settings. Every reload write is then rejected, and no mapped
       descriptor can arrive to apply the swap.
     - high
     - Between a core reset and the first descriptor found in a map, a
       commit is applied at once.
     - Run ``core_reset``
   * - S5
     - Two consecutive active slots can carry the same slot number, so the
       boundary between them is not seen.
     - high
     - Descriptor bit 53 is a slot toggle that the source inverts for each
       new slot in which it sends sections. The boundary is detected from
       it.
     - Run ``config``

Closure review
--------------

The signed-off layout was reviewed for what a chip team would still ask
before accepting it. These findings changed a test or a record. None changed
the RTL, the outline or the pins.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - C1
     - The locked planned size was 100,000 cells, twice the specification's
       50,000, so the size bar allowed 150,000 cells.
     - low
     - The limits now plan 50,000 cells (bar 75,000) and hold the die area
       at the frozen outline. The design has 47,322 cells.
     - Sign-off size and goals checks (run 39)
   * - C2
     - A reset synchronizer one stage shorter passed every run, so the reset
       release latency that the chip's reset sequencer needs was not held.
     - medium
     - The interface document states the release edges of the west readies
       and of ``reg_ack``, and the bench checks both cycle-exactly.
     - Runs ``core_reset`` and ``cfg_reset`` (run 34)
   * - C3
     - A PRB that completes one cycle late, or a drain that starts one
       cycle late from idle, passed every run, because no run checked the
       completion latency.
     - medium
     - The interface document states 14 cycles from the completing sample
       to the first egress word, and the ``window`` run checks it on two
       timed PRBs.
     - Run ``window`` (run 34)
   * - C4
     - A mutant that sets lane 3's drained flags on a stream clear was taken
       as redundant by reading the RTL alone.
     - low
     - Open tools prove it equal to the original at the ports of
       ``bsc_window``, on copies whose clock gates are rewritten as enables
       (a rewrite that seven bench runs hold to the RTL). The equivalence
       checker still gives no answer on it.
     - ``make prove-mutant28``, ``make bench-gate-rewrite`` (run 41)
   * - C5
     - A weight SRAM enable stuck at 1 changes only power, and the bench may
       not watch inside the design.
     - low
     - The four-state idle run fails when any SRAM is enabled in its quiet
       window, and a planted fault holds that check to it.
     - ``make fourstate``, fault ``weight_ram_enabled`` (run 37)
   * - C6
     - The sign-off DRC ran on 63 of the die's 315 windows, drawn toward the
       busiest ones.
     - medium
     - Seventy-six further sign-off draws reached 274 of the windows, all
       clean. The other 41 are checked with the flow's deck on cuts of the
       layout, with no marker outside the stock rules.
     - Runs 36 and 44 (``make drc-rest``; sign-off's own DRC has not run on
       those 41)
   * - C7
     - The own checks had each been seen failing only by hand, so a later
       change could leave a check that passes everything.
     - medium
     - Each own check that runs in minutes is a planted fault of the
       sign-off configuration, and the rest are listed with their reasons.
     - Sign-off faults check (run 37)
   * - C8
     - The abstract covered six threshold-voltage layers, the hand-off had
       no shift-mode constraints or grouped power reports, and nothing held
       the views to the layout.
     - medium
     - ``make views`` writes the full set, and ``make check-views`` holds
       the abstract, models, netlist, GDS and power reports to the layout.
     - ``make check-views``, fault ``view_pin_shifted`` (run 38)
   * - C9
     - The project's own shift-mode timing report reached only the
       registers behind no clock gate.
     - low
     - The report leaves ``scan_en`` free and holds the scan flops' SE pins,
       so the clock gates pass their edge and every register is listed.
     - ``make timing-classes`` (run 42)
   * - C10
     - The hand-off ``shift`` constraints named reference registers behind
       clock gates, which the open timer leaves unclocked under the mode's
       test enable, so 131 port endpoints were untimed for a chip reading
       them. Nothing had read the hand-off constraints back.
     - medium
     - The mode constraints are written in the open timer, which checks
       that each reference register is clocked, and ``make check-sdc`` holds
       them to the project's constraints.
     - ``make check-sdc``, fault ``handoff_sdc_port_untimed`` (run 43)
   * - C11
     - No router had read the abstract.
     - medium
     - A chip-level trial routes all 319 signal pins with no violation, and
       the integration notes give the placement grid (2.88 by 8.64 um) that
       keeps the pins on the chip's tracks.
     - ``make check-abstract``, fault ``abstract_off_grid`` (run 43)

Release 1.1 review
------------------

The plan of release 1.1 (per-lane saturation counters made as a functional
ECO on the routed layout of release 1.0, with spare cells) was reviewed in
the same way before the patch was written. Five findings, all taken into the
plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Placement of the frozen check compares only the base's own cells, so
       new counter cells and spares never show as changes, and an exception
       that matches no change fails the check. One reason string cannot
       carry one reason per group either.
     - high
     - The frozen table lists only the base cells that the ECO removes or
       moves, under one reason, generated from the ECO record and held to
       it by ``make check-eco-frozen``. Goals bound both counts.
     - ECO sign-off frozen and goals checks (234 removed, 0 moved, run 47)
   * - E2
     - Behind the existing counter clock gate, whose enable has no
       saturation term, a lane that saturates with no other counter event
       gets no clock edge and reads 0. A new gate that is not copied leaves
       the new flops unclocked.
     - high
     - Each counter and the event registers have their own gate, whose
       enable cone is copied with the data cones, and each new gate hangs
       on a base clock branch chosen for its registers' arrival.
     - Bench run with saturations as a lane's only counter events on RTL
       and both netlists, equivalence against the patched synthesis (run
       47)
   * - E3
     - Hold buffers added after detailed routing are never routed, and new
       sinks on a base clock leaf cost the base flops on that leaf hold
       margin (9.4 ps at release 1.0) without repair.
     - high
     - The ECO ends in the flow's routed repair round: fill out,
       incremental global route, setup and hold repair of the whole design
       at SS and FF, legalization with base cells locked, the changed nets
       rerouted, fill.
     - ECO sign-off timing, LVS and routing checks, worst endpoints by
       class before and after (runs 46 and 47)
   * - E4
     - The floorplan and scan check requires every scan flop on a chain,
       and the stage's constraint check lists the spare flops' tied clock
       pins as unclocked.
     - medium
     - The own checks and the stage exempt the spare instances by name, and
       fail when the pattern matches nothing or a spare is chained or
       clocked.
     - ``make eco-own-checks``, faults ``eco_flop_unchained`` and
       ``eco_scan_chain_cut`` (run 47)
   * - E5
     - The new ``clk`` flops beside the counters lie among chain 15's
       ``cfg_clk`` flops, so nearest-chain stitching puts core flops on the
       configuration chain; all on chain 0 make it 11% longer.
     - high
     - New flops join only core chains 0 to 14, behind the nearest chain
       flop of a chain that has grown by fewer than 20.
     - Scan shift through all 16 chains of the ECO netlist, chain table of
       the integration notes (run 46)

Release 1.2 review
------------------

The plan of release 1.2 (clear-on-read saturation counters made as a
metal-only ECO on the routed layout of release 1.1, from its spare cells)
has five findings, all taken into the plan before the ECO script was
written. A sixth (K6) came from the release's own sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The core reset's bypass net changes, and it has wires on M6 and M7
       from release 1.1's reroute. Ripping it up and routing it again on
       M2 to M5 deletes held shapes and slows the port paths that the
       change should recover.
     - high
     - A changed net with wires on a held layer is cut at an M2 to M5
       segment, only the new pieces are routed, and every shape that the
       script removes is checked to lie on M2 to M5 first.
     - Per-layer compare of wires and vias between releases 1.1 and 1.2
       (``make metal``, no held-layer shape added or removed), the frozen
       check of the release 1.2 sign-off with M1, V5, M6, V6 and M7 held,
       and ``make metal-check-m1`` for the V1 vias on M1 pins (run 51)
   * - K2
     - A buffer beside the three enables leaves the stub wire on the bypass
       net and gives back only about 10 ps of the 49 to 68 ps lost.
     - low
     - The enables leave the stub, behind the spare buffer nearest its root
       or on an existing core-reset net of the same polarity, chosen in the
       timer on the three port paths first, and the stub is cut.
     - Port slack of ``egr_valid``, ``ing_smp_ready`` and ``ing_sec_ready``
       at the chip's budgets in releases 1.0, 1.1 and 1.2 from the views
       check of each layout (run 51)
   * - K3
     - The configuration-reset rule for a ``CNT_SAT`` read was stated in
       internal terms, and a reset 0.5 ns after the request is taken loses
       the count although the rule said it was kept.
     - low
     - The rule is given at the ports: a ``cfg_rst_n`` assertion from the
       ``cfg_clk`` cycle after the request is taken up to ``reg_ack`` loses
       the read's count; only a reset in the taking cycle has a free
       outcome.
     - Directed bench runs with the configuration reset in the first cycle
       after the request is taken and in the cycle before ``reg_ack``
   * - K4
     - "Only spare cells change connections" forbids the plan's own edits,
       which move base-cell pins onto the buffer's output and onto new
       next-state logic.
     - low
     - Base cells keep masters and places while some of their pins move to
       new nets; spares are brought into use by cutting their ties.
     - Frozen check keeping base layers, with cells added, removed, moved
       and resized bounded at 0 (run 51)
   * - K5
     - A ``nets_rerouted`` bound taken from the run that it judges passes
       whatever the router did.
     - low
     - The bound is the number of nets in the ECO script's edit list,
       written before any wire is touched.
     - The ``nets_rerouted`` goal of ``signoff/bsc_metal.toml``, generated
       by ``eco/metal_goal.py`` and held by ``make check-metal-goal``, which
       fails on a bound raised by one
   * - K6
     - A used spare's output pin has no via, so joining it to its net lands a
       new V1 via on the pin's M1. The frozen check counts a via as a shape
       of both layers that it joins, so the 58 new V1 vias read as M1
       changes and ``layer/M1`` fails, although no M1 wire changes. No
       metal ECO that uses a spare can pass that item.
     - high
     - The item stays open as the ``tool:`` row
       ``bsc_metal:frozen:layer/M1``, the project's own M1 mask check
       stands in, and release 1.2 is released with the row open and
       ``bsc_metal`` not signed off. M1 stays in the frozen table (G2).
     - Frozen check of the release 1.2 sign-off runs (runs 51 to 53, the
       same 58 places each time), and ``make metal-check-m1``, which passes
       on the layout and fails on the planted fault ``metal_via_off_pin``
       (a V1 via moved 60 nm off its pin)

Release 2.0 review
------------------

The plan of release 2.0 (the 1.25 GHz speed grade, a new implementation
from synthesis with the abstract of release 1.2) has five findings, all
taken into the plan, each with the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - With a two-entry output buffer whose one read pointer drives the 97
       output selects, an output leaves at clock to output plus the fan-out
       tree, the select and the pin load. Only 98 ps of the 195 ps remain
       after clock to output, so the outputs would miss by about 80 ps, worse
       than the ready path that the change was meant to fix.
     - high
     - The read pointer is kept in 12 copies beside the east pins, each
       driving the selects of about eight output bits with no buffer.
       ``egr_ready`` loads only the copies and the port valid, and an output
       leaves through one select. Both paths were checked in the timer at
       placement before the change was committed.
     - At placement, ``egr_ready`` +33.3 ps and the outputs +29.4 ps, against
       +24.0 and +22.8 ps without the change, whose routed layout missed
       ``egr_ready`` by 3.1 ps (run 55). In sign-off, setup at SS +8.5 ps on
       ``egr_ready``, output setup +41.4 ps and output hold +44.2 ps at FF
       (run 56); worst port slack per group in ``make g1250-check-views``.
       ``make egress-test`` on releases 1.2 and 2.0, with its planted fault
       (an output that moves on while ``egr_ready`` is low)
   * - G2
     - Run 53 fails only on ``layer/M1``, a listed ``tool:`` row. With M1
       taken out of release 1.2's frozen table, the same byte-equal layout
       would give SIGNOFF PASS although nothing in it changed.
     - high
     - M1 stays in the table, the ``tool:`` row stays with the own M1 mask
       check standing in, and the release goes on with the row open (K6).
       The same holds for any later metal-only fix.
     - ``signoff/bsc_metal.toml``, which names M1, V5, M6, V6 and M7 under
       ``[frozen]``, and the row in ``signoff/pending``
   * - G4
     - The bench offers samples on 13 of 20 cycles in ``workload`` and 13 of
       40 in ``partial`` at any period. At 800 ps that is 812.5 million
       samples a second, 10.7% above the rated 733.8 million, and the idle
       and partial ratios would read about a point low.
     - low
     - The bench takes the pattern as ``+offered=N/M``, defaulting to 13/20
       and 13/40, and the specification derives it from the rated load and
       the period; the grade's power runs use 47 of 80 and 47 of 160.
     - ``FIGURE offered_pct`` of both power runs: 64.99% and 32.44% at the
       defaults, 58.63% and 29.43% at 800 ps with 47 of 80 and 47 of 160
       (run 54). On the grade's routed layout the same runs give an idle
       ratio of 10.4% and a partial ratio of 35.0% (run 56)
   * - G3
     - The read of ``core_rdata`` from the held address is a ``cfg_clk`` to
       ``clk`` crossing bounded by a maximum delay, which takes precedence
       over a multicycle path, so the plan's first remedy did nothing. Its
       31.0 ps came from release 1.1's ECO layout, while release 1.0 had
       129.3 ps, and the plan's class list left out the registers class.
     - low
     - The budgets start from release 1.0's layout (run 39), registers class
       included. The crossing keeps its bound of one core period, which may
       grow to the two periods that the synchronizer guarantees, with that
       reason written above it. No RTL change is made for it.
     - The class table at placement and on the routed layout: the register
       read 123.9 ps placed (run 55) and 118.2 ps routed, registers class
       87.8 and 62.7 ps, so the bound stays at one period (800 ps). The
       crossings and exceptions checks of the grade's sign-off pass (run 56)
   * - G5
     - With no ``[frozen]`` table, sign-off does not compare pins or
       outline. The locked area goal passes a 210.00 x 138.635 um die
       (29,113.4 um2), which moves every pin, and a project script holding
       pins and outline would repeat the frozen check.
     - low
     - ``signoff/bsc_1250.toml`` has a ``[frozen]`` table started from
       release 1.0's routed layout that keeps ports, pins, pin order and
       outline. The project's own check holds only the M7 strap places.
     - The frozen check of the grade's sign-off, 0 changes in each of the
       four items (run 56), and ``make g1250-check-straps``
       (``checks/m7_straps.py``, 19 straps a net) with its planted fault, a
       VDD strap moved one M7 track

Release 2.1 review
------------------

The plan of release 2.1 (the grade's power and area recovery) has five
findings (H1 to H5), and a reading of release 2.0 as it landed has five more
(J1 to J5). Each has the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The cell target compared two counts: release 2.0's 61,357 includes
       its 660 spares, and a count without them would win 660 cells for
       nothing.
     - high
     - Both sides are counted as ``make g1250-check-cells`` counts them,
       spares included, and the bound is 58,289. Run 56's record is
       corrected.
     - ``make lp-check-cells`` beside run 56's count by the same script, and
       the breakdown's total held to it (runs 58 and 63)
   * - H2
     - Synthesis is flat, so most cells have no module, and layouts that
       differ in one setting move path classes by tens of ps, which the next
       totals would credit to the change.
     - high
     - ``make g1250-breakdown`` counts an unnamed cell to the module of the
       registers it feeds and a shared cone as a line of its own; each trial
       is judged on the cells that it touches.
     - Run 58 (release 2.0), the trial table of run 62 and the breakdown of
       release 2.1 in run 63
   * - H3
     - Levers that move clock arrival (SRAM launch, fewer clock buffers, gate
       moves) spend the 40 ps port skew that sign-off holds every register
       to.
     - high
     - The SRAM clocks, which are no registers, move ahead of the registers;
       no register's clock is moved on purpose, and the flow reports skew
       after the tree (``3_cts.skew.rpt``).
     - Sign-off's clocks group on release 2.1, 16 of 16 items with port
       skew (run 63)
   * - H4
     - The full adder would return on placed slack that routing takes back
       (lane class -95.3 ps, ingress -61.3 ps from run 55 to 56).
     - high
     - The cell returns only in a class whose placed slack exceeds its loss
       plus the floor. Synthesis has no cell choice by module and keeps the
       full adder on the multiply and window chains even under a 680 ps
       period, so it was not brought back.
     - Run 62 (full adder trials in synthesis)
   * - H5
     - Scan order by clock-tree leaf does not exist at stitch time, and a
       re-stitch after the tree breaks the chain check at placement.
     - high
     - The chains are ordered by clock gate at stitch time, which the
       netlist gives: nearest flop of the same gate within 20 um.
     - The hold-repair line (scan inputs 2,579 to 550 cells, run 62),
       ``make lp-scan-shift`` (16 chains, 0 mismatches) and sign-off's
       ``shift`` hold (run 63)
   * - J1
     - The grade's read-back times 53 shift endpoints against 296, because
       the kit's clock gate passes no edge with its test enable held at 1.
     - high
     - The read-back times the gated registers in shift as the class report
       does and fails where a register has no clock arrival; the integration
       notes say what a chip team's timer must do.
     - Run 60 (four layouts' counts) and its planted fault, a shift SDC that
       holds one gate's SE
   * - J2
     - The timers disagreed by 9.7 ps on the worst path, and the class
       report read it failing.
     - high
     - The class report, the flow's finish and release 2.1's routed repairs
       read the constraints once the parasitics are in, as sign-off does;
       1.9 ps of extraction difference remains. Floor: 7 ps setup, 8 ps hold
       at FF.
     - Run 59
   * - J3
     - The egress proof was not in the project.
     - high
     - ``make prove-egress`` proves release 2.0's egress equal to release
       1.2's at the ports.
     - Run 61, the planted fault ``egress_reload`` (counterexample), and
       ``lp_egress_proof`` in release 2.1's sign-off
   * - J4
     - Release 2.0's DRC draws stopped while the last still added 12 windows.
     - low
     - Draws ran on in the background; the row ``g1250_drc_windows`` is
       narrowed to what they reached.
     - ``make g1250-drc-windows`` and the pending row (run 63)
   * - J5
     - Run 56's cell count was said to leave the spares out, and the slow
       view's hold at the egress outputs was 5.1 ps pessimistic with no
       cause.
     - low
     - The record is corrected. The router's timer took an AO22's two inputs
       from one read pointer as switching together; the views are written
       with each input timed on its own.
     - Runs 58 and 59, and the view checks of every layout with no listed
       egress difference (run 63)

Release 2.2 review
------------------

Three defects of the function that every release builds from were found by
working cases through the interface and the specification (L1 to L3), and
the plan of their mends and its layout have five findings (L4 to L8). Each has the run or
test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Slot A (toggle 1) maps streams 0 and 1, slot B (toggle 0) sends only
       sections that no map holds, slot C (toggle 1) maps streams 0 and 1
       again. Slot C's toggle equals that of the last mapped descriptor, so
       no slot opens and its 240 samples are dropped as late.
     - high
     - The section decode remembers that a dropped descriptor carried
       another toggle, and the next descriptor found in a map opens a slot.
       The slot rule of the specification and the model change with it.
     - The ``errors`` run (its ``slot_gap`` part) and the model's tests;
       fails on release 2.1's RTL (run 65)
   * - L2
     - With ``LANE_SHIFT`` 1, an I sum of -65537 rounds to -32768, which is
       in range, but ``CNT_SAT`` counts it. Every sum whose shifted value
       lies in [-32768.5, -32768) is counted, for any shift from 1 up.
     - medium
     - The drain counts the low edge on the rounded value. The output data
       were right before and are unchanged.
     - The ``config`` run (its ``sat_edge`` part, both edges at shifts 1,
       2, 5 and 10); fails on release 2.1's RTL (run 65)
   * - L3
     - A ``MAP[0]`` write in flight when ``rst_n`` falls is acknowledged,
       often while the reset is still asserted, but the reset has cleared
       it. During the reset ``core_rdata`` reloads every cycle and can
       change just before the configuration side captures it.
     - high
     - The core starts no access during a core reset, keeps a raised
       acknowledge until the request falls, and performs a non-weight
       write that the reset undid once more in the first cycle after it.
     - The ``cfg_reset`` run (1,446 reset trials), ``make reg-reset-test``
       (392 reads, ``core_rdata`` held from acknowledge to capture) and its
       planted fault ``fix_reg_ack_cut``; both fail on release 2.1's RTL
       (run 65)
   * - L4
     - The repeat flag of L3 must survive a core reset, so no state of the
       core reset alone can clear it, and at power-up a flag set at random
       would repeat a write of random held data.
     - high
     - A second synchronizer of ``cfg_rst_n`` on ``clk`` clears the flag.
       Both resets must be asserted at power-up (integration notes).
     - The four-state run from X (``make fix-fourstate``) and sign-off's
       crossing check (run 66)
   * - L5
     - In shift, ``cfg_rst_n`` passes the new synchronizer into ``clk`` with
       the 3,000 ps input delay of a ``cfg_clk`` input against the 800 ps
       bound between the clocks.
     - medium
     - Release 2.2's shift constraints bound that path by one test clock
       period, as the tester holds the input through shift.
     - Sign-off's ``shift`` timing and exception checks (run 66)
   * - L6
     - Sign-off takes at most 12 bench runs, and the bench has 12, so three
       new runs cannot be added.
     - medium
     - The new tests are parts of the ``errors``, ``config`` and
       ``cfg_reset`` runs and can also be run alone by name.
     - ``make fix-unmended-fails`` (each of the three runs fails on release
       2.1's RTL)
   * - L7
     - The new netlist placed the egress registers 60 to 100 um west of the
       east pins, and sign-off's setup missed by 8.4 ps at ``egr_ready``.
     - high
     - The egress registers are kept in a strip beside the east pins
       during placement (``flow/settings_1250_fix.tcl``).
     - Run 66 (setup +6.0 ps in sign-off)
   * - L8
     - The timing model reads the setup of ``scan_en`` into the ``cfg_clk``
       flip-flops of chain 15 against the insertion delay of ``cfg_clk``,
       which the bound between the clocks does not allow. On the first
       routed layout of release 2.2 that path was the worst of ``scan_en``:
       82.4 ps flat against 109.7 ps on the model, 27.3 ps optimistic.
       Release 2.1's model reads the same arc at 205.8 ps, hidden behind a
       ``clk`` path of ``scan_en`` that is as bad as the crossing.
     - medium
     - Chain 15 takes the test enable (``scan_mode`` and ``scan_en``) on its
       scan enable, so in operation no ``clk`` input reaches a ``cfg_clk``
       flip-flop.
     - ``make fix-check-views`` (within 1.8 ps, run 66)
