Sodalite-BSC beamspace combiner
===============================

``bsc`` is the uplink beamspace combiner of the fronthaul multiplexer, built
as one flat ASAP7 macro that the chip places four times, once per shared
cell. Samples of up to eight input streams enter from the west. Each sample is
multiplied in every beam lane by a complex weight chosen by its stream and
subband, the products of all streams are summed per beam over a 40-PRB window
held in SRAM, and finished PRBs leave to the east as rounded 16-bit beam
samples. The core clock is 1.125 GHz (889 ps) at SS, 0.63 V, 100 C, and a
speed grade runs it at 1.25 GHz (800 ps) in the same slots (see Speed
grade).

Ports, field layouts and the register map are in the interface document.
This document gives the function, which the reference model in ``model/``
implements bit for bit, and then the implementation.

Function
--------

All decisions below are made in the order in which samples pass the window
stage. The timing of egress and drain affects only when words leave, never
which words leave or what they hold.

Beam map and streams
~~~~~~~~~~~~~~~~~~~~

Each section descriptor is matched against the eight map entries. An entry
matches when it is valid and its RU ID and beam ID equal the descriptor's.
The lowest matching entry index is the section's stream. A section that
matches no entry is unmapped. It is dropped with its samples and counted in
``CNT_UNMAPPED``. A malformed section (start PRB plus PRB count over 273) that
is mapped is dropped with its samples and counted in ``CNT_MALFORMED``.
Dropped sections change no other state, except that a malformed section found
in a map opens a slot as any other does, and that an unmapped one can end a
slot (Slot boundary).

Before matching, a descriptor is looked up in the active map and, while a
commit is armed, also in the pending map. A descriptor found in neither is
unmapped and is dropped at once, without being taken as a slot boundary.

Slot boundary
~~~~~~~~~~~~~

A descriptor that is found in either map opens a new slot when its slot
toggle differs from that of the last descriptor found in a map, or when a
descriptor found in neither map has carried a different toggle since that
one. So does the first descriptor found in a map after a core reset. A slot
in which the source sends only sections that no map holds therefore still
ends the slot before it. An unmapped descriptor itself ends no symbol and
applies no commit. At a slot boundary, once every sample before the
descriptor has passed the window stage:

1. every stream ends its symbol, so every touched PRB of every lane completes
   and drains, and every window slot is free;
2. if a commit is armed, the block waits until every drained word has left
   the egress port, then makes the pending settings active, and swaps the
   weight pages if the commit asked for it;
3. every stream is set to "not started", and the descriptor is matched
   against the active map.

The descriptor is held, unmatched and with no weight fetched, until step 3.

Commits
~~~~~~~

A write to ``COMMIT`` arms a commit. While a commit is armed, writes to the
pending registers and to the loading weight page are acknowledged but not
performed, and they set ``STATUS[1]``. A second commit while one is armed is
also rejected that way, and the armed commit stays as it was. Writes to
``STATUS`` and to the counters are performed while a commit is armed. Between a core reset and the first descriptor that is
found in a map, a commit is applied at once instead of being armed, so the
configuration can be loaded and committed before traffic starts.

A commit copies the map, the lane stream enables, the shifts and the beam IDs
from pending to active. With ``COMMIT[0]`` set it also swaps the weight
pages. The loading page becomes active, and the old active page becomes the
loading page with its contents unchanged. With ``COMMIT[0]`` clear the active
page stays.

Streams, symbols and progress
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the eight streams has a current symbol, a progress and an end flag.
After reset and after each slot boundary every stream is "not started". When
a mapped section of stream s with symbol y starts (its first sample reaches
the window stage, or at the descriptor for a count-0 section):

- if the stream is not started or its current symbol differs from y, its
  current symbol becomes y, its end flag is cleared, and its progress is
  cleared, so that it has passed no PRB of symbol y;
- a count-0 section then sets the end flag.

The start takes effect before the window decision on that sample.

The stream's progress is the highest PRB whose twelfth sample has passed. A
stream also sets its end flag when it passes PRB 272.

Stream s has passed PRB p of symbol y when it has started and

- its current symbol is greater than y, or
- its current symbol is y and its end flag is set or its progress is p or
  more.

A stream that is not started has passed nothing.

Lanes and the window
~~~~~~~~~~~~~~~~~~~~

Lane l takes samples of stream s when map entry s is valid and bit s of
``LANE_STREAMS[l]`` is set (both active settings). Each lane has 40 window
slots. PRB p uses slot p mod 40. A slot is free or holds one PRB (symbol and
PRB number) of its lane. A held PRB is complete when every stream that the
lane takes has passed it. Complete PRBs drain in ascending (symbol, PRB)
order, and the slot is free once the PRB's six words have been read. Each
lane keeps the last PRB that it drained since the last slot boundary. For
this rule a PRB counts as drained as soon as it is complete, because complete
PRBs drain in ascending order whatever the egress timing.

