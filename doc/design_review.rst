Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. Each row gives the
failing case that was shown, its severity, the fix that the plan and the specification carry (or the reason for none),
and the bench run or flow run that covers it. Bench runs are named by their ``+test=`` value in the top-level
testbench. A second reading of the plan, also before any run, gave the cases R2-1 to R2-6.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Layer-2 weights reached their MAC inputs six cycles after the read edge, against the four cycles of the
       requirements.
     - serious
     - The weight set stores the layer-2 skew (bytes 16 to 23 of row q hold input (q - 2) mod 17, row 1 is zero), and
       the tile has no delay registers.
     - Model-exact scores in every bench run; assertions in ``classifier_tile`` (lane weight row equals the port row
       two cycles earlier) and in ``track_finder`` (column row equals the row read two cycles earlier).
   * - DR-2
     - Gated tiles and units never saw their synchronous reset, so stale valid bits returned results after release
       and the event never closed.
     - serious
     - Every gate enable is ORed with its unit's reset one register stage ahead; the tile's root gate enable is
       ``clk_en | rst``; the minimum reset length counts two gated edges.
     - ``core_reset`` (minimum-length ``rst_n`` in full-load traffic, with tiles in mid-slot, and again with every
       tile gated; the first events after release close with every word checked; then a stop, and the run must end
       within 16 ``RUN_STATUS`` reads, which needs every engine's ``clk_en`` low, so that no count of edges in a tile
       outlives the reset that cut it). The four-state simulation (``make four-state``, an own check outside the
       test command) holds no unknown control output or tile-boundary control after reset.
   * - DR-3
     - A burst of two-hit beats for one sector overflowed a two-entry column FIFO before a registered ``hit_tready``
       could fall.
     - serious
     - A four-beat FIFO behind the port drives ``hit_tready`` with two beats of slack; sector FIFOs sit beside it;
       the two-hit spine bus needs no back-pressure.
     - ``burst`` (every hit for sector 0, then sector 7, at full port rate, no hit lost).
   * - DR-4
     - With ``track_tready`` registered, a word was lost or sent twice when ready changed.
     - serious
     - ``track_tready`` drives the output register's load enable straight from the pin.
     - ``backpressure`` (random ``track_tready`` every cycle, every word checked exactly once).
   * - DR-5
     - A two-edge hold starved the tile on hits with no partner: 418 edges per kcycle.
     - serious
     - A 16-entry queue of node pairs lets the search run ahead; features are computed at send from hits read again.
     - ``full_load`` (noise hits with no partner; rate goal).
   * - DR-6
     - Union, scan and clear together exceeded the tile work at 40 edges and 80% accepted.
     - serious
     - A dirty flag per label word and bank; the close reads only dirty words. The sustainable accepted share is
       about 0.85 - 1.6/E.
     - ``saturation`` (highest acceptance for its event size, rate printed as ``edges_per_kcycle_high_accept``).
   * - DR-7
     - Two event banks tie every sector to the slowest one: 331 edges per kcycle with one heavy sector.
     - serious
     - None to the bank count, since a third bank would cut a bucket from 16 hits to 10. The rate goal is a full-load
       rate with equal edge counts; the specification states the uneven-load rate.
     - ``spread`` (prints ``edges_per_kcycle_spread``, recorded beside the goal).
   * - DR-8
     - A frame during ``rst_n`` or in the window between the two domains' releases was taken and lost.
     - serious
     - Every frame returns to the master; done is set only after ``config_regs`` acknowledges, else the frame
       returns with done clear and is retried.
     - ``core_reset``, ``both_resets`` and ``refused`` (frames during reset, in the release window, and a refused
       write, each returning with done clear and succeeding on retry).
   * - DR-9
     - ``ring_rst_n`` released in mid-frame turned a data byte into a hop count for every later frame.
     - serious
     - Frames are eight contiguous bytes with an idle cycle between them; after its reset a receiver discards bytes
       until ``ring_in_valid`` is low.
     - ``ring_reset`` (release at each of the eight byte positions, each followed by a write that must land).
   * - DR-10
     - A run-bit clear or a weight write during a broadcast lost a row or mixed old and new weights.
     - serious
     - Stop closes the hit port after the next ``tlast``; the run ends when the last bank is released and every
       ``clk_en`` is low; weight, base-row and start writes are refused in a run; settings apply per event.
     - ``refused`` (each refused write during traffic leaves every track word equal to the model's; stop and start
       between events); ``core_reset`` (a stop after two core resets must end the run).
   * - DR-11
     - The label find step left 21 ps at SS, and FF hold buffers on the address would add about 50 ps.
     - serious
     - At most 480 ps of logic and wire from ``rd_out`` to ``addr_in``; hold delay goes on the register legs ahead of
       the address mux.
     - Routed timing of the find path at SS and FF, recorded in runs/: ``make top-find-path`` on the final database
       with its parasitics, which fails where an engine's logic and wire from ``rd_out`` to ``addr_in`` exceed
       480 ps. The floorplan keeps the nets into ``addr_in`` from every repair (``flow/track_finder/find_path_nets.tcl``),
       so that no repair cell goes between the address mux and ``addr_in`` and hold at ``addr_in`` must be met
       further back. On the layout of record (``top-route-11``) the check passes: 380.3 and 449.7 ps, setup +191.8
       and +122.4 ps at SS, hold +11.7 and +11.6 ps at FF at ``addr_in``, with no cell on the address nets. On the
       layout before it (``top-route-7``, built before the nets were kept) it failed: 522.7 ps in engine 1, where
       the ECO stage's hold repair had put a 145 ps delay cell between the address mux and ``addr_in[5]``.
   * - DR-12
     - The fakeram view charges clock energy on every edge whether enabled or not: seven idle SRAMs put the
       two-sector case near 47% of full load.
     - serious
     - Each SRAM is clocked from its unit's gated clock.
     - The idle and two-sector power ratios of ``make power-ratios``, from gate-level activity of the ``idle`` and
       ``two_sectors`` runs. Measured on the routed top before its ECO stage, with its parasitics: 32.7% for
       two sectors and 5.3% idle (``own-checks-2``); the final top is not measured yet.
   * - DR-13
     - The layer-3 sum needs 19 bits and wrapped in 16.
     - minor
     - Shift the 19-bit sum, then saturate to 16 bits.
     - ``saturation`` (extreme weights whose scores saturate).
   * - DR-14
     - A component of 128 hits wrapped its size to 0.
     - minor
     - A root stores size less one, saturating.
     - ``saturation`` (a 128-hit component in one sector).
   * - DR-15
     - An event with no hits could not be sent.
     - minor
     - A beat with ``hit_tkeep`` = 0x00 and ``hit_tlast`` is an event with no hits; it returns one empty track word.
     - ``burst`` (empty events between full ones).
   * - DR-16
     - The column register could not lie within 35 um of both tiles and within 140 um of the sequencer register.
     - minor
     - Each broadcast stage has one cycle with up to 200 um of buffered wire.
     - Placed timing of the broadcast stages: in ``top-place-2``, against the routed tile's views, every path into
       the tiles has at least +238 ps at SS (placement parasitics, ideal clocks).
   * - R2-1
     - With a stop pending and events back to back, the port accepts the first beat of the next event in the cycle
       after the closing ``tlast``, and the run end ignores it.
     - serious
     - Beats accepted after the closing ``tlast`` stay in the beat FIFO and are processed as the first beats of the
       next run.
     - ``refused`` (stop during back-to-back events; the held beat starts the next run's first event).
   * - R2-2
     - A window or threshold written during a run could apply to part of an event, since sectors can be one event
       apart.
     - serious
     - When the first engine starts an event, the settings are copied into a set for that event's parity, and every
       unit uses that set for the whole event.
     - ``refused`` (a threshold written mid-run; each event matches the model with either the old or the new
       threshold, and once the new one is used it stays).
   * - R2-3
     - A stop requested between events never ended the run, since no further ``tlast`` came.
     - serious
     - With no event open, the stop closes the hit port at once and the run ends when every accepted event has closed.
     - ``refused`` (stop with no event open; run status falls; a new start succeeds).
   * - R2-4
     - With full buckets (16 hits in each, one partner each) the single-port sector SRAM needs about 20 cycles per
       edge against the tile's 17.
     - serious
     - The engine holds two hits a and compares each hit b read against both.
     - ``full_load`` (includes an event of 16 clean tracks per sector).
   * - R2-5
     - After a core reset in mid-event, the rest of that event was taken as a whole event.
     - serious
     - After ``rst_n`` the ingest discards beats up to and including the first ``tlast``; a link starts with one
       empty event.
     - ``core_reset``: after the reset in traffic the source goes on with the rest of the cut event and then the
       next events, and the track words and counters must equal the model's. After the second reset the source
       starts with an empty event.
   * - R2-6
     - With ``min_hits`` of 0 or 1 the close sent empty slots of dirty words as candidates.
     - minor
     - A candidate needs at least one accepted edge: the close treats ``min_hits`` below 2 as 2.
     - Reference model unit tests; the third phase of ``core_reset`` runs with ``min_hits`` = 0.
