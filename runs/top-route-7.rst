top-route-7 and top-signoff-4: the top on the RTL with the asynchronous port clears
==================================================================================

The RTL clears ``hit_tready``, ``track_tvalid``, ``track_tlast`` and ``ring_out_valid`` asynchronously from the
synchronized resets, so the whole top was built again by the committed flow from the views of ``tile-signoff-3``:
``make NUM_CORES=12 top-grt`` (59 minutes), then ``make NUM_CORES=13 top-final top-views top-handoff top-picture``
(111 minutes: detailed route 39 minutes, ECO stage with its route about 40, fix stage, final stage, views). The machine
ran about half as fast as in ``top-route-6`` (the tile's build took 64 minutes against 33). Then
``signoff run signoff/track_finder.toml -j 12 --record`` (44 minutes) and the project's own checks one by one
(``own-checks-6``).

The four port registers map to ``DFFASRHQNx1``, which has no scan twin, so the scan stage leaves them out of the chains
with the six synchronizers' twelve flops (18 in all). The ECO stage gave the paths into the tiles the same extra
10 ps of hold margin as the paths out of them, and the fix stage now judges each round on its extracted route.

.. code-block:: text

   grt repair: round 1, setup wns 7.8 ps, hold wns 10.0 ps
   slow: setup wns 22.5 tns 0.0, hold wns -8.1 tns -10.0        (routed, before ECO)
   eco: 80 endpoints under the hold margin, 0 paths out of the tiles and 13 into them under it and the extra
   eco: round 1, setup wns 15.9 ps at slow, hold wns 4.1 ps, 0 slew and 0 load violations
   fix: round 0, 0 endpoints miss hold, 0 pins were over the slew limit
   fix: round 0, 0 nets routed again

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-6 / top-eco-7
     - top-route-7
   * - Global-route overflow; setup and hold after repair on the global routes
     - 0; +11.3 ps, +10.0 ps
     - 0 (19.74%); +7.8 ps, +10.0 ps
   * - Detailed route
     - 0 violations, 14.7 min
     - 0 violations after 8 iterations, 39 min
   * - Setup at SS and hold at FF before ECO (extracted)
     - +9.5 ps, -13.5 ps
     - +22.5 ps, -8.8 ps
   * - After the ECO and fix stages (flow's extraction)
     - +24.9 ps, +5.0 ps
     - +15.9 ps, +4.1 ps
   * - Sign-off: setup at SS, hold at FF
     - +24.9 ps, +5.0 ps (top-signoff-3)
     - +15.9 ps, +4.5 ps (top-signoff-4)
   * - Power at TT; synthesized cells as the command counts them
     - 204.0 mW; 59,178
     - 203.9 mW; 59,068

Sign-off (top-signoff-4)
------------------------

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 193 s
   PASS  slack        48 of 48 items passed, 258 s
   PASS  gatesim      24 of 24 items passed, 666 s
   PASS  clocks       16 of 16 items passed, 810 s
   PASS  lvs          7 of 7 items passed, 1025 s
   PASS  ir           2 of 2 items passed, 1157 s
   PASS  rtl          7 of 7 items passed, 1426 s
   PASS  drc          3 of 3 items passed, 2625 s
   OPEN  size         1 of 2 items passed, 61 s
           fail cells: 59068 cells (at most 48000), buffers and ties aside; 32000 planned
   SIGNOFF OPEN track_finder (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

The slack check's 48 items include recovery and removal in both modes and corners, which time the new asynchronous
clears, and the bench and gate-level runs include ``port_reset``. ``runs/signoff.csv`` was recorded by this run
(``--record``). The whole list is in ``runs/reports/top-signoff-4.txt``.
