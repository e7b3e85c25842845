Track finder core: specification
================================

The track finder core pairs the drift-chamber hits of eight phi sectors into edges, scores every edge with a
three-layer INT8 classifier on one tile per sector, and merges the accepted edges of each sector into track candidates.
Hits arrive on a 64-bit AXI4-Stream, candidates leave on a second one, and the settings and weights are written over a
register ring, as the specification's requirements set out in section 1 (Function).

Data formats
------------

Hit word
~~~~~~~~

A hit is a 32-bit word. A beat of ``hit_tdata`` carries hit 0 in bits 31:0 and hit 1 in bits 63:32.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Range
     - Meaning
   * - 31:29
     - sector
     - 0 to 7
     - Local sector. Sector s is served by tile s.
   * - 28:23
     - layer
     - 0 to 63
     - Layer. Its superlayer is layer[5:3].
   * - 22:15
     - wire
     - 0 to 255
     - Wire number within the layer and sector.
   * - 14:7
     - time
     - 0 to 255
     - Drift time.
   * - 6:0
     - charge
     - 0 to 127
     - Charge.

Hit 0 of a beat is present when ``hit_tkeep[3:0]`` is 0xF and hit 1 when ``hit_tkeep[7:4]`` is 0xF. Any other value of
a half means that half carries no hit, and its data is ignored. A beat with no hit and no ``hit_tlast`` adds
nothing to the event. ``hit_tlast`` ends the event, and the hits of that beat belong to it, so a beat with ``hit_tkeep`` = 0x00 and
``hit_tlast`` either ends an event or, on its own, is an event with no hits. Hits are taken in order: beats in order of
acceptance, and hit 0 before hit 1 within a beat.

The beats that the core discards after a core reset are given with the resets in the interface description. The
discard happens once per core reset, so a run that is started after a stop, without a core reset in between, discards
nothing.

Buckets, slots and nodes
~~~~~~~~~~~~~~~~~~~~~~~~

The hits of one event are sorted into buckets, one per sector and superlayer. Each bucket has 16 slots, filled in
arrival order from slot 0. The 17th and every later hit of a bucket in one event is dropped and counted in DROPPED_HITS.
A dropped hit takes part in nothing else.

A hit's node number within its sector is {superlayer[2:0], slot[3:0]}, 0 to 127. The sector image of event e is held
in bank e mod 2, where e counts the events of the run from 0. An edge is named by {bank, node a, node b} (15 bits), with
node a on the inner superlayer. The edge name is internal. It is visible only in the track words, through the root
node.

Track word
~~~~~~~~~~

Every event sends its candidates, or one empty-event word when it has none, and ``track_tlast`` is set on the last word
of the event.

.. list-table::
   :header-rows: 1

   * - Bits
     - Candidate word
     - Empty-event word
   * - 63
     - 0
     - 1
   * - 62:47
     - event number
     - event number
   * - 46:44
     - sector
     - 0
   * - 43:37
     - root node
     - 0
   * - 36:29
     - hits in the component, 2 to 128
     - 0
   * - 28:0
     - 0
     - 0

The event number counts the events of the run from 0, modulo 2^16. Empty events and events without candidates take a
number like any other event.

Label word
~~~~~~~~~~

The connected-components unit keeps one 8-bit label per node in two 128x64 SRAMs, each serving four sectors. Word
{bank, sector[1:0], node[6:3]} of the SRAM of sectors 4k to 4k + 3 holds the labels of nodes 8n to 8n + 7, with the
label of node n at bits 8(n mod 8) + 7 to 8(n mod 8).

.. list-table::
   :header-rows: 1

   * - Label bit 7
     - Bits 6:0
     - Meaning
   * - 1
     - size - 1
     - The node is a root. The component holds size hits, saturating at 128 (stored 127).
   * - 0
     - parent node
     - The node is linked under the parent.

A dirty flag per word and bank records that the word was written in the current event. A word whose flag is clear reads
as eight roots of size 1 (0x8080808080808080), whatever the SRAM holds, and clearing a bank clears its flags.

Edges and features
------------------

Pairing
~~~~~~~

