Track finder core: interface
============================

The track finder core takes drift-chamber hits of eight phi sectors on a 64-bit AXI4-Stream, scores every pair of hits
on adjacent superlayers with a small INT8 classifier, and sends the merged track candidates of each event on a second
64-bit AXI4-Stream. It is configured over a byte-wide register ring on its own 100 MHz clock. This page gives what is
seen at the ports and registers, fully enough to verify the core from them. The formats of hits, edges and candidates,
and the classifier itself, are in the specification's chapters "Data formats" to "Run control and settings".

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.125 GHz (888.89 ps).
   * - ``rst_n``
     - in
     - Core reset, active low. Asserted asynchronously, released through a two-flop synchronizer on ``clk``.
   * - ``ring_clk``
     - in
     - Ring clock, 100 MHz, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low. Asserted asynchronously, released through a two-flop synchronizer on ``ring_clk``.

``rst_n`` must stay low for at least 64 ``clk`` periods. That covers the synchronizer, the reset pipeline to the tiles,
two gated clock edges in every unit, and the synchronizer that tells the ring domain that the core is in reset.
``ring_rst_n`` must stay low for at least 4 ``ring_clk`` periods, which covers its synchronizer in each domain.

A core reset alone clears every ``clk``-domain control register: the registers of the map below return to their reset
values, a run in progress ends, every queue and FIFO empties, the track stream restarts, and the core half of the ring
handshake clears. The SRAM contents are kept, so a weight set survives a core reset. ``hit_tready`` and ``track_tvalid``
are low from the assertion of ``rst_n`` to the end of the core reset, and the ring keeps forwarding frames, with the
done bit clear on every frame addressed to this chip. After the release the hit port discards accepted beats up to and
including the first beat with ``hit_tlast``, because the rest of an event cut by the reset must not be taken as a whole
event. A link therefore sends one empty event after its own start.

A ring reset alone clears the ring receiver and transmitter and both halves of the handshake between the domains. The
core's settings, weights and a run in progress are kept. ``ring_out_valid`` is low from the assertion of ``ring_rst_n``
to the end of the ring reset, and frames that arrive during it are lost (the master times out and retries). After the
release the receiver discards bytes until it has seen ``ring_in_valid`` low for one cycle, so that a release in the
middle of a frame cannot shift the framing. The receiver's release passes its two-flop synchronizer first, so a frame
whose first byte arrives at one of the first three ``ring_clk`` edges after ``ring_rst_n`` rises may be discarded.

No port accepts a transfer while the logic behind it is in reset. ``hit_tready``, ``track_tvalid`` and ``track_tlast``
each leave a register through an AND gate with the synchronized core reset, and ``ring_out_valid`` leaves its register
through an AND gate with the synchronized ring reset. A synchronized reset falls as soon as its port is asserted, so
these outputs are low from that moment; their registers, scan flops with a synchronous clear, are cleared on the clock
edges in reset, before the gate opens again.

Hit input
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``hit_tvalid``
     - in
     - 1
     - Beat valid.
   * - ``hit_tready``
     - out
     - 1
     - Beat accepted when high together with ``hit_tvalid``.
   * - ``hit_tdata``
     - in
     - 64
     - Hit 0 in bits 31:0, hit 1 in bits 63:32.
   * - ``hit_tkeep``
     - in
     - 8
     - Hit 0 is present when bits 3:0 are all set, hit 1 when bits 7:4 are all set.
   * - ``hit_tlast``
     - in
     - 1
     - Last beat of an event.

A beat with ``hit_tkeep`` = 0x00 carries no hit. With ``hit_tlast`` it is an event with no hits for this chip, which
returns one empty track word. Hits of a beat are taken in order, hit 0 first. The port accepts beats only while a run
is active, the core is out of reset, and the beat FIFO has room. ``hit_tready`` comes from a register (gated only by the reset, see
above), and the FIFO keeps two beats of room behind it, so beats are never lost when it falls. The budget outside the core is 330 ps in both
directions.

Track output
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``track_tvalid``
     - out
     - 1
     - Word valid.
   * - ``track_tready``
     - in
     - 1
     - Word taken when high together with ``track_tvalid``.
   * - ``track_tdata``
     - out
     - 64
     - Track candidate, or the empty-event word.
   * - ``track_tlast``
     - out
     - 1
     - Last word of an event.

Every event sends at least one word, and events leave in the order in which they arrived. While ``track_tvalid`` is
high and ``track_tready`` low, the word and ``track_tlast`` hold. ``track_tready`` goes straight from its pin to the load
enable of the output register, so a word is neither lost nor sent twice when ready changes in any cycle. The budget
outside the core is 440 ps in both directions.

Configuration ring
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``ring_in_valid``
     - in
     - 1
     - Byte valid.
   * - ``ring_in_data``
     - in
     - 8
     - Frame byte.
   * - ``ring_out_valid``
     - out
     - 1
     - Byte valid.
   * - ``ring_out_data``
     - out
     - 8
     - Frame byte.

A frame is eight contiguous valid bytes, with at least one idle cycle between frames. Byte order:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - Hop count
   * - 1
     - Command: bit 0 write (1) or read (0), bit 7 done, bits 6:1 passed on unchanged
   * - 2, 3
     - Register address, most significant byte first
   * - 4 to 7
     - Data, most significant byte first

