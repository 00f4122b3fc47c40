Release 2.1: the recovery trials
================================

Each trial took one line of run 58's breakdown at its cause and was judged on
the cells that it touches, at placement or the clock tree where it could be,
and routed only once the placed figures showed the gain with timing nearly
met. The trials ran the stage scripts at eight threads (four where two ran
side by side) in folders of their own; the flow's own slacks below are read
in sign-off's order of constraints and parasitics from trial t3 on.

.. list-table:: Trials (flow's worst setup and hold, ps; cells as ``make g1250-check-cells`` counts them)
   :header-rows: 1

   * - Trial
     - Change
     - Placement
     - Clock tree
     - Finish
     - Cells
     - Hold cells
   * - release 2.0
     - run 56
     - +24.9
     - +5.4
     - +5.1 / +7.9
     - 61,357
     - 4,075
   * - p1
     - scan chains ordered by clock gate
     - +25.5
     - -6.5
     - -4.0 / +0.1
     - 60,544
     - 3,103
   * - p2
     - p1, and placement keeps no buffers of its own
     - -0.2
     - -30.3
     - -36.2 / +9.5
     - 
     - 
   * - p3
     - p1, hold padded with HB4 alone behind the tree
     - 
     - -11.4
     - -3.6 / +5.9
     - 59,672
     - 2,232
   * - p4
     - p1, hold padded with HB3 and HB4 behind the tree
     - 
     - +2.3
     - -2.5 / -0.3
     - 59,404
     - 1,925
   * - t3
     - p4, SRAM clocks 30 ps ahead, loadless clock buffers swept, routed
       repairs in sign-off's order
     - +25.5
     - +7.1
     - -7.9 / +9.6
     - 59,414
     - 1,955
   * - t5
     - t3, no hold cell between an input and its port buffer
     - +25.5
     - +7.6
     - +12.2 / +3.0
     - 59,487
     - 1,912

Hold repair (line a). Run 56's chains were cut from the die by location, so
4,000 of their 9,636 links crossed from one clock gate's registers to
another's, and in shift, where every gate is open, those links took 2,531 of
the scan path's hold cells; links within a gate took 34. The chains are now
stitched nearest neighbour first, taking the nearest flop of the same gate
within 20 um (``scan_gate_radius``): 506 crossings, 17.6 mm of scan wire
against 22.7 mm, and the scan inputs' hold cells fell from 2,572 to 550
(p1). That layout's SRAM write data took 1,710 cells instead of 1,055: each of
the 512 ``wd_in`` pins needs 50 ps of hold, which HB1 pads 11.6 ps at a time
at FF and HB4 34 ps. With HB3 and HB4 alone behind the tree (p4) the hold
cells fell to 1,925; HB4 alone (p3) padded too far. Clocking the SRAMs 30 ps
ahead of the registers took the write data's hold cells from 876 to 685
(t3). The router then put a BUFx2 hold cell between ``egr_ready`` and its
port buffer (34.5 ps in front of all twelve read pointer copies), and sign-off
read -9.1 ps on 13 ends; the port nets are now kept from repair once the tree
is built (t5), and t5 met sign-off's timing (run 63).

Placement buffers (p2). Placement without its own buffering took 1,105 cells
off the placed netlist but left the tree 30 ps short and the routed layout
36 ps short. It was not taken.

Full adder (line b). Synthesis with the full adder allowed gave 49,084 cells
against 52,299 (1,818 full adders). Synthesis has no cell choice by module,
and with its period tightened to 720 or 680 ps it still kept 1,846 and 1,833
full adders, so the cell could not be kept out of the multiply and window
chains, whose routed loss in runs 55 and 56 it would not survive (H4). It was
not taken to a layout.

Recovery on positive slack (line c). The router's power recovery
(``repair_timing -recover_power`` at 50 and 100%) on release 2.0's routed
database changed no cell. Repairs that price power (spending setup slack
beyond the target, one percent of power worth one of area) left the routed
layout 45 ps short (t1) and were dropped.

Clock tree (line d). Leaf clusters of 40 sinks cut the tree from 712 to 651
buffers at the same timing and 0.006 mW; clusters of 40 within 60 um cut it
to 548 buffers and about 0.16 mW (power estimated on the tree with run 56's
activity) but left the tree 10 ps shorter. Neither was taken. The loadless
clock buffers are swept after each gate move (10 and 2 in t5).

Clock gates in the RTL. Run 58 puts the power in registers that are clocked
whenever their lane holds work. A patch (``eco/g1250lp/status_gate.patch``)
moves the window lanes' slot status (160 registers a lane) behind a gate that
opens only on a take, a drain, a force or a stream clear, and the drain key
(58 registers a lane) behind one that opens on a drain take. The twelve
locked bench runs gave the same cycle counts and figures as release 2.0 (``make
bench-compare``), and with the drain's end left out of the enable
(``tests/faults/status_gate_drain.py``) 11 of the 12 failed. Its routed
layout drew 13.94 mW at full load, 1.34 mW under release 2.0, with 60,168
cells. Its tree, though, clocked the egress port gate 16 ps after the mean
once the tree's repair had run, and the routed layout missed the egress
outputs by 38.3 ps; moving port gates within 5 ps of the mean and balancing
again after the repair left it 29.0 ps short. The equivalence checker had
not decided the patched netlist against release 2.0's RTL after 26 minutes,
when it was stopped. The patch was not taken into release 2.1.
