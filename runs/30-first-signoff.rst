First whole sign-off run
========================

We ran the whole sign-off (``signoff run signoff/bsc.toml``) on the routed
layout of run 12 (die 203.04 x 138.24 um, 56,481 cells without taps and fill),
with the RTL and bench of commit 5cc292e. The run took 26 minutes and ended
in ``SIGNOFF FAIL``.

.. code-block:: text

   PASS  lock, size, design, grid, bench, macros, coverage, lvs, electrical,
         slack, corners, routing, mutants, exceptions, clocks, sdc,
         constrained, goals
   ERROR rtl, structure, crossings, equiv, power, ir, gatesim
           yosys exited with 1: final.v:265661: ERROR: Cannot add cell
           `\reset_delay_0_0' because a signal with the same name was
           already created
   FAIL  parasitics  4 of 59244 loaded nets have no or partial parasitics:
           reset_delay_0_0, reset_delay_0_1, reset_delay_1_0, reset_delay_1_1
   FAIL  drc  rule/M4.S.2: 104 of 'Min. horizontal spacing between M4 : 40nm'
   ERROR record  runs/signoff.csv has no row for bsc

The timing figures of this run: setup slack 33.8 ps (func, SS), hold slack
6.5 ps (func, FF), clock latency 252 ps, skew 40 ps, port skew 23 ps. Lines
are 99.8% covered and branches 99.1%; 27 of 30 mutants and 19 of 20 control
mutants were caught.

Causes and fixes
----------------

- The delay line in front of the reset synchronizers' clear pins gave each
  buffer and its output net the same name. The netlist reader of the sign-off
  checks rejects that, so every check on the final netlist stopped, and the
  SPEF lost the four nets. The clock tree stage now names the nets apart.
- With the netlist readable, the crossing check listed 9,588 crossings with no
  entry. Most came from the reset synchronizers' scan bypass: synthesis built
  the multiplexer with a consensus term (an OA222 with ``rst_n`` and the
  synchronizer output), which leaves the raw reset on a functional path to
  2,468 flops even with ``scan_mode`` held at 0. The bypass is now an inverter
  and an AND-OR cell instantiated in the wrapper. The handshake levels, the
  held request fields and the held read data are listed as their schemes.
- The structure check found ``egr_tag[31]`` constant and 25 unread inputs (the
  slot number and reserved bits of the descriptor, and write-data bits that no
  register implements). The interface defines all of them so, and they are
  listed with that reason.
- The M4 spacing markers lie at the pin edges of two SRAMs. Their cause is
  still being traced, and the item stays open.

After the fixes, on a rebuilt layout:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  parasitics   3 of 3 items passed

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - rtl, equiv, structure, crossings, power, ir, gatesim
     - stopped on the netlist
     - equiv, structure and crossings pass; the others were not rerun here
   * - parasitics
     - 4 nets without parasitics
     - pass
   * - drc
     - 104 markers of M4.S.2
     - open