When the first sample of PRB p of symbol y of stream s reaches the window
stage, each lane that takes stream s checks slot p mod 40:

- free: if every stream that the lane takes has passed (y, p), or (y, p) is
  not past the last PRB that the lane drained since that boundary, the PRB's
  samples of this stream are late. Otherwise the slot takes (y, p), and this
  is the PRB's first contribution;
- holds (y, p) and not complete: the sample contributes;
- holds (y, p) and complete: the PRB's samples of this stream are late;
- holds an older PRB (lower symbol, or same symbol and lower PRB): if that
  PRB is complete the stage waits until it has drained. Otherwise every
  incomplete PRB of the lane up to and including it is forced complete, each
  counted once per lane in ``CNT_OVERRUN``, and the stage waits until they have
  drained. The slot then takes (y, p) as a first contribution;
- holds a newer PRB: the PRB's samples of this stream are late.

Late samples are dropped in that lane. ``CNT_LATE`` counts each late sample
once, however many lanes drop it.

Combining
~~~~~~~~~

For a sample x = xI + j xQ of stream s in PRB p, lane l uses the weight
w = wI + j wQ at ``WEIGHT[l][s][p / 18]`` of the active page. The product
x w is taken at full precision:

- I = xI wI - xQ wQ
- Q = xI wQ + xQ wI