For every superlayer pair (s, s + 1), s = 0 to 6, each hit a of bucket s and each hit b of bucket s + 1 of the same
sector form an edge when::

   |wire_b - wire_a - offset_s| <= window_s

where window_s is unsigned (0 to 255) and offset_s signed (-128 to 127), from WINDOW_s of the event's settings. The
arithmetic has at least 10 bits, so nothing wraps. Every edge is scored, and the results of an event do not depend on
the order in which its edges are built, scored or merged.

Features
~~~~~~~~

An edge carries 16 signed INT8 features, feature r in bits 8r + 7 to 8r of ``edge_features``. In the table, a and b
are the two hits, d = wire_b - wire_a - offset_s, ``>>`` shifts an unsigned value and ``>>>`` shifts a signed value
arithmetically. sat8(x) limits x to -128 to 127.

.. list-table::
   :header-rows: 1

   * - r
     - Feature
     - Range
   * - 0
     - wire_a >> 1
     - 0 to 127
   * - 1
     - wire_b >> 1
     - 0 to 127
   * - 2
     - sat8(d)
     - -128 to 127
   * - 3
     - time_a >> 1
     - 0 to 127
   * - 4
     - time_b >> 1
     - 0 to 127
   * - 5
     - (time_b - time_a) >>> 1
     - -128 to 127
   * - 6
     - charge_a
     - 0 to 127
   * - 7
     - charge_b
     - 0 to 127
   * - 8
     - (charge_a + charge_b) >> 1
     - 0 to 127
   * - 9
     - layer_a
     - 0 to 63
   * - 10
     - layer_b
     - 0 to 63
   * - 11
     - layer_b - layer_a
     - 1 to 15
   * - 12
     - s
     - 0 to 6
   * - 13
     - (wire_a + wire_b) >> 2
     - 0 to 127
   * - 14
     - (time_a + time_b) >> 2
     - 0 to 127
   * - 15
     - (charge_a - charge_b) >>> 1
     - -64 to 63

Feature 2 saturates only when a window above 127 lets \|d\| exceed 127.

Classifier
----------

Each tile scores one edge through a network of 16 features, 16 hidden units, 8 hidden units and one score, with ReLU
after both hidden layers. The weights W are signed INT8, the biases B signed 16-bit, the hidden values h unsigned 0 to
127, and s1, s2 and s3 the shifts of the three layers (0 to 15)::

   acc1[j] = B1[j] + sum over r = 0..15 of W1[j][r] * f[r]        j = 0..15
   h1[j]   = relu_sat(rshift(acc1[j], s1))
   acc2[k] = B2[k] + sum over i = 0..15 of W2[k][i] * h1[i]       k = 0..7
   h2[k]   = relu_sat(rshift(acc2[k], s2))
   sum3    = B3 + sum over k = 0..7 of W3[k] * h2[k]
   score   = sat16(rshift(sum3, s3))

   rshift(x, s) = x                          when s = 0
                = (x + 2^(s-1)) >>> s        otherwise
   relu_sat(x)  = min(127, max(0, x))
   sat16(x)     = min(32767, max(-32768, x))

The accumulators are 24 bits wide and the magnitude of acc1 and acc2 never exceeds 294,912, so they cannot wrap for any
weight set. sum3 lies between -162,816 and 161,799 and needs 19 bits. It is shifted first and then saturated to the
16-bit score, so large sums give 32767 or -32768 rather than wrapping. The rounding constant is added before the shift,
which rounds halves towards positive infinity (rshift(-5, 1) = -2, rshift(5, 1) = 3).

Weight set
~~~~~~~~~~

A weight set is 20 rows of 192 bits in the three weight SRAMs, at rows base to base + 19, where base is WEIGHT_BASE and
the row address is (base + row) mod 256. SRAM 0 holds bits 63:0 of a row, SRAM 1 bits 127:64 and SRAM 2 bits 191:128.
Byte b of a row is bits 8b + 7 to 8b. WEIGHT_DATA_w holds bits 32w + 31 to 32w of the staged row, so a row is loaded
with six WEIGHT_DATA writes and one WEIGHT_WRITE of its row address.

Rows 0 to 16 are the schedule rows, read in turn while any tile is enabled. Bytes 16 to 23 of row q carry layer-2
input (q - 2) mod 17, which stores the layer-2 skew of the tile in the set itself.

