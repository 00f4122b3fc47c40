Interface
=========

The combiner ``bsc`` has two clock domains. The west streams, the egress port
and the datapath run on ``clk``. The register port runs on ``cfg_clk``, which
is asynchronous to ``clk``. ``LANES`` is the number of beam lanes (4 in this
implementation, 3 to 5 accepted).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, at least 4 ``clk`` cycles
   * - ``cfg_clk``
     - in
     - 1
     -
     - Configuration clock, 4.0 ns
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Configuration reset, active low, at least 4 ``cfg_clk`` cycles
   * - ``ing_smp_valid``
     - in
     - 1
     - ``clk``
     - Sample valid
   * - ``ing_smp_ready``
     - out
     - 1
     - ``clk``
     - Sample ready
   * - ``ing_smp_data``
     - in
     - 32
     - ``clk``
     - Sample, I in [15:0], Q in [31:16], two's complement
   * - ``ing_sec_valid``
     - in
     - 1
     - ``clk``
     - Section descriptor valid
   * - ``ing_sec_ready``
     - out
     - 1
     - ``clk``
     - Section descriptor ready
   * - ``ing_sec_data``
     - in
     - 64
     - ``clk``
     - Section descriptor (below)
   * - ``egr_valid``
     - out
     - 1
     - ``clk``
     - Egress word valid
   * - ``egr_ready``
     - in
     - 1
     - ``clk``
     - Egress ready from the framer
   * - ``egr_data``
     - out
     - 64
     - ``clk``
     - Two subcarriers of one beam (below)
   * - ``egr_tag``
     - out
     - 32
     - ``clk``
     - Beam ID, symbol, PRB and subcarrier pair (below)
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - Register request, held until ``reg_ack``
   * - ``reg_write``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``cfg_clk``
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - High for one cycle when the access is done
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - Read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - both
     - Test mode, low in functional operation
   * - ``scan_in``
     - in
     - 16
     - both
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - both
     - Scan chain outputs, held low until the chains are stitched

Every data input is captured by a flip-flop and every output comes from one.
``egr_ready`` is the exception: it selects the load of the egress output
register in the same cycle. ``ing_smp_ready``, ``ing_sec_ready``,
``egr_valid`` and ``reg_ack`` are forced low while their domain's synchronized
reset is asserted.

Reset release
~~~~~~~~~~~~~

Each reset is released through a two-flop synchronizer on its own clock, so a
port opens a fixed number of edges after its reset input rises. Edge 1 is the
first rising edge of the port's clock that takes the release. The chip's reset
sequencer can start traffic at once, and the first transfers then take place
at these edges.

.. list-table::
   :header-rows: 1

   * - Port
     - Low at
     - First high at
     - Condition
   * - ``ing_smp_ready``, ``ing_sec_ready``
     - ``clk`` edges 1 and 2
     - ``clk`` edge 3
     -
   * - ``reg_ack``
     - ``cfg_clk`` edges 1 to 6
     - ``cfg_clk`` edge 7
     - ``reg_req`` high at edge 3, an address outside the weight pages, and
       ``rst_n`` released

A register request is taken at edge 3 at the earliest. The core answers it
within 3 ``clk`` cycles, which is less than one ``cfg_clk`` cycle at the
specified periods, so the figure does not depend on the phase between the two
clocks. A weight access can wait for the weight bank and finish later.

Streams
-------

Both west streams and the egress port use valid/ready. A word moves in a
cycle where valid and ready are both high. The source must hold the word
stable while valid is high and ready is low, and may not drop valid before
the transfer. The two west streams are independent, so a section's samples
may be offered before its descriptor is taken.

