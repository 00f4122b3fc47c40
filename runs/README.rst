Runs
====

One row per run that decided something. Slack figures are in ps, at SS for
setup and at the worse of SS and FF for hold. Up to placement they are the
flow's own on estimated wires, after routing on its extraction, and in the
sign-off rows sign-off's own. Area is the design area with taps, scan flops,
the tree and repair buffers (macros excluded) unless the row says otherwise.
Each record has the report lines, the cause, the fix and what went unchecked.

.. list-table::
   :header-rows: 1

   * - Record
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - ``01-trial-synthesis``
     - synthesis at 3, 4, 5 lanes
     - +3 to +5 (estimate)
     - 0
     - -
     - -
     - -
     - 7,033 cells at 4 lanes
   * - ``02-synthesis-port-budgets``
     - synthesis
     - -107, then met
     - -
     - -
     - -
     - -
     - -
   * - ``03-synthesis-equivalence``
     - synthesis, placement
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``10-first-placement``
     - placement with scan
     - -5.3
     - -15.4
     - +15.8
     - -
     - -
     - 15,228
   * - ``11-sram-clocks-and-reset-removal``
     - routed, sign-off timing
     - met
     - 0
     - removal -56 (shift), fixed
     - 0
     - -
     - -
   * - ``12-first-routed-layout``
     - routed, finish, ECO
     - +30.3
     - 0
     - +5.8
     - 0
     - 0 (router)
     - 15,459
   * - ``13-outline-with-scan-area``
     - routed, finish
     - +22.9
     - 0
     - +5.6
     - 0
     - 0 (router)
     - 15,487
   * - ``30-first-signoff``
     - whole sign-off
     - +33.8
     - 0
     - +6.5
     - 0
     - 104 (M4.S.2)
     - 8,289 cells
   * - ``14-port-skew-and-test-enable-slew``
     - routed, sign-off timing and clocks
     - +24.9 (sign-off)
     - 0
     - +9.4
     - 0
     - 0 (router)
     - 55.5% utilization
   * - ``31-signoff-after-freeze``
     - whole sign-off, SIGNOFF PASS
     - +24.9
     - 0
     - +9.4
     - 0
     - 0
     - 55.5% utilization
   * - ``32-own-checks-on-final-layout``
     - own checks and IR drop at the chip's feed points, run 31 layout
     - -
     - -
     - -
     - -
     - -
     - 53.0% utilization (own count)
   * - ``33-clean-rebuild-and-signoff``
     - clean rebuild by make signoff; whole sign-off, SIGNOFF PASS
     - +24.9
     - 0
     - +9.4
     - 0
     - 0
     - 55.5% utilization
   * - ``34-bench-latency-mutants``
     - bench: reset release and PRB latency, mutant check
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``35-mutant-28-and-overrun-points``
     - equivalence proof of a mutant; rtl check compare points
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``36-drc-whole-die``
     - DRC over the whole die, run 33 layout
     - -
     - -
     - -
     - -
     - 0 non-stock
     - -
   * - ``37-planted-faults``
     - own checks as planted faults
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``38-views``
     - hand-off views and their check, run 33 layout
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``39-closure-signoff``
     - whole sign-off on the updated limits, SIGNOFF PASS
     - +24.9
     - 0
     - +9.4
     - 0
     - 0
     - 55.5% utilization
   * - ``40-release``
     - clean rebuild of release 1.0 with the release bars, SIGNOFF PASS
     - +24.9
     - 0
     - +9.4
     - 0
     - 0
     - 55.5% utilization
   * - ``41-mutant-28-proof``
     - mutant 28 proved equal at the ports by open tools
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``42-shift-timing-classes``
     - own shift-mode timing report over every register, run 39 layout
     - +22.0 (own)
     - 0
     - +7.7 (own, FF)
     - -
     - -
     - -
   * - ``43-handoff-sdc-readback``
     - hand-off SDC read back, shift SDC fixed; abstract routed in a trial
     - -
     - -
     - -
     - 0 (trial)
     - 0 (trial)
     - -
   * - ``44-drc-windows-rest``
     - 51 further sign-off DRC draws and the flow's deck on the last 41 windows
     - -
     - -
     - -
     - -
     - 0 non-stock
     - -
   * - ``45-signoff-report-excerpt``
     - whole sign-off with --record after runs 41 to 44, SIGNOFF PASS
     - +24.9
     - 0
     - +9.4
     - 0
     - 0
     - 55.5% utilization
   * - ``46-eco-layout``
     - release 1.1 ECO on release 1.0's routed layout, patch and repair
       round, sign-off timing
     - +22.0
     - 0
     - +9.4
     - 0
     - 0
     - 1,581 cells added, 234 removed
   * - ``47-eco-signoff``
     - whole ECO sign-off with --record, SIGNOFF PASS, own checks, DRC
       windows
     - +22.0
     - 0
     - +9.4
     - 0
     - 0
     - 56.1% utilization
   * - ``48-release-1.1``
     - make signoff with the release bars from a clean checkout of 97c83d9:
       SIGNOFF PASS for release 1.0 and release 1.1
     - +22.0
     - 0
     - +9.4
     - 0
     - 0
     - 56.1% utilization
   * - ``49-mutant-draws``
     - mutant draws at seeds 2 to 4 on the benches of releases 1.0, 1.1 and
       1.2: better tests, proofs of equal survivors, listed misses
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``50-own-check-faults``
     - chain rule over every flop with a plain-flop fault, DRC plant on 95
       ECO windows (87 flagged, 8 bars on M2 rails), sign-off DRC draw again
       63 of 315 windows
     - -
     - -
     - -
     - -
     - 0 (63 windows)
     - -
   * - ``51-metal-eco``
     - metal-only ECO of release 1.2 on release 1.1's layout, own checks,
       views, whole sign-off with --record: SIGNOFF OPEN on the frozen
       check's ``tool:`` row only
     - +1.7
     - 0
     - +9.4
     - 0
     - 0 (router), 0 non-stock markers (63 windows)
     - 56.1% utilization
   * - ``52-release-1.2``
     - DRC windows of the metal ECO layout (12 sign-off draws, the flow's deck
       on the other 105), the frozen check tried again, clean ``make
       signoff`` of c3f2f95 with the release bars: releases 1.0 and 1.1 PASS,
       release 1.2 FAIL on the ``tool:`` row only
     - +1.7
     - 0
     - +9.4
     - 0
     - 0 (router), 0 non-stock markers (315 windows)
     - 56.1% utilization
   * - ``53-release-1.2-capture``
     - Capture in test mode proved from every reachable state (``make
       metal-eq-capture``, planted fault caught), 24 more DRC draws (251 of
       315 windows), the frozen check tried again, clean ``make signoff`` of
       344773c with the release bars: releases 1.0 and 1.1 PASS, release 1.2
       FAIL on the ``tool:`` row only
     - +1.7
     - 0
     - +9.4
     - 0
     - 0 (router), 0 non-stock markers (315 windows)
     - 56.1% utilization
   * - ``54-offered-load``
     - Bench options for the offered pattern and the ``cfg_clk`` period,
       every run of the three benches at 889 and 800 ps (release 1.2's
       ``errors`` run fails at 800 ps with ``cfg_clk`` at 4.0 ns), frozen
       check tried again on the metal ECO layout
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``55-grade-placement``
     - Release 2.0 at 800 ps, judged at placement: cells (no full adder, no
       hold cell as port buffer), release 1.0's floorplan kept, then the
       egress change of G1 checked at placement; class table against run 39
     - +24.9 (trial 1: -47.7)
     - 0
     - +22.8
     - -
     - -
     - 15,511 with the SRAMs, placed
   * - ``56-grade-signoff``
     - Release 2.0 through routing in one pass, own checks, views, whole
       sign-off with --record: SIGNOFF PASS; releases 1.0 to 1.2 rebuilt
       byte-equal to run 53
     - +8.5
     - 0
     - +7.8
     - 0
     - 0 (router)
     - 8,770 (sign-off's cell area), 58% with the SRAMs
   * - ``57-release-2.0``
     - Clean ``make signoff`` of f1a69a6 with the release bars: releases
       1.0, 1.1 and 2.0 SIGNOFF PASS, release 1.2 FAIL on its ``tool:`` row
       only; the flow's deck on the grade's other 129 DRC windows
     - +8.5
     - 0
     - +7.8
     - 0
     - 0 (router), 0 non-stock markers (315 windows)
     - 8,770 (sign-off's cell area)
   * - ``58-breakdown-release-2.0``
     - Release 2.0's routed layout by origin, timer group and module
       (``make g1250-breakdown``): the clock pins of always-clocked registers
       and the tree hold 10.3 of 15.27 mW; hold cells 4,075 for 0.25 mW
     - -
     - -
     - -
     - -
     - -
     - 61,357 cells, spares included
   * - ``59-timer-spread``
     - The egr_ready path in four timers, item by item; the project's
       reports read constraints before parasitics (7.8 ps), extraction 1.9
       ps; the slow view's egress hold traced to joint inputs
     - +6.6 (class report, was -1.2)
     - 0
     - -
     - -
     - -
     - -
   * - ``60-shift-readback``
     - The read-back times the gated registers in ``shift`` and fails on an
       unclocked register; four layouts' endpoint counts
     - +118.2 (release 2.0, shift)
     - 0
     - +27.6
     - -
     - -
     - -
   * - ``61-egress-proof``
     - ``make prove-egress``: release 2.0's egress equal to release 1.2's
       at the ports (PDR, 7 s); planted fault caught
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``62-recovery-trials``
     - Release 2.1's trials p1 to t5 at placement, tree and finish, the
       full adder in synthesis, clock tree settings, power-priced repair,
       and the window clock-gate patch (13.94 mW, not closed)
     - +12.2 (t5, flow)
     - 0
     - +3.0
     - 0
     - 0 (router)
     - 59,487 cells (t5)
   * - ``63-release-2.1-signoff``
     - Release 2.1 through routing, own checks, views, whole sign-off with
       --record: SIGNOFF PASS; power 15.31 mW and 59,487 cells, both
       targets missed
     - +13.1
     - 0
     - +2.5
     - 0
     - 0 (router)
     - 8,710 (sign-off's cell area)
   * - ``64-release-2.1``
     - Clean ``make signoff`` of 6228353 with the release bars: releases
       1.0, 1.1, 2.0 and 2.1 SIGNOFF PASS, release 1.2 FAIL on its
       ``tool:`` row only; releases 1.0 to 2.0 byte-equal to run 57
     - +13.1
     - 0
     - +2.5
     - 0
     - 0 (router), 0 non-stock markers in the drawn windows
     - 8,710 (sign-off's cell area)
   * - ``65-mends-tests``
     - The three mends' bench parts and the handshake's unit testbench on
       releases 2.1 and 2.2's RTL: each fails on 2.1 and passes on 2.2
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``66-release-2.2-signoff``
     - Release 2.2 through routing in four trials (egress strip, chain 15 on
       the test enable), own checks, views, whole sign-off with --record:
       SIGNOFF PASS
     - +6.0
     - 0
     - +8.8
     - 0 edges short of tracks (420 tracks over on 417 edges)
     - 0 (router), 0 non-stock markers in the drawn windows
     - 8,665 (sign-off's cell area)
   * - ``67-release-run``
     - Clean ``make signoff`` of b041028 with the release bars, resumed at
       98ff09c after the egress testbench missed release 1.2's sources:
       releases 1.0, 2.0, 2.1 and 2.2 SIGNOFF PASS, layouts byte-equal
     - +6.0
     - 0
     - +8.8
     - 0 edges short of tracks
     - 0 (router), 0 non-stock markers in the drawn windows
     - 8,665 (sign-off's cell area)
   * - ``68-settings-reset``
     - The pending settings reset testbench at the ports of ``bsc``: passes
       on the RTL of releases 1.0 to 2.2, fails on each of six planted
       faults, the reported fault among them
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``69-active-map-reset``
     - The settings reset testbench with the active map's valid bits across
       a core reset, seen in ``CNT_UNMAPPED``: passes on the RTL of releases
       1.0 to 2.2, fails on each of seven planted faults, the reported fault
       among them
     - -
     - -
     - -
     - -
     - -
     - -