.. list-table::
   :header-rows: 1

   * - Row
     - Bytes 0 to 15
     - Bytes 16 to 23
   * - 0
     - W1[j][0] in byte j
     - W2[k][15] in byte 16 + k
   * - 1
     - W1[j][1] in byte j
     - zero
   * - q = 2 to 15
     - W1[j][q] in byte j
     - W2[k][q - 2] in byte 16 + k
   * - 16
     - W3[k] in bytes 0 to 7, bytes 8 to 15 zero
     - W2[k][14] in byte 16 + k

Rows 17 to 19 are the parameter rows. Each holds twelve 16-bit slots, slot i in bits 16i + 15 to 16i.

.. list-table::
   :header-rows: 1

   * - Row
     - Slots
   * - 17
     - B1[0] to B1[11] in slots 0 to 11
   * - 18
     - B1[12] to B1[15] in slots 0 to 3, B2[0] to B2[7] in slots 4 to 11
   * - 19
     - B3 in slot 0, s1 in bits 3:0 of slot 1, s2 in bits 3:0 of slot 2, s3 in bits 3:0 of slot 3, the rest zero

The bytes and bits marked zero must be written as zero. The parameter rows are broadcast once at every run start, with
every tile clock enabled, and each tile keeps them until the next start. Because weight writes and WEIGHT_BASE writes
are refused during a run, every edge of a run is scored with one weight set.

Track candidates
----------------

Merging
~~~~~~~

An edge is accepted when its score is at least THRESHOLD of the event's settings, in a signed 16-bit compare. Accepted
edges are merged, the others are only counted. Merging edge (a, b) finds the roots of a and b. When the roots differ,
the larger root is linked under the smaller one, and the smaller root's size becomes the sum of both sizes, saturating
at 128. An event holds at most 128 nodes, so the sum can never pass 128, and the merge unit asserts this. Each
component is therefore named by its smallest node, and its name and size do not depend on the order in which edges
arrive. The finding step may compress paths, provided roots and sizes stay as stated; the present design does not.

Close
~~~~~

An event closes when, for every sector, the number of results returned equals the number of edges that the edge
builder sent. The close then emits one candidate for every root whose component holds at least max(MIN_HITS, 2) hits,
so MIN_HITS values of 0 and 1 act as 2 and a single hit is never a candidate. Candidates leave in ascending sector
order, and within a sector in ascending root order. An event with no candidate, including an event with no hits, sends
the empty-event word instead. Events leave in arrival order, and ``track_tlast`` marks the last word of each.

The close is complete, and the event's label bank free for the next event of its parity, once the event's last word is
written into the four-word queue ahead of the track port. The queue feeds the output register, so five words can wait
behind a stalled track port. Words still waiting there are not affected by later events, so back-pressure on the track
port delays the next close only when that queue is full.

Run control and settings
------------------------

The register map, with reset values, is in the interface description. This chapter gives the rules behind it.

Runs
~~~~

A run starts with a write of RUN_CONTROL bit 0. The start broadcasts the three parameter rows to every tile, clears
the counters, restarts the event number at 0 and then opens the hit port (RUN_STATUS bit 2), 17 ``clk`` cycles after
the start is performed. A start is refused while a run is active.
A RUN_CONTROL write with bit 0 set while a run is active is refused as a whole, so its bit 1 has no effect. When no
run is active, bit 0 starts a run and bit 1 is ignored.

A write of bit 1 alone requests a stop. When an event is open at the port, meaning that a beat was accepted after the
last ``hit_tlast``, the port closes after that event's ``hit_tlast``. When none is open it closes at once. The port
accepts at most two beats after the closing ``hit_tlast``, or after a stop with no event open is performed. Beats
accepted after the closing ``hit_tlast`` stay in the beat FIFO and become the first beats of the next run, numbered from
event 0 of that run. The run ends when every accepted event has closed and its track words have reached the output
register, and every tile clock is stopped. A stop request with no run active is performed and has no effect.