Section descriptor
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [7:0]
     - RU ID
     - Matched against the beam map
   * - [22:8]
     - beam ID
     - Matched against the beam map
   * - [30:23]
     - slot
     - Slot number, carried only
   * - [34:31]
     - symbol
     - Symbol, 0 to 13
   * - [43:35]
     - start PRB
     - First PRB of the section
   * - [52:44]
     - PRB count
     - 0 to 20 in normal traffic, 0 ends the stream's symbol
   * - [53]
     - slot toggle
     - Inverted by the source at each new slot in which it sends sections
   * - [63:54]
     - reserved
     - Ignored

A section of N PRBs is followed on the sample stream by 12N samples in
subcarrier order, starting with subcarrier 0 of the start PRB. Samples of one
section are contiguous on the sample stream, and sections are taken in the
order of their descriptors. A section whose start PRB plus PRB count exceeds
273 is malformed. Its samples are consumed and dropped.

Source order
~~~~~~~~~~~~

Within a slot the source sends each symbol's sections in PRB order per
stream, at most 20 PRBs each. The next section always comes from the stream
whose next section has the lowest symbol, then the lowest start PRB, then the
lowest stream index. A stream that stops short of PRB 272 in a symbol should
end the symbol with a PRB count 0 section. If it does not, its PRBs are drained
by force when the window needs their slots, and each is counted as an
overrun. No sample is lost in that case, because the stream sends nothing more
for those PRBs. Traffic that keeps every rule above can also force drains:
when a stream's first section of a symbol starts 40 PRBs or more above a PRB
of another stream that the lane still holds, that PRB is forced out and
counted once for each lane and symbol, with every word right (for example,
on one lane, stream 0 sending PRBs 0 to 19 and stream 1 PRBs 40 to 59, both
ending the symbol).

Egress word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port bits
     - Field
   * - ``egr_data[15:0]``
     - I of the even subcarrier (2 x pair)
   * - ``egr_data[31:16]``
     - Q of the even subcarrier
   * - ``egr_data[47:32]``
     - I of the odd subcarrier (2 x pair + 1)
   * - ``egr_data[63:48]``
     - Q of the odd subcarrier
   * - ``egr_tag[14:0]``
     - beam ID of the lane
   * - ``egr_tag[18:15]``
     - symbol
   * - ``egr_tag[27:19]``
     - PRB
   * - ``egr_tag[30:28]``
     - subcarrier pair, 0 to 5
   * - ``egr_tag[31]``
     - always 0

Within one lane, words leave in ascending symbol, PRB and pair order.
Between lanes, egress is round robin. After a word of lane l, the next word
comes from the first lane after l (in ascending order, wrapping from the last
lane to lane 0) that has a word waiting. When a drain finishes is not fixed,
so in general a checker must compare each beam's words on their own. It can
rely on the round-robin order only while it knows that lanes have words
waiting, for example in the words that follow a long hold of ``egr_ready``.

Latency
~~~~~~~

A PRB drains once it is complete. The latency is counted from the ``clk``
edge at which the sample that completes the PRB transfers on the west port.
With ``egr_ready`` held high, no word ahead of the PRB in egress, and no
further sample pair for that lane in the meantime, ``egr_valid`` is high
with the PRB's first word at the 14th rising edge after it, so the word can
transfer at that edge. This holds
whether the completing sample is the PRB's own last sample or a sample of
another stream that passes the PRB. Drain reads take only the bank cycles
that ingress leaves free, so samples for the same lane in the meantime make
the latency longer.