Every chip stores each frame and sends it on with the hop count less one (modulo 256), so every frame returns to the
ring master. A frame that arrives with hop count 0 is addressed to this chip. Its access goes to the register block
in the ``clk`` domain through a four-phase request and acknowledge with the data held stable. The frame leaves with
done set, and for a read with the register's value in bytes 4 to 7, only after the register block has acknowledged the
access as performed. When the core is in reset, the handshake is still busy with an earlier access, or the access is
refused, the frame leaves with done clear and its data unchanged, and the master retries it. The first byte of a frame
leaves at most 16 ``ring_clk`` cycles after its last byte arrived. The budget outside the core is 5 ns in and out
against ``ring_clk``.

Registers
---------

Addresses are 16-bit word addresses and data is 32 bits. A write keeps only the bits of its fields, and a read returns
the fields with zeros above them (a THRESHOLD of -84 reads back as 0x0000FFAC). Reads of an unmapped address or of a
write-only register return 0. Writes to an unmapped address or to a read-only register are performed as no-ops and
return done set. The counters are 32 bits wide, wrap, clear at every run start and in core reset, and hold after a run
ends. CANDIDATE_COUNT leaves out empty-event words, and EVENT_COUNT counts every event. A RUN_CONTROL write with bit 0
set during a run is refused whole. With no run active, bit 0 starts one and bit 1 is ignored, and bit 1 alone is
performed with no effect. The sequencer reads row r of the active set from SRAM row (WEIGHT_BASE + r) mod 256.
WEIGHT_WRITE names the SRAM row itself.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - RUN_CONTROL
     - W
     - 
     - Bit 0 start a run, bit 1 request a stop.
   * - 0x0000
     - RUN_STATUS
     - R
     - 0
     - Bit 0 run active, bit 1 stop pending, bit 2 hit port open.
   * - 0x0001
     - WEIGHT_BASE
     - R/W
     - 0
     - Bits 7:0, the first SRAM row of the active weight set.
   * - 0x0002
     - THRESHOLD
     - R/W
     - 0
     - Bits 15:0, signed. An edge is accepted when its score is at least this value.
   * - 0x0003
     - MIN_HITS
     - R/W
     - 3
     - Bits 7:0, the least number of hits in a candidate. Values below 2 act as 2.
   * - 0x0008 + s
     - WINDOW_s (s = 0 to 6)
     - R/W
     - 0x0008
     - Bits 7:0 window, unsigned; bits 15:8 offset, signed; for the superlayer pair (s, s + 1).
   * - 0x0010 + w
     - WEIGHT_DATA_w (w = 0 to 5)
     - R/W
     - 0
     - Word w (bits 32w + 31 to 32w) of the staged 192-bit weight row.
   * - 0x0016
     - WEIGHT_WRITE
     - W
     - 
     - Bits 7:0, a row: writes the staged row to that row of the weight SRAMs.
   * - 0x0020
     - EVENT_COUNT
     - R
     - 0
     - Events closed since the run started.
   * - 0x0021
     - EDGE_COUNT
     - R
     - 0
     - Edges scored since the run started.
   * - 0x0022
     - ACCEPT_COUNT
     - R
     - 0
     - Edges accepted since the run started.
   * - 0x0023
     - DROPPED_HITS
     - R
     - 0
     - Hits dropped by full buckets since the run started.
   * - 0x0024
     - CANDIDATE_COUNT
     - R
     - 0
     - Track candidates sent since the run started.

Requests that meet
------------------

Where two requests can meet on one register, memory or port, the outcome is fixed as follows.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Sector SRAM
     - A hit write and an edge-engine read in one cycle
     - The write is performed and the read is retried in a later cycle. Writes are never delayed.
   * - Weight SRAMs
     - A ring weight write and the broadcast
     - A weight write, a WEIGHT_BASE write and a run start are refused (done clear) while a run is active, so the two
       never meet.
   * - Label SRAM
     - A union of one event and the close of another
     - The close of an event starts only when all of its results have been merged; unions of the next event (other
       bank) wait while the close uses the SRAM, so each event's candidates are those of its own unions.
   * - Settings
     - A window, threshold or min_hits write during a run
     - The write is accepted at once and applies from the next event that any sector starts. Each event uses one set
       of settings throughout.
   * - Run control
     - A stop request during an open event
     - The hit port closes after that event's ``tlast`` and accepts at most two beats after it. Beats that the port
       accepted after that ``tlast`` stay in the beat FIFO and are processed as the first beats of the next run.
   * - Run control
     - A stop request with no event open
     - The hit port closes at once and accepts at most two beats after the stop is performed. The run ends when
       every accepted event has closed and every tile clock is stopped, and RUN_STATUS bit 0 then falls.
   * - Ring and core
     - A frame for this chip while the core is in reset, or in the window between the two domains' releases
     - The frame returns with done clear and no access is made; the master retries.
   * - Ring and core
     - A core or ring reset while an access is in its handshake
     - The access may or may not have been made. Its frame returns with done clear (core reset) or is lost (ring
       reset), so the master retries it. A core reset clears WEIGHT_DATA, so a row load cut by one is repeated whole.
   * - Track output
     - ``track_tready`` low while a word is waiting
     - The word holds; no later word passes it.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable. Low in functional mode.
   * - ``scan_in``
     - in
     - SCAN_CHAINS
     - Chain inputs. Bits 8t to 8t + 7 are the chains of tile t, bits 64 and up the top's own chains, the last of which is on ``ring_clk``.
   * - ``scan_out``
     - out
     - SCAN_CHAINS
     - Chain outputs, in the same order.

Chains hold at most 300 flops, each on one clock. Every flop is in a chain but the two stages of each synchronizer.
Shift runs both clocks at 10 ns, with a budget of 2 ns on the scan ports. While ``scan_en``
is high every SRAM chip enable is low.