each a 29-bit signed value. Every lane keeps a 32-bit I and Q sum for each
subcarrier of each held PRB. A PRB's first contribution writes the product,
and later contributions add to it (two's complement, 32 bits).

Drain
~~~~~

A drained word is the sum of one subcarrier pair. For each of its four 32-bit
values v, with the lane's active shift k:

- r = v shifted right by k, rounded to nearest with ties to even (k = 0
  leaves v unchanged);
- the result is r saturated to the range -32768 to 32767.

A subcarrier sample of the word is saturated when r of its I or of its Q lies
outside that range. Each drained word adds its number of saturated samples (0,
1 or 2) to the lane's ``CNT_SAT``, which stops at 0xFFFF. Words of PRBs that
were forced complete are drained and counted like the others. ``CNT_SAT`` is
new in release 1.1. From release 1.2 a read of ``CNT_SAT`` restarts the count
with the events of the same cycle, so no event is lost between reads (Register
map in the interface document).

The word carries the lane's active beam ID, the symbol, the PRB and the pair.
Only PRBs that were taken by a slot are drained, so untouched PRBs produce no
words.

End of a symbol
~~~~~~~~~~~~~~~

A stream ends its symbol at a count-0 section, when it passes PRB 272, when a
section of another symbol starts, and at a slot boundary. Each end takes
effect in sample order, never when a descriptor is decoded ahead.

Resets
~~~~~~

A core reset alone (``rst_n`` low) clears the active and pending settings, the
window, the drain queues, the counters and the status bits, and discards every
descriptor and sample already accepted. ``ing_smp_ready``, ``ing_sec_ready``
and ``egr_valid`` fall while the reset is asserted. The west source shares the
core reset and must restart both streams at a section boundary. Weight words
are not cleared.

A core reset does not cut a register access short. No access starts in the
core while the reset is asserted, so a request that the core has not yet
performed, or that is raised during the reset, is held and performed after
the reset ends. An access that the core performed before the reset keeps its
acknowledge, which can reach ``reg_ack`` while ``rst_n`` is still low:

- a read returns the value that it read before the reset;
- a write to a register other than a weight word is performed once more in
  the first ``clk`` cycle after the reset ends, as if it had been written
  then, so its value or its commit is in place once the reset has ended. A
  weight word keeps its value through the reset.

Seen at the ports, a write whose ``reg_ack`` rises after ``rst_n`` falls is
in place after the reset, and one whose ``reg_ack`` rises two ``clk`` cycles
or more before ``rst_n`` falls is cleared by the reset like any other
setting. In between either can happen. A configuration reset asserted before
the core reset ends cancels the repeat.

A configuration reset alone (``cfg_rst_n`` low) clears the request,
acknowledge and read-data flip-flops of the ``cfg_clk`` side and forces
``reg_ack`` low. An access that was in flight in the core is completed there
and its acknowledge is discarded. A new request is taken only once the
synchronized acknowledge is low. The core's settings and traffic are not
affected.

In the first cycle after either reset ends, the port of that domain may
transfer. A descriptor, a sample or a register request presented then is
taken normally (the register request completes once the acknowledge
handshake allows it).

Implementation
--------------

The datapath runs on ``clk`` as one pipeline, and each lane holds a
multiplier, an accumulator, a drain and two SRAMs. We build with ``LANES`` = 4.
Every stage is sized to the budget derived under Sizes and margins.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - I0
     - ``bsc_ingress``
     - Two-entry skid buffer on each west stream, so both readies come from
       flip-flops
   * - I1
     - ``bsc_section_decode``
     - Map lookup, range check, slot toggle and symbol change detection. One
       section is decoded ahead of the one streaming, except across a slot
       boundary
   * - I2
     - ``bsc_sequencer``
     - Sample count, even and odd pairing, PRB, window slot (PRB mod 40),
       subband (PRB / 18), bank address, weight fetch ahead of use
   * - I3
     - ``bsc_window``
     - Stream progress and end flags, lane slots, completion, admission,
       late and overrun decisions
   * - B0
     - ``bsc_lane``
     - Lane input registers for sample, weight and control, gated by valid
       and the lane enable
   * - M1, M2
     - ``bsc_cmul``
     - 16 x 12 complex multiply in two stages, 29-bit I and Q. The weight
       is recoded to radix-4 digits when it is loaded, and M1 holds each
       product as two partial sums that M2 adds
   * - A1, A2
     - ``bsc_accum``
     - Read-modify-write of the 128-bit partial-sum word, four 32-bit adds
   * - D0 to D3
     - ``bsc_drain``
     - Drain read, right shift, round half to even (split over two stages),
       saturation to 16 bits, two-entry drain FIFO
   * - E0
     - ``bsc_egress``
     - Round-robin over the lanes' drain FIFOs into a two-entry output skid
       buffer

Between I3 and B0 the sample passes a broadcast register in each lane
channel. The fan-out to sixteen multiplier inputs and the multiplier are
then on separate paths.

Memories
~~~~~~~~

Each lane has one partial-sum SRAM and one weight SRAM from the ASAP7 kit,
each behind a wrapper.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Size (um)
     - Address
     - Word
   * - ``bsc_psum_ram``
     - ``fakeram_256x128``
     - 16.72 x 84
     - slot x 6 + pair (240 of 256 words)
     - [31:0] I even, [63:32] Q even, [95:64] I odd, [127:96] Q odd
   * - ``bsc_weight_ram``
     - ``fakeram7_256x32``
     - 8.36 x 42
     - [7] page, [6:4] stream, [3:0] subband
     - [11:0] I, [23:12] Q, [31:24] unused

The datapath reads the active weight page only at a section start and at a
subband boundary, into a next-weight register ahead of use, so weight fetch
never stalls ingress. Register port accesses to the weight bank take the
cycles that fetches leave free.

The kit's simulation models OR each write into the stored word and drive X
after an idle cycle. With them a first contribution keeps the X bits of
power-up, and a reloaded weight reads as the OR of the old and new values. We
keep plain-write models of both macros in ``sim/`` with the kit's module names
and ports, and use them in every simulation and in sign-off. A write stores
the word, a read returns it after the next edge, and ``rd_out`` goes X after
an edge with ``ce_in`` low. The RTL uses read data only in the cycle after
the read, and the X behaviour of the models catches any other use.

The kit's Liberty charges 1.345 pJ on every clock edge of a macro, whatever
the chip enable does. At 1.125 GHz that is 3.0 mW per macro at idle as at
full load, twice the 1.5 mW budget of a weight SRAM. Each wrapper therefore
gates the macro's clock with its access enable.

The kit ships only typical Liberty for both macros. We derate their cell
delay by 10% at every corner, and every figure that rests on these views
(SRAM read timing, SRAM power, IR drop) is an estimate.

Read-modify-write
~~~~~~~~~~~~~~~~~

A subcarrier pair shares one partial-sum word. The even product waits in a
register, and the odd sample triggers the word's read, timed so that the read
data meets the odd product at A1. In the cycle after the read, A1 selects
either the stored sums or zero (for a first contribution, marked when the
window admits the PRB and carried with each sample), adds both halves and registers the result. The
write-back in A2 follows on a fixed schedule and is deferred by one cycle when
a read holds the port. A word's read to its write-back is therefore 3 or 4
cycles. A gap in the sample stream inside a pair only delays the read, so the
bound holds for any gaps.

No forwarding path is needed. A word is read again at the earliest 12 samples
later, at the next visit to its PRB, and a drain read waits for the PRB's last
write-back. Assertions in the RTL check the 4-cycle bound and that no read
meets a pending write of the same word.

Drain and stalls
~~~~~~~~~~~~~~~~

A PRB drains once it is complete by the rules of the window and its last
write-back has landed. Drain reads take bank cycles that ingress leaves free
and never pre-empt a write-back. Each drained word carries its beam ID,
symbol, PRB, pair and shift from the drain read onward, so a commit does not
change a word already in flight.

Ingress stalls on all lanes together in three cases:

- A drain FIFO would otherwise run empty, and the drain takes a bank cycle
  from ingress.
- I3 waits for a window slot that an older PRB still holds (Function, Lanes
  and the window).
- I1 holds the descriptor of a new slot until the old symbol has drained and
  an armed commit has applied. Beyond that wait, a slot boundary costs 8
  cycles without a sample (11 after an idle period).

Egress
~~~~~~

E0 takes words round-robin from the lanes' drain FIFOs into the two-entry
output skid buffer. The output register (64 data bits, 32 tag bits and
``egr_valid``, 97 flip-flops) has no clock gate, because ``egr_ready``
selects its load in the same cycle. ``egr_ready`` drives a two-level buffer
tree and the 2:1 load mux of these flip-flops and nothing else. The skid
entry and the arbiter use a registered copy. The speed grade replaces the
output register and skid entry with a two-entry buffer (see Speed grade).

Clocks, resets and crossings
----------------------------

The west streams, the datapath, the egress port and all configuration state
are in the ``clk`` domain. The ``cfg_clk`` domain holds only the register
port's request, acknowledge and read-data flip-flops.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func
     - Period, shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 889 ps
     - 10 ns
     - 27 ps
     - 8 ps
   * - ``cfg_clk``
     - 4.0 ns
     - 10 ns
     - 120 ps
     - 8 ps

Only the register handshake crosses. The request level passes into ``clk``
through a two-flop ``bsc_sync``, and the acknowledge level returns through a
second one. Address and write data stay in ``cfg_clk`` flip-flops that are
stable from the request until the acknowledge has returned low. Read data
stays in ``clk`` flip-flops that are loaded only when the core starts an
access, before it raises the acknowledge level, so they are stable while the
acknowledge level is high. The acknowledge level, once raised, stays high
until the core has seen the request fall, also through a core reset. After a
configuration reset a new request starts only once the synchronized
acknowledge is low, so a stale acknowledge cannot complete it.

What each reset alone does is given under Resets in the Function section.
Each reset is asserted asynchronously and released through a
``bsc_reset_sync`` of its own domain. The configuration reset has a second
one on ``clk``, whose output clears the repeat of a write across a core reset.
At power-up both resets must be asserted, because nothing else sets that
repeat flag and the ``cfg_clk`` side of the handshake. The flip-flops behind it use a
synchronous reset, because ASAP7 has no scan flip-flop with an asynchronous
reset, and datapath registers have no reset. In ``scan_mode`` the port reset
bypasses the synchronizer so that the tester controls it.

A reset flip-flop behind a closed clock gate would miss the reset, which at
power-up leaves the map X and during held egress leaves ``egr_valid`` high. The
synchronized reset is therefore ORed into the enable of every clock gate above
a reset flip-flop, lane gates included. The gates open in the low phase after
the reset arrives, and the flip-flops take it on a following edge. Each reset
must stay asserted for at least 4 cycles of its clock, which covers this with
margin, and the clock must run meanwhile. Each ready, ``egr_valid`` and
``reg_ack`` is also ANDed after its flip-flop with the domain's synchronized
reset. Without that, a ready flip-flop would stay high through the first edge
after the reset is asserted and accept a transfer.

The SRAM clock pins join the register clock tree, not a separate macro tree.

Power
-----

Every register group is behind a ``bsc_clock_gate`` (an ASAP7 ICG with test
enable) that its stage valid enables. Each lane has a lane gate above its
stage gates. It closes only when no enabled stream is mapped to the lane and
the lane holds no work, so an idle lane stops its whole subtree. The SRAM
clocks are gated by access, and the egress output register is left ungated
(see Egress). We aim at over 95% of flip-flops behind gates against the 90%
target.

Operand isolation comes from the gated input registers. A lane's B0
registers hold their value when no sample feeds the lane, so the multiplier
inputs do not toggle. No gates are placed on the multiplier inputs, because
those paths are already near the period.

Power is taken as standard-cell power at TT, 0.70 V, 25 C on the routed
database, with activity from three testbench runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic
     - Lanes in use
     - Limit against ``workload``
   * - ``workload``
     - 8 streams, one symbol in 13-PRB sections, samples offered at the
       rated load (13 of every 20 cycles at 889 ps), ``egr_ready`` high
     - 4
     -
   * - ``partial``
     - 4 streams at the same rate per stream (13 of every 40 cycles at
       889 ps)
     - 2 (lanes 0 and 1)
     - 45%
   * - ``idle``
     - configuration committed, about 20,000 cycles with no sections
     - none
     - 15%

Back-to-back traffic is used only for the throughput figure. The measured
ratios are recorded in ``runs/``.

The offered pattern follows from the rated load, which is eight streams of
the 100 MHz carrier at 733.8 million samples a second (see Throughput), and
from the core period T. The rated share of cycles is s = 733.8e6 x T. The
``workload`` run offers a sample on the first N of every M cycles, where M
is the smallest multiple of 20 for which N = round(s x M) gives N / M within
0.5% of s. The ``partial`` run offers N of every 2M cycles.

.. list-table::
   :header-rows: 1

   * - Core period
     - Rated share s
     - ``workload``
     - ``partial``
   * - 889 ps
     - 65.2%
     - 13 of 20 (65.0%)
     - 13 of 40 (32.5%)
   * - 800 ps
     - 58.7%
     - 47 of 80 (58.75%)
     - 47 of 160 (29.38%)

At 800 ps the patterns of 20, 40 and 60 cycles miss s by 2.2%, 2.1% and
0.6%, so 80 is the first that fits. The bench offers 13 of 20 and 13 of 40
unless ``+offered=N/M`` gives the run its pattern (see Testbench).

Scan
----

The flip-flops are replaced by SDFH scan flip-flops after the floorplan, and
16 chains are stitched by location after the first global placement. Chains 0
to 14 hold the ``clk`` domain and chain 15 the ``cfg_clk`` domain, so no chain
crosses a clock. No chain ends on the first stage of a synchronizer. The SDFH
cells of the kit have only an inverted output, so the data inverts at every
stage of a chain. ``scan_out`` is tied low in the RTL and driven from the
chain ends after stitching.

With ``scan_mode`` high, the reset synchronizers are bypassed and ``scan_en``
drives the test enable of every clock gate, so every flip-flop shifts. The
SRAM chip enables are held low while ``scan_en`` is high, so shifting does not
read or write a macro. From release 2.2 the flip-flops of chain 15 take that
test enable (``scan_mode`` and ``scan_en``) on their scan enable, so in
operation ``scan_en``, a ``clk`` input, reaches no ``cfg_clk`` flip-flop.

Floorplan
---------

The core is a 3:2 rectangle with its long side running west to east, along
the data flow. It is sized for 53% starting utilization of cells and SRAMs,
and the floorplan script derives it from the synthesized netlist and
``LANES``. The outline is fixed at RTL freeze.

- The west column (about 28 um) holds ingress, decode, sequencer and window.
  The register block and its crossing sit at its north end, under the
  register pins.
- The partial-sum SRAMs stand along the north edge in facing pairs (P0 MY,
  P1 R0, P2 MY, P3 R0). Each pair faces a channel of about 36 um that holds
  two lanes, with the SRAM pins toward the channel and each lane's
  accumulator against its SRAM's pin edge. An odd lane gets a channel of its
  own.
- Each weight SRAM stands along the south edge under its partial-sum SRAM,
  with its pins toward the same channel. If the core is under 130 um tall,
  the weight SRAMs move into the south ends of the channels.
- The broadcast and drain buses run west to east through the south band and
  over the SRAMs on M5 to M7.
- The east column (about 25 um) holds the drain arbiter and the egress
  registers, against the east pins.

Pins are grouped by interface on the edge that faces their partner, as
listed in the integration notes (Pins). Signals use M1 to M7. The power grid
has M1 and M2 rails, M5 vertical and M6 horizontal straps, and M7 vertical
straps that are the block's supply pins. The M5 straps cross the SRAMs to
reach their M4 supply pins. M8 and M9 are left for the chip's grid.

Testbench
---------

The bench ``tb/bsc_tb.sv`` drives the ports alone and checks every egress
word and register read against the model's cases in ``tests/cases/``. A run
is chosen by ``+test=NAME``, and ``+period_ns`` sets the core period (889 ps
by default). Two more options serve runs at another core clock.

.. list-table::
   :header-rows: 1

   * - Option
     - Default
     - Effect
   * - ``+offered=N/M``
     - 13/20 in ``workload``, 13/40 in ``partial``
     - Samples are offered on the first N of every M cycles. Only these two
       runs take it, and a pattern that is not 1 <= N <= M <= 1000 fails the
       run.
   * - ``+cfg_period_ns=P``
     - 4.0
     - Period of ``cfg_clk``. It must be a whole number of ps within 1% of
       4.0 ns, or the run fails.

Each of the two power runs prints ``FIGURE offered_pct``, the share of cycles
on which a sample was offered. It is taken over whole periods of the
pattern, from the one that holds the first offer to the one that holds the
last transfer, so it falls below N / M only where the block holds the source
back.

``cfg_clk`` starts 1.3705 ns after ``clk`` with a high phase of 2.0 ns, and
the low phase takes the rest of P. With P in whole ps no edge of ``cfg_clk``
meets an edge of ``clk``. Against 889 ps its phase alternates between two
values half a core period apart and drifts by 0.5 ps every two cycles, so a
long run meets every phase. A core period of 800 ps divides 4.0 ns, and the
two clocks would keep one phase for the whole run. In release 1.2's bench the
conservation part of the ``errors`` run then never reads ``CNT_SAT`` in a
cycle with a saturation event, and fails. Runs at 800 ps therefore set
``+cfg_period_ns=4.013``, which moves the phase by 13 ps each ``cfg_clk``
cycle, through a whole core period in about 62 cycles.

Release 2.2's bench adds three parts to existing runs, because sign-off takes
at most 12 runs. The ``errors`` run goes on with the case ``slot_gap`` (slots
of unmapped sections between mapped ones, with and without an armed commit),
the ``config`` run with ``sat_edge`` (sums at both ends of the range, ties
and near ties, at shifts 1, 2, 5 and 10, with every ``CNT_SAT`` read), and the
``cfg_reset`` run with ``reg_reset``, which asserts the core reset 4 to 16 ns
after the edge that takes a ``MAP[0]`` write, a ``COMMIT`` or a read, for 4
or 40 cycles, and holds each outcome to the rule under Resets. Each part can
also be run alone by its name. ``tests/regs/reg_reset_tb.sv`` probes the RTL
of the register block through 392 reads with a core reset behind each
acknowledge, and checks that ``core_rdata`` holds from the acknowledge to the
capture and that the acknowledge is not withdrawn (``make reg-reset-test``).

``tests/regs/settings_reset_tb.sv`` holds the settings to the register map's
reset rule at the ports of ``bsc``. Through the register port alone, it reads
all 32 pending settings (``MAP[0]`` to ``MAP[7]``, and ``LANE_STREAMS``,
``LANE_SHIFT`` and ``LANE_BEAM`` of lanes 0 to 7) and ``STATUS`` after the
power-up reset, where an unknown bit counts as wrong, after every writable bit
is written to 1, after a core reset alone, after a second pattern is written
and a configuration reset alone, and after a second core reset alone: 198
reads, each expecting 0 after a core reset, the written value after a
configuration reset, and 0 at a lane of ``LANES`` or more. The active settings
cannot be read, and of them only the map's valid bits can show at the ports:
an entry left valid by a core reset, with its RU ID and beam ID cleared,
would take a descriptor of RU ID 0 and beam ID 0 as its stream's section. So
for each map entry in turn the testbench commits that entry alone as valid,
with a nonzero RU ID and beam ID, and checks that ``CNT_UNMAPPED`` counts a
section of RU ID 0 and beam ID 0 but not one of the entry's IDs; after a
core reset alone it sends sections of RU ID 0 and beam ID 0, of the entry's
old IDs and of 0 and 0 again, and ``CNT_UNMAPPED`` must read 3 (24 more
reads, 222 in all). No output can show a missing core reset of the other
active fields (the map's RU IDs and beam IDs, and each lane's streams, shift
and beam ID): while every valid bit is clear no descriptor is found and no
lane is fed, and the first commit's apply loads every active field from its
pending copy. The active page is ``STATUS[2]``, read at every step.
``make settings-reset-test`` runs the testbench on the RTL of releases 1.0 to
2.2, where it must pass, and on release 1.0's RTL with one reset replaced by
an empty statement, once for each of the six pending settings and once for
the active map's valid bits, where it must fail.

A directed testbench of the egress alone, ``tests/egress/egress_tb.sv``,
holds ``bsc_egress`` of releases 1.2 and 2.0 to the port rules with a
scoreboard of every popped word (``make egress-test``). Its cases are both
entries full, ``egr_ready`` dropping on the cycle the buffer fills, and on
the cycles around it, ``egr_ready`` low across a core reset, a transfer in
the first cycle after reset, back-to-back throughput, and 24,000 random
cycles.

Sizes and margins
-----------------

The figures below are plan estimates. Synthesis and placement replace them,
and the run records in ``runs/`` give the measured values.

Stage budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period at SS
     - 889
   * - Setup uncertainty
     - 27
   * - Clock to output, SDFHx1 at SS
     - 97
   * - Setup of the capturing flip-flop
     - 36
   * - OCV, 5% of the data path
     - about 40
   * - Left for logic and wire in an internal stage
     - about 690
   * - Left at port registers, after 30 ps of skew
     - about 660

The trial netlist is accepted when placed timing at SS, with scan
flip-flops, clock gates, OCV and uncertainty in, is within 5% of the period
(worst slack above -44 ps). Long paths are fixed in the RTL until then.

``egr_ready`` arrives 578 ps after the clock and leaves 311 ps. After 27 ps
of uncertainty, 30 ps of skew and about 15 ps of OCV, about 240 ps remain for
the buffer tree, the load mux and the setup of the egress flip-flops. The
flip-flops are placed beside the east pins to keep that route short.

The SRAM gives read data 218 ps after the clock, 240 ps derated. The period
less the read, the uncertainty, the setup and about 35 ps of OCV leaves about
550 ps in A1 for the first-contribution select and the 32-bit add.

The SRAM inputs need 50 ps of hold at every corner. Their roughly 720 inputs
(180 a lane) are expected to take 1,500 to 2,200 hold cells, inside the 15%
allowance for buffers below.

Throughput
~~~~~~~~~~

One symbol of eight full-carrier streams is 8 x 273 x 12 = 26,208 samples. At
28,000 symbols a second (14 in each 0.5 ms slot) that is 734 million samples a
second, 65% of the ingress cycles at 1.125 GHz.

With samples offered back to back, a pair uses two bank cycles (one read and
one write), which is one bank cycle a sample. Draining takes 6 reads a PRB in
each lane, 1,638 a symbol. The lanes drain in parallel, and in the worst case
each of these reads takes a cycle from ingress. The sustained rate is then
26,208 / 27,846 = 94%, against the goal of at least 90%.

The bound holds while sections are at most 20 PRBs. The source order then keeps
every stream within 20 PRBs of the slowest, so PRB p is complete at least 20
PRBs before any stream reaches PRB p + 40, which needs its slot. Egress drains
a PRB of four lanes in 24 cycles, while eight streams need 96 samples to pass
one PRB, so a slot is free again before it is needed. The ``throughput`` run
measures the figure with 13-PRB sections.

Area
~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Cells, estimate
   * - Lane (multiplier 2,400, accumulator 1,800, drain and FIFO 2,800,
       control 800)
     - 7,800 each
   * - Ingress, decode, sequencer, window, registers, crossing, egress
     - 6,300
   * - Repair, hold and clock buffers
     - 15%
   * - Total at 4 lanes
     - about 43,000 (6,000 flip-flops)

This is about 6,600 um2 of cells. The four partial-sum SRAMs take
4 x 16.72 x 84 = 5,618 um2 and the four weight SRAMs 4 x 8.36 x 42 =
1,404 um2, 7,022 um2 together. At 53% utilization the core is
(6,600 + 7,022) / 0.53 = 25,700 um2, which at 3:2 is about 196 x 131 um.

Across the core, the west and east columns and two channel pairs take
28 + 2 x (2 x 16.72 + 36) + 25 = 192 um of the 196 um. Down the core, a
partial-sum SRAM over a weight SRAM takes 84 + 42 = 126 um of the 131 um.

``LANES`` is set after the first synthesis to the value in 3 to 5 whose
synthesized logic cells come nearest 50,000. We start at 4 lanes. The
estimate gives 37,500 logic cells at 4 lanes and 45,300 at 5, which would call
for 5, so the count of the first synthesis in ``runs/`` decides. Five lanes
bring ten SRAMs and a third channel, about 218 x 145 um, and the floorplan
script lays that out from ``LANES`` without change. The locked cell ceiling
is 100,000.

Speed grade
-----------

Release 2.0 runs the block at 1.25 GHz in the same four slots, so it keeps
release 1.2's function and release 1.0's abstract: the die of 207.36 x
140.40 um, the 319 signal pins with their layers, boxes and order, and the
M7 supply straps at the same places, so that the chip's M8 feed points land
as before. It is a new layout from synthesis, not an ECO. Its sources are
release 1.2's patched copy with one more RTL patch (``eco/g1250/``), and its
constraints and flow settings are files of their own
(``constraints/bsc_1250_*.sdc``, ``flow/settings_1250.tcl``). The period
stands once, in ``constraints/bsc_1250_period.sdc``, which both mode files
read.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

Only the core clock in ``func`` changes. ``cfg_clk`` keeps 4.0 ns, the
``shift`` mode keeps 10 ns on both clocks, and the uncertainties, the 5%
OCV and the port budgets stay as they are in ps, because the chip's routes
to the block are the same wires.

.. list-table::
   :header-rows: 1

   * - Item
     - 889 ps
     - 800 ps
   * - Setup uncertainty
     - 27
     - 27
   * - Clock to output, SDFHx1 at SS
     - 97
     - 97
   * - Setup of the capturing flip-flop
     - 36
     - 36
   * - OCV, 5% of the data path
     - about 40
     - about 35
   * - Left for logic and wire in an internal stage
     - about 690
     - about 605
   * - Left at the east ports after the 578 ps budget
     - 311
     - 222 (195 after uncertainty)
   * - Left after the SRAM read (240 ps derated)
     - about 550
     - about 470

The bounds on the register read, the reset assertions and the scan ports
follow the period. The read of ``core_rdata`` from the held address keeps
its maximum delay of one core period (800 ps), because it had 123.9 ps at
placement and 118.2 ps routed (runs 55 and 56). A word's read to its
write-back stays at 4 cycles.

Cells and thresholds
~~~~~~~~~~~~~~~~~~~~

RVT and LVT carry the design, and SLVT goes to the paths that need it, up to
the 32% cap. Synthesis maps with all three thresholds and the flip-flops in
LVT, and the repairs of the flow move each cell to the threshold that its
slack allows. The full adder cell is left out of the grade's synthesis,
because its one drive makes the sum output slow into any load and chains of
it set the window and multiplier paths. Gates do those sums in time for
about 4% more cell area. The hold delay cells are kept off the port
buffers, which repair does not resize. Hold at FF is repaired with the
threshold plan in place, with 50 ps kept at the SRAM inputs as before. The
extra leakage of the plan is small against the idle bar (run 55).

Egress
~~~~~~

``egr_ready`` has 195 ps after uncertainty, which release 1.0's structure
(a buffer tree into the load mux of 97 output flip-flops, about 180 ps) does
not meet. Moving the fan-out to the output side is worse, because clock to
output costs more than setup. In the grade, E0 is a two-entry output buffer.
A picked word is written into the entry that a write pointer names, and the
write decision still uses the registered ready, so ``egr_ready`` never
reaches the FIFO pops. The read pointer is held in 12 equal copies beside
the east pins, each driving the 2:1 output selects of one slice of about
eight bits with no buffer. ``egr_ready`` loads only the copies and the port
valid, 14 flip-flops, and each output leaves through one select. The
entries are gated by their write enables, and the copies and the port valid
by a gate whose enable does not depend on ``egr_ready``, so every egress
flip-flop is behind a clock gate. Behaviour at the ports is unchanged to the
cycle, so the interface document stands for the grade as written.

Power runs
~~~~~~~~~~

The power runs use the grade's clock. At 800 ps the rated share of cycles is
58.7%, so ``workload`` offers 47 of every 80 cycles and ``partial`` 47 of
160 (see Power), and every run at 800 ps sets ``+cfg_period_ns=4.013`` (see
Testbench). Full-load power and IR drop rise with the clock, and the idle
and partial-load bars are the same shares as before.

Spares
~~~~~~

The grade places the same 66 spare clusters as release 1.1, on its 15 by 10
grid, once the scan chains are stitched, so that it can take a metal-only
fix. They are fixed and kept from repair, and the spare flops are on no
clock tree and no chain.

Power and area recovery
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 is the grade built again from release 2.0's sources and
constraints, with its function, clock, port budgets, abstract, M7 straps,
spare clusters and 16 scan chains, to targets of its own: full-load
standard-cell power at most 14.50 mW and at most 58,289 routed standard
cells, spares included (5% under release 2.0's 15.27 mW and 61,357), idle
power not above release 2.0's 1.583 mW and at most 15% of the new full
load, partial load at most 45%, and every other figure as for release 2.0.
Its flow settings are a file of their own (``flow/settings_1250_lp.tcl``)
read after the grade's. The scan chains are ordered by clock gate, because
in shift every gate is open and a link from one gate's registers to
another's takes the skew between their branches as hold.

Functional mends
~~~~~~~~~~~~~~~~

Release 2.2 is release 2.1 with three mends of the function, laid out again
from synthesis with release 2.1's flow, clock, limits and abstract: the slot
boundary after a slot of unmapped sections (Slot boundary), the saturation
count of a sum that rounding brings back to -32768 (Drain), and the register
handshake across a core reset (Resets). The RTL, model and bench changes are
patches in ``eco/g1250fix/``, applied after those of release 2.1. The
handshake's clock-side copy of the configuration reset adds a path from
``cfg_rst_n`` into ``clk``, which in shift mode bypasses its synchronizer, so
the grade's shift constraints gain one bound for it
(``constraints/bsc_1250_fix_shift.sdc``). The flow reads one more settings
file (``flow/settings_1250_fix.tcl``), which gives chain 15 the test enable
(Scan) and keeps the egress flip-flops in a strip beside the east pins during
placement.

RTL freeze
----------

The RTL is frozen at commit ca2ec65, together with the outline and the pin
placement below. Later RTL changes need a reason from a report, a review or a
failing test, and a change after the freeze is made as an ECO on the frozen
database.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 207.36
     - 140.40
     - 29,113
   * - Core
     - 203.04
     - 136.08
     - 27,630

The core is 2.16 um inside the die on every side. The outline was sized by
the floorplan stage for 53% utilization with every flop counted at the area of
its scan replacement (53.0% at the floorplan of the frozen netlist).

Pins are placed by edge and interface:

- west: ``ing_smp_*`` and ``ing_sec_*``, on M4 and M6
- east: ``egr_*``, on M4 and M6
- north: ``reg_*``, ``cfg_clk`` and ``cfg_rst_n``, within 60 um of the west
  end, over the register block, on M5 and M7
- south: ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in`` and
  ``scan_out``, on M5 and M7
