top-route-6: the top from its tile's views to the final database in one session, clock tree without the spacing rule
=====================================================================================================================

The committed flow in an empty build folder, after the tile of ``tile-signoff-2``: ``make NUM_CORES=12 top-grt``, then
``make NUM_CORES=13 top-final top-views top-handoff top-picture``. Three changes from ``top-route-5``: the clock tree
is built with ``-apply_ndr none`` (its nets keep the default spacing), setup and hold are repaired on the global
routes by default (``TOP_GRT_HOLD_REPAIR=1``, from ``grt-repair-1``), and the ECO stage routes through
``eco_route.tcl``, as the fix stage does.

Cause
-----

The fix stage's route had run 5.7 times faster with the tree's double-spacing rule taken off (``top-fix-2``). The
whole route of the top took 5 hours 7 minutes with the rule, 62 minutes of it in the first iteration (``top-route-5``).
Without the rule the router's first iteration took 5.4 minutes and left a similar count of violations, so the time
went into each worker's search around the ruled nets, not into more repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-5 (rule on)
     - top-route-6 (rule off)
   * - Setup at SS, hold at FF after the tree (placement parasitics)
     - +1.3 ps, +4.2 ps
     - +1.3 ps, +4.2 ps
   * - Global-route overflow, extra rounds
     - 0 (19.89%), 7
     - 0 (19.62%), 6
   * - Hold cells added on the global routes
     - none (repair off)
     - 1,123 and 10 in two rounds
   * - Setup and hold on the repaired global routes
     - +20.2 ps, -62.2 ps
     - +11.3 ps, +10.0 ps
   * - Detailed route: first iteration, violations after it
     - 62.0 min, 27,006
     - 5.4 min, 24,532
   * - Detailed route: whole stage, iterations
     - 5 h 7 min on 14 threads, 9
     - 14 min 42 s on 13 threads, 8
   * - Routed and extracted, before ECO: setup at SS, hold at FF
     - +3.4 ps, -58.3 ps (385 endpoints)
     - +9.5 ps, -13.5 ps (5 endpoints)
   * - Cells after route
     - 67,418
     - 68,559

The tree's latencies and the timing after it are the same to a tenth of a picosecond, since the rule changes only
the router's spacing.

Stage times (end of each log, 12 and 13 threads): synthesis to floorplan 1 min, placement 10 min, clock tree 6.5 min,
global route with its repair 12.6 min, detailed route and fill 25 min with the timing report, ECO stage 19 min, fix
stage 15 min, final stage 7.5 min. From the tile's views to the final database: 1 hour 46 minutes.

ECO and fix stages
------------------

The ECO stage buffered 5 clock pins and 16 ports, moved the ``hit_tready`` register's clock 26.1 ps later and
repaired 59 hold endpoints, 338 nets routed again (router at 0 violations after its sixth pass, one net routed again
after DRT-1231). On its extraction: setup +25.1 ps at SS, hold +5.0 ps at FF, and 7 pins over the 320 ps slew limit.
The fix stage found no hold miss, repaired the slew pins with 7 buffers (13 nets, routed to 0 violations) and left 6
pins over the limit: setup +25.2 ps, hold +5.0 ps (``5_route_timing.rpt``).

.. code-block:: text

   u_edge_builder/g_engine[2].u_engine/load_slew6997/A  320.0  388.6  -68.6 (VIOLATED)
   u_edge_builder/g_engine[2].u_engine/wire10047/Y  320.0  381.3  -61.3 (VIOLATED)
   u_edge_builder/g_engine[2].u_engine/load_slew6996/A  320.0  348.4  -28.4 (VIOLATED)
   u_edge_builder/g_engine[2].u_engine/wire10046/Y  320.0  343.0  -23.0 (VIOLATED)
   hold7746/A                            320.0  330.5  -10.5 (VIOLATED)
   u_ingest/place5048/A                  320.0  321.7   -1.7 (VIOLATED)

Read on the ECO stage's database: the net into ``load_slew6997`` (engine 2) was driven by ``port_buffer9887`` at the
bottom edge of the die, the buffer that the ECO stage had put at ``scan_out[90]``. The last flop of that chain also
feeds logic of engine 2, 230 um away, and the port buffer took over that load as well. The fix stage's slew repair
then put ``HB1xp67`` delay cells on those wires as repeaters (``wire10046``, ``wire10047``), since both stages free the
delay cells for hold repair. Its repair also made one path 25 ps faster on hold (estimate) after the hold misses had
been read; the routed figure stayed at +5.0 ps.

Fix (``top-eco-7``): an output port's buffer drives the port alone, slew repair runs with a 10% margin and without
the delay cells, and the fix stage repairs slew before it reads the hold misses.

This database is kept as ``build/flow_a`` of the session. Not run on it: the sign-off command's checks other than
timing (see ``top-eco-7``).
