Release 2.0: the timers on the worst path, and the slow view's hold
===================================================================

Four reports read release 2.0's worst setup path, ``egr_ready`` into a read
pointer copy at SS in ``func``, four ways: -1.2 ps in the class report, +5.1
ps in the flow's finish, +6.6 ps on the view check's flat timing and +8.5
ps in sign-off (J2). We timed that one path in each timer's own order of
reading and took it apart item by item (openroad and the router, one corner a
session, four threads; sign-off's order and extraction rebuilt from run 56's
logs, which gives its +8.50 within 0.01 ps).

.. list-table:: The path in each timer (ps)
   :header-rows: 1

   * - Item
     - Class report
     - Class report, fixed
     - Flow finish
     - Flat check
     - Sign-off
   * - Launch: reference register's late clock arrival
     - 285.19
     - 277.41
     - 278.88
     - 277.41
     - 278.24
   * - Input delay
     - 578
     - 578
     - 578
     - 578
     - 578
   * - Data path, port to D
     - 123.33
     - 123.33
     - 123.30
     - 123.33
     - 123.03
   * - Capture clock arrival, early
     - 229.98
     - 229.98
     - 229.94
     - 229.98
     - 232.47
   * - Uncertainty, library setup
     - 27, 17.65
     - 27, 17.65
     - 27, 17.66
     - 27, 17.65
     - 27, 17.70
   * - Late and early 5% derates
     - 19.45, 12.10
     - 19.08, 12.10
     - 19.15, 12.10
     - 19.08, 12.10
     - 19.11, 12.24
   * - Slack
     - -1.19
     - +6.58
     - +5.10
     - +6.58
     - +8.50

Every timer reads the same constraint lines (the BUFx2 driving cell, 578 ps
of input delay from a reference pin, 27 ps of uncertainty, 5% OCV early and
late on cells and nets), propagated clocks without source latency, and the
same slews. None gives common-path credit between the reference launch and
the capture clock. The spread has two causes:

- The project's own, 7.8 ps. The input delay counts from the register
  nearest the mean clock arrival at the moment the SDC is read. The class
  report read the SDC before the SPEF, so it chose on bare pins a register
  that is 7.8 ps late on extracted wires. The flow's finish made the same
  choice on the router's database (1.5 ps here). Both now read the
  constraints again once the parasitics are in, as sign-off does, and the
  routed repairs of release 2.1 do the same. The class report now reads
  +6.6 ps, equal to the flat check.
- Extraction, 1.9 ps. The flow extracts with the router's rules, sign-off
  with OpenRCX and its via resistances. Sign-off's clock nets carry a little
  more capacitance, which moves the capture clock 2.5 ps later and the
  launch 0.8 ps later. This is not ours to change.

Over every endpoint of the layout, sign-off's slack minus that of the flow's
extraction (both in sign-off's order) was +1.7 to +8.0 ps for the 29 setup
ends under 25 ps, -6.6 to +15.4 ps for the 2,077 under 100 ps, and -8.0 to
+2.5 ps for the 5,074 hold ends under 25 ps at FF. We take 7 ps of setup
and 8 ps of hold at FF as the floor of the project's own routed reports; the
flow's 10 ps setup margin covers the first, and its 3 ps routed hold margin
does not cover the second, so hold at FF is judged in sign-off.

The slow view's hold (J5)
-------------------------

The view check listed release 2.0's egress outputs with a slow-view hold up to
5.1 ps under flat timing. Each of these outputs leaves through an AO22 whose
two inputs both come from ``read_pointer[5]``. The router's timer takes gate
inputs that carry one signal as switching together (its default), sign-off's
timer takes them one at a time, so the written minimum arc was short. With
the router told to time them one at a time (``tools/pnr_views.tcl``), trial
views written one corner a session give model minus flat hold of -0.25 to
+0.09 ps at SS and -0.15 to +0.05 ps at FF over the 95 outputs, against
-5.14 to -0.12 and -2.72 to 0 as written; setup moves by under 0.2 ps. The
views of every layout are now written so, the listed differences
``egr_data*`` and ``egr_tag*`` are dropped, and release 2.0's hand-off views
change (a correction to release 2.0, run 64).
