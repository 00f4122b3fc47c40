SRAM clocks, slew margin and reset removal
==========================================

We took the 4-lane netlist through the whole flow (``make finish``) and ran
sign-off on the result with ``--only slack,electrical,clocks``. Functional
setup and hold passed at every corner, but two groups failed.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 28 pins over; worst g_lane[3].u_lane.u_psum_ram.u_gate.u_icg/GCLK 0.4428 ns (at most 0.32),
                u_window.g_lane[0].u_tag_gate.u_icg/SE 0.4109 ns (at most 0.32)
   FAIL  slack        39 of 42 items passed
           fail removal/shift/SS: -0.056033 ns (at least 0), rst_n to u_core_reset.stage1$_DFF_PN0_/RESETN

Causes
------

- Each SRAM wrapper gates its macro clock with an ICGx1, which drives the 25 fF
  clock pin of the SRAM. The tree builder never sized these gates, because the
  SRAM clock pins are taken off while the tree is built, so the gates had no
  load at that time. All eight gated clocks were between 0.39 and 0.44 ns.
- Twenty ``scan_en`` nets into clock gate SE pins met the 320 ps limit in the
  router's own estimate but not in sign-off's extraction (0.41 ns).
- In shift mode the tester drives ``rst_n`` straight into the core reset
  synchronizer. Its clock comes through the tree, and the clear arrived 56 ps
  before the removal window closed. The functional constraints put a false path
  on hold from ``rst_n``, so no repair in the flow saw this check.

Fixes
-----

- After the tree is built, each SRAM clock gate becomes an ICGx4.
- ``repair_design`` keeps 20% of the slew and capacitance limits in hand.
- Two HB4xp67 cells stand in front of the clear pins of each reset
  synchronizer. The first attempt left them free, and setup repair removed them
  as needless buffers (removal then still missed by 33 ps at SS). They are now
  marked dont_touch.

While checking the SRAM gates we also found that a gate hung on a leaf of the
tree adds its own delay on top of the leaf's. In one run the partial-sum SRAM of
lane 3 was clocked at 403 ps against 240 ps at its flops, and the read path
through the 32-bit add missed by 105 ps after the tree. The tree stage now moves
each SRAM gate up its branch, through buffers only, to the net whose arrival
brings the SRAM clock nearest the mean arrival at the flops. The placement
stage also puts each gate at the clock pin of its SRAM, because one gate had
been placed 54 um away.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Slew over the limit at SS (sign-off)
     - 28 pins, worst 0.443 ns
     - none
   * - Removal at the core reset synchronizer, shift, SS (sign-off)
     - -56 ps
     - met
   * - Setup WNS after the tree (flow)
     - -105.4 ps (SRAM on a leaf)
     - 17.6 ps

Between the last two sign-off runs the repairs also got a setup margin of 10 ps,
because one port path (``egr_ready`` to ``u_egress.ready_q``) had been padded for
hold until it missed setup by 1.4 ps at sign-off while the flow read +3.6 ps.
The last run passed slack in every mode and corner.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 307 s
   PASS  slack        42 of 42 items passed, 308 s
   PASS  clocks       16 of 16 items passed, 901 s
   figures: period_ns=0.889 setup_slack_ns=0.033769 hold_slack_ns=0.006549

One earlier run failed clocks (19 registers over the port skew limit, worst
``u_window.stored_take[0]`` 87 ps after the mean at SS). The layout was rebuilt
while that run was still timing, so we do not count it as a finding. A trial
with ``-max_skew 0`` on the tree was dropped, because the rebuilt layout passed
without it.

Open
----

The netlist changed between these runs as synthesis went on, so the before and
after figures do not come from one netlist.
