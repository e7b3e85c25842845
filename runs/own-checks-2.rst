own-checks-2: the project's own checks on the routed top before its ECO stage
=============================================================================

The own checks on the final database of ``top-signoff-0`` (the routed top of ``top-route-3`` through the final stage
with no ECO round) and the tile's final layout. That database is not the top's final layout: the ECO stage has not
completed on the top (``top-eco-2``). The checks ran with their inputs named on make's command line (for example
``make flat-timing FLAT_TOP_NETLIST=... FLAT_TOP_SPEF=...`` and ``FLAT_DIR=build/flat_pre_eco``), so that make did not
rebuild the top's stages. Their printed lines are in ``reports/own-checks-2.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing`` (both netlists and SPEF in one OpenSTA session a mode and corner, the tile's parasitics on
       each of the eight copies, none unannotated)
     - fail, 4 of 4 sessions: functional setup -14.1 ps at SS (the one endpoint of ``top-signoff-0``), hold -35.9 ps
       at SS and -37.6 ps at FF (-2,499 ps in all at FF); -6.2 ps at tile registers (``scan_in[17]`` through the top's
       port buffer and four hold buffers to an SI pin in ``u_tile_2``); from tile to top -21.6 ps (``u_tile_6``'s
       ``edge_ready`` into edge engine 6, whose clock arrives 110 ps after the tile's); setup across tiles +89.6 ps.
       Shift mode: setup +406.7 ps, hold as in the functional mode.
   * - ``make scan-sim``
     - pass: tile 8 chains of 289 to 290 flops; top 112 chains of 208 to 290 flops (31,126 flops), 14 synchronizer
       flops without scan, on the final netlists
   * - ``make slvt-share``
     - pass: tile 0.32% (94 of 29,363 cells), top 0.53% (364 of 68,689), limit 28% per level
   * - ``make power-ratios`` (gate-level activity of the bench on both final netlists, the top's SPEF this time, TT)
     - pass: idle 5.3% and two sectors 32.7% of full load in standard cells (limits 15% and 40%); full load 159.0 mW,
       135.4 mW in cells, 33.8 mW of clock, 112.3 mW in the eight tiles; every pin annotated
   * - ``make ir-rails`` (same inputs; the top fed at its bumps, each tile drawing its full-load power)
     - fail: at 1.25 times full load VDD 3.29% (top 2.95 + tile 0.34) and VSS 3.24% (top 2.91 + tile 0.33), limit
       3% per rail; at full load 2.63% and 2.59%. The estimate of ``power-1`` (2.36%, 2.60%) had no top parasitics
       and 5 mW less power; the top's own drop rose from 11.3 to 16.5 mV on VDD. Not diagnosed yet.

The worst figures equal those of the top's sign-off run on the same database (setup -14.1 ps at SS, hold -37.6 ps
at FF); whether that run also shows the -6.2 ps at the tile's scan input was not read out. The hold misses are what
the ECO stage repairs. The miss into ``u_tile_2`` is on a scan input, which the functional SDC times (see the
constraints chapter); the shift mode times the same hold check.