.. list-table::
   :header-rows: 1

   * - RUN_STATUS bit
     - Set
     - Cleared
   * - 0, run active
     - At the start
     - At the end of the run, and by a core reset
   * - 1, stop pending
     - By a stop request during a run
     - At the end of the run
   * - 2, hit port open
     - At the start, after the parameter broadcast
     - When the stop closes the port, and by a core reset

Bit 2 shows the run state of the port, not the cycle-by-cycle value of ``hit_tready``, which also falls while the
beat FIFO is full or a bank is not yet free.

Settings per event
~~~~~~~~~~~~~~~~~~

WINDOW_0 to WINDOW_6, THRESHOLD and MIN_HITS are staged registers. They can be written at any time. When the first
edge engine starts an event of bank p, the staged values are copied into setting set p, and every unit uses set p for
everything of that event. A write therefore applies from the next event that any engine starts, and no event mixes old
and new values. Two writes in a row (a threshold and a window, say) can fall on either side of an event start, so an
event can see the first without the second. In terms of the ports, a write performed before an event's last beat is
accepted applies to that event, a write performed after its first track word is presented does not, and one in between
may or may not.

Refused writes
~~~~~~~~~~~~~~

While a run is active, writes of WEIGHT_DATA_0 to WEIGHT_DATA_5, WEIGHT_WRITE and WEIGHT_BASE are refused, as is a
start. A refused access changes nothing, and its frame returns on the ring with done clear and its data unchanged.
Reads are never refused. The same frames are performed once the run has ended.

Register values
~~~~~~~~~~~~~~~

A write keeps the register's own bits and ignores the rest of the data word. A read returns the register's bits with
every other bit zero, so THRESHOLD reads as a 16-bit value (-84 reads as 0x0000FFAC) and WINDOW_s as {offset, window}
in bits 15:0. WEIGHT_WRITE reads as 0, and so does address 0x000F, which has no window. WEIGHT_DATA_0 to WEIGHT_DATA_5
reset to 0. The counters are 32 bits wide and wrap. They are cleared at every run start and by a core reset, and they
hold their values after the run ends.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - EVENT_COUNT
     - Events closed, empty events included
   * - EDGE_COUNT
     - Edges scored
   * - ACCEPT_COUNT
     - Edges whose score reached the threshold
   * - DROPPED_HITS
     - Hits dropped by full buckets, counted in the run that processes their event
   * - CANDIDATE_COUNT
     - Candidate words, counted when the close writes them into the queue, so words still waiting at the port are
       included. Empty-event words are excluded.

A core reset returns every register to its reset value and ends a run without closing its events. It keeps the
weight SRAMs, so a new run after a reset needs only the settings, WEIGHT_BASE and a start.

Sizes and rates
---------------

The requirements estimate 24,000 cells for a tile and 16,000 for the top's own logic. The first syntheses at full size
give about 28,000 cells for the tile (2,314 flops) and 65,020 for the top (12,628 flops, after the merge unit was
registered for timing), so these are the corrected planned sizes. The top's excess is registers that the plan fixes:
the beat and sector FIFOs of the hit ingest, the pair queues and held hits of the eight edge engines, the result
queues and dirty flags of the merge unit, and the weight pipeline. At 60% starting utilization the tile is 95.47 x 65.88 um (1.45 to 1) in place of the planned
82 x 56 um, and the top, with 10 um channels and a 66 um spine, is 427.5 x 213.6 um in place of 374 x 188 um.
``MAC_LANES`` stays at 24, since the tile is close to its estimate.

Each sector has eight result credits (``RESULT_CREDITS``): an edge engine sends an edge only while it holds a credit,
and the merge unit returns the credit when it takes the result from the sector's queue. Four credits stalled the
engines whenever a union took more than about ten cycles. Full load means events back to back with the same number of
edges, at least 24, in every sector, about half of them accepted, and ``track_tready`` held high. With eight credits,
the full-load rate is 453.8 edges per 1000 cycles at 24 lanes (goal 450), the rate with edge counts drawn from 20 to 40
per sector is 411.0, and the rate at the highest acceptance that the merge budget allows (0.85 - 1.6/E of the edges) is
437.1.

RTL freeze
----------

The RTL is frozen: the design in ``rtl/`` is the one that the flow builds and that sign-off checks. A change for size
alone goes in as a patch to a copy of the RTL, with its own sign-off configuration.
