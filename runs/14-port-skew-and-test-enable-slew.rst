Port skew, test-enable slew and routed hold
===========================================

Sign-off of the layout of run 13 failed the clock group:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 1238 s
           fail port_skew/func/SS/clk: 0.045735 ns (at most 0.04445), u_window.receive_slot[5]$_DFFE_PP_/CLK at 0.2906,
                mean 0.2449; 19 of 9482 port registers over

Every flop is on a port path, because ``scan_en`` reaches every SE pin, so
every flop must be clocked within 5% of the period of the mean arrival. The late
flops sat behind an ICGx5 that drives 20 of them directly: the gate input was at
258 ps and its output at 305 ps, against a mean of about 270 ps at the flops in
the flow's own extraction. A trial with ``-max_skew 30`` on the tree builder
cut the tree's own skew to 20 ps but raised the latency from about 250 to 300 ps
and left the late group in place, so it was dropped.

Fixes
-----

- The SRAM gate step of run 11 became a general step for every clock gate. A
  gate whose registers arrive more than 15 ps after the mean moves up its
  branch, through buffers only, to the net whose arrival brings them nearest
  the mean. It runs after the tree and again on global routes, because resizing
  can make a gate late again. On global routes it moved four SRAM gates and
  ``u_window.g_lane[1].u_lookup_gate``.
- Twenty SE pins of clock gates were over the slew limit at sign-off (0.416 ns,
  limit 0.32) while the flow read 0.117 ns on the same parasitics. The test
  enables are constant in both modes under case analysis, and the timer gives a
  constant net no slew, so repair never saw them. Electrical repair now runs
  with ``scan_mode`` free and reads the constraints again afterwards. With
  sign-off's parasitics loaded this way, the flow's timer reported the same
  0.415 ns.
- Hold after extraction had come out at -0.8 ps (a ``reg_wdata`` input into
  ``u_regs.hold_wdata[12]``). The routing stage now extracts, runs one repair
  round with a 3 ps hold margin, routes the touched nets again and puts the fill
  back before a last routing pass. The ECO stage runs the same round.
- The hold buffers pushed the routed design to 56.1% against the target check's
  ceiling of 56.0%. The HB delay cells are now allowed, as only the other
  fractional drives are barred. The hold repair uses them, and the routed design
  came down to 55.5%.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Latest flop after the mean, SS (sign-off)
     - 45.7 ps
     - within the limit
   * - Latest flop after the mean, SS (flow's extraction)
     - 41.8 ps
     - 21.8 ps
   * - Slew over the limit at SS (sign-off)
     - 19 pins, worst 0.416 ns
     - none
   * - Hold WNS after extraction (flow)
     - -0.8 ps
     - 8.3 ps
   * - Utilization at placement and after routing (target check)
     - 54.0% and 56.1%
     - 54.0% and 55.5%
   * - Hold cells inserted (tree, global route, extraction)
     - 3,147, 1,179 and 286 buffers
     - 2,069, 1,931 and 153, mostly HB cells

Before repair the worst path now runs from ``g_lane[3].u_lane.u_drain.stage1_valid``
to the chip enable of the lane 3 partial-sum SRAM (-99.2 ps) and on to
``u_window.g_lane[3].drained`` (-85.6 ps). An FAx1 in that cone drives 10 fF of
wire toward the west column with a 355 ps slew. Repair meets it, but the drain
to window path crosses most of the die.

Sign-off of the rebuilt layout (``--only slack,electrical,clocks,placement,grid,macros,routing``):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 31 s
   PASS  grid         7 of 7 items passed, 53 s
   PASS  macros       11 of 11 items passed, 87 s
   PASS  electrical   13 of 13 items passed, 289 s
   PASS  slack        42 of 42 items passed, 290 s
   PASS  routing      6 of 6 items passed, 360 s
   PASS  clocks       16 of 16 items passed, 752 s
   figures: die_area_um2=29113 core_area_um2=27630 cell_area_um2=8165.4 wire_length_um=4.4434e+05
            period_ns=0.889 setup_slack_ns=0.024888 hold_slack_ns=0.009396

Open
----

DRC, LVS, power, IR drop and the logic checks were not run by us. The routed
utilization is 0.5 points inside the target check's ceiling, so a netlist that
grows by a few percent will miss it.