Register port
-------------

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds all four until a cycle in which ``reg_ack`` is high.
For a read, ``reg_rdata`` is valid in that cycle. The master drops ``reg_req``
in the cycle after ``reg_ack``, or keeps it high to issue the next access.
The block captures the request, passes it to the core through a two-flop
synchronizer, performs it on ``clk``, and returns an acknowledge through a
second synchronizer. An access other than a weight access is acknowledged at
the fourth ``cfg_clk`` edge after the one that takes it. A weight access can
wait for the bank. A new request is taken only after the acknowledge of the
previous one has returned low. An access in progress at a core reset is held
or repeated as the specification gives under Resets.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Unused bits read 0 and ignore writes. An
address outside the map reads 0 and ignores writes. "Pending" registers
write a pending copy of the setting, which becomes active at a commit. Reads
of a pending register return the pending copy.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x0000
     - ``ID``
     - RO
     - [7:0] ``LANES``, [31:16] 0xB5C0
   * - 0x0001
     - ``STATUS``
     - RO, W1C
     - [0] commit armed (RO), [1] write rejected while armed (sticky, write 1
       to clear), [2] active weight page (RO)
   * - 0x0002
     - ``COMMIT``
     - WO
     - [0] swap weight pages. Any write arms a commit. Reads 0
   * - 0x0004
     - ``CNT_UNMAPPED``
     - RO, clear on write
     - [15:0] sections dropped as unmapped, saturating
   * - 0x0005
     - ``CNT_MALFORMED``
     - RO, clear on write
     - [15:0] sections dropped as malformed, saturating
   * - 0x0006
     - ``CNT_LATE``
     - RO, clear on write
     - [15:0] samples dropped as late, saturating
   * - 0x0007
     - ``CNT_OVERRUN``
     - RO, clear on write
     - [15:0] PRBs drained by force, saturating
   * - 0x0010 + e
     - ``MAP[e]``, e = 0 to 7
     - RW, pending
     - [7:0] RU ID, [22:8] beam ID, [31] valid
   * - 0x0020 + l
     - ``LANE_STREAMS[l]``
     - RW, pending
     - [7:0] stream-to-beam enable, bit s enables stream s on lane l
   * - 0x0028 + l
     - ``LANE_SHIFT[l]``
     - RW, pending
     - [4:0] right shift applied at drain
   * - 0x0030 + l
     - ``LANE_BEAM[l]``
     - RW, pending
     - [14:0] beam ID carried in the egress tag
   * - 0x0038 + l
     - ``CNT_SAT[l]``
     - RO, clear on read
     - [15:0] drained subcarrier samples of lane l whose I or Q the drain
       saturated, saturating. New in release 1.1, clear on read from
       release 1.2
   * - 0x1000 + 256 l + 16 s + b
     - ``WEIGHT[l][s][b]``
     - RW, loading page
     - [11:0] I, [23:12] Q of the weight of stream s, subband b (0 to 15) on
       lane l

The map entry index is the stream number. After a core reset every register
and every pending and active setting is 0, page 0 is active and page 1 is the
loading page. Weight words are not cleared by reset. A lane whose index is
``LANES`` or more reads 0, ignores writes and never sets ``STATUS[1]``. A write
to ``CNT_UNMAPPED``, ``CNT_MALFORMED``, ``CNT_LATE`` or ``CNT_OVERRUN`` clears
it, and a clear wins over an event of the same ``clk`` cycle.

``CNT_SAT`` was added in release 1.1, and release 1.0 reads 0 at these
addresses. From release 1.2 a read returns the count and, in the same ``clk``
cycle, loads the counter with the saturation events of that cycle (0, 1 or 2).
Every event is therefore counted exactly once over a sequence of reads, until
the counter stops at 0xFFFF, and a read of a stopped counter returns 0xFFFF.
Writes to ``CNT_SAT`` are ignored. The counters are in the core domain and are
cleared by a core reset. Release 1.1 cleared a counter on any write to its
address instead, with the clear winning over a saturation in the same cycle,
so the events between a read and its clearing write were lost.

A configuration reset alone can meet a ``CNT_SAT`` read in flight. A
``cfg_rst_n`` assertion from the ``cfg_clk`` cycle after the one in which the
request is taken up to the cycle of ``reg_ack`` loses the count of that read:
the core has already read and restarted the counter, and the master gets no
acknowledge. The request stays high for at least one ``cfg_clk`` cycle, which
is longer than the core needs to synchronize it and perform the read. Only for
an assertion in the cycle in which the request is taken is the outcome free
(the read is performed or not). Events after the read are counted in either
case.
