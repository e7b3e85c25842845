top-route-3: the top's first complete detailed route
=====================================================

The global route of ``top-route-2`` (68,483 cells, setup +20.1 ps at SS on its repaired global routes, hold -34.7 ps
at FF) taken through detailed route and fill by ``make top-route`` on 14 threads, with no change to the stage's inputs
since ``top-route-2``. The router's iterations 0 to 2 repeated ``top-route-2``'s counts exactly (28,318, 3,823 and
2,542), as a fixed thread count gives.

Detailed route
--------------

The stage ran from 00:30 to 05:18 (4 hours 48 minutes; the router's own count is 4 hours 41 minutes after pin
access) and ended after its 64th iteration with one violation. Iteration by iteration, from the stage's log (``5_2_route.log``):

.. list-table::
   :header-rows: 1

   * - Iteration (router's mode)
     - Time (min, 14 threads)
     - Violations at its end
   * - 0 (optimization)
     - 52.0
     - 28,318
   * - 1 (optimization)
     - 73.3
     - 3,823
   * - 2 (optimization)
     - 58.3
     - 2,542
   * - 3 (optimization)
     - 37.9
     - 92
   * - 4 to 6 (guides tiles)
     - 14.4, 2.1, 2.6
     - 11, 10, 10
   * - 7 (stubborn tiles)
     - 32.3
     - 1
   * - 8 to 64
     - 0.1 to 0.4 each
     - 1

The fourth iteration did what the first three could not: it is the first of the router's iterations that rip up only
where there are violations, with a larger maze search, and it took the count from 2,542 to 92. The ten violations left
after iteration 5 (the router's report of that iteration) were six M3 spacing violations and two M3 end-of-line
keep-outs, all against ``VDD`` or ``VSS`` (whose only M3 shapes are the landing pads of the grid's M2-to-M5
via stacks), one M4 spacing violation at an SRAM and one M2 recheck. The stubborn-tiles iteration 7 cleared nine of them. The one left::

    violation type: Metal Spacing
        srcs: inst:u_cc/g_engine\[1\].u_engine/u_labels/u_macro net:u_cc/g_engine\[0\].u_engine/memory_rdata\[0\]
        bbox = (401.5000, 106.8000) - (401.5240, 106.8480) on Layer M4

A read-data wire of sector engine 0's label SRAM passes within the M4 spacing of engine 1's label SRAM, at the
macro's edge. No later iteration moved it. ``make top-route`` therefore stops on its violation check
(``top detailed route: 1 violations``) after the fill stage has written ``5_3_fillcell.odb``; the ECO stage routes
again and must end with none.

Timing of the routed top
------------------------

Read on the routed database with extracted parasitics, before any ECO repair, by the ECO stage run with
``ECO_ROUNDS=0`` (extraction and measurement only) in a copy of the work folder, and by the stage's timing report
(``reports/top-route-3.routed_timing.txt``)::

    eco: round 0, setup wns -14.1 ps at slow, hold wns -37.6 ps, 152 slew and 0 load violations
    slow: setup wns -14.1 tns -14.1, hold wns -28.9 tns -240.8
    fast: setup wns 215.7 tns 0.0, hold wns -37.6 tns -2404.6
    violating endpoints: setup 1, hold 283

Setup came out 34 ps worse than on the repaired global routes (+20.1 ps), on one endpoint in edge engine 7; hold at FF
is about as on the global routes (-34.7 ps, 241 endpoints), mostly scan inputs of the register block and the hit
ingest and a few data inputs in the spine. 152 pins are over the Liberty's slew limit (62 on the global routes).
These are what the ECO stage repairs, with a 25 ps setup margin; the stage has not run on this database yet.

Not done in this run
--------------------

The ECO stage itself (its rounds each end in an incremental detailed route, and on the tile each such route took
about half of a full iteration's time, which at the top would be 25 to 40 minutes a round), and with it the top's
final database from the ECO. See ``top-signoff-0.rst`` for what was run on the database before ECO.
