Sodalite-BSC beamspace combiner
===============================

``bsc`` is the uplink beamspace combiner of the fronthaul multiplexer, built
as one flat ASAP7 macro that the chip places four times, once per shared
cell. Samples of up to eight input streams enter from the west. Each sample is
multiplied in every beam lane by a complex weight chosen by its stream and
subband, the products of all streams are summed per beam over a 40-PRB window
held in SRAM, and finished PRBs leave to the east as rounded 16-bit beam
samples. The core clock is 1.125 GHz (889 ps) at SS, 0.63 V, 100 C.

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
matches no entry is unmapped: it is dropped with its samples and counted in
``CNT_UNMAPPED``. A malformed section (start PRB plus PRB count over 273) that
is mapped is dropped with its samples and counted in ``CNT_MALFORMED``.
Dropped sections change no other state.

Before matching, a descriptor is looked up in the active map and, while a
commit is armed, also in the pending map. A descriptor found in neither is
unmapped and is dropped at once, without being taken as a slot boundary.

Slot boundary
~~~~~~~~~~~~~

A descriptor that is found in either map and whose slot toggle differs from
the toggle of the last such descriptor opens a new slot. So does the first
such descriptor after a core reset. At a slot boundary, once every sample
before the descriptor has passed the window stage:

1. every stream ends its symbol, so every touched PRB of every lane completes
   and drains;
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
also rejected that way. Between a core reset and the first descriptor that is
found in a map, a commit is applied at once instead of being armed, so the
configuration can be loaded and committed before traffic starts.

A commit copies the map, the lane stream enables, the shifts and the beam IDs
from pending to active. With ``COMMIT[0]`` set it also swaps the weight
pages: the loading page becomes active and the old active page becomes the
loading page, with its contents unchanged. With ``COMMIT[0]`` clear the active
page stays.

Streams, symbols and progress
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the eight streams has a current symbol, a progress and an end flag.
After reset and after each slot boundary every stream is "not started". When
a mapped section of stream s with symbol y starts (its first sample reaches
the window stage, or at the descriptor for a count-0 section):

- if the stream is not started or its current symbol differs from y, its
  current symbol becomes y, its progress is cleared and its end flag is
  cleared;
- a count-0 section then sets the end flag.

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
order, and the slot is free once the PRB's six words have been read.

When the first sample of PRB p of symbol y of stream s reaches the window
stage, each lane that takes stream s checks slot p mod 40:

- free: the slot takes (y, p), and this is the PRB's first contribution;
- holds (y, p) and not complete: the sample contributes;
- holds (y, p) and complete: the PRB's samples of this stream are late;
- holds an older PRB (lower symbol, or same symbol and lower PRB): if that
  PRB is complete the stage waits until it has drained. Otherwise every
  incomplete PRB of the lane up to and including it is forced complete, each
  counted once in ``CNT_OVERRUN``, and the stage waits until they have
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
and ``egr_valid`` fall while the reset is asserted. A register access on the
configuration side that is in progress, or that starts during the core reset,
is held and completes after the reset ends. The west source shares the core
reset and must restart both streams at a section boundary. Weight words are
not cleared.

A configuration reset alone (``cfg_rst_n`` low) clears the request,
acknowledge and read-data flip-flops of the ``cfg_clk`` side and forces
``reg_ack`` low. An access that was in flight in the core is completed there
and its acknowledge is discarded. A new request is taken only once the
synchronized acknowledge is low. The core's settings and traffic are not
affected.

In the first cycle after either reset ends, the port of that domain may
transfer: a descriptor, a sample or a register request presented then is
taken normally (the register request completes once the acknowledge
handshake allows it).
