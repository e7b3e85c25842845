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

The worst figures equal those of the top's sign-off run on the same database (setup -14.1 ps at SS, hold -37.6 ps
at FF); whether that run also shows the -6.2 ps at the tile's scan input was not read out. The hold misses are what
the ECO stage repairs. The miss into ``u_tile_2`` is on a scan input, which the functional SDC times (see the
constraints chapter); the shift mode times the same hold check.
