top-route-4: the committed flow's top through global route, with the new clock tree
===================================================================================

The build of ``top-place-3`` (``make FLOW_BUILD=... NUM_CORES=14 top-grt``, the committed flow from synthesis: the
scan-port false paths, the clock tree of ``top-cts-4``, the M7 to M9 grid of ``top-ir-1`` and the track between the
label SRAMs), continued past placement. It is the first build of the clock tree of ``top-cts-4`` inside the flow
rather than on a copy of an older placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-2 (older flow)
     - top-route-4
   * - Setup at SS after the tree's repair (placement parasitics)
     - +0.3 ps
     - +1.7 ps
   * - Hold at FF after the tree's repair
     - +5.0 ps
     - +5.0 ps
   * - Hold cells added by the repair
     - 1,785
     - 409 (1,277 endpoints found)
   * - Global-route overflow, resources used
     - 0, 19.9%
     - 0, 19.94%
   * - Setup and hold on the repaired global routes (SS, FF)
     - +20.1 ps, -34.7 ps
     - +20.1 ps, -40.1 ps

The clock script added 47 leaf buffers. The repair after the tree needed less than a quarter of the hold cells of ``top-route-2``: the leaves of the new tree
hold their registers within the script's radius, so that the registers of one shift step see nearly the same clock.
Hold on the global routes is left to the ECO stage, as before.

Detailed route (``make FLOW_BUILD=... NUM_CORES=12 top-route``) started at 20:37 on the same build. It was held
stopped (SIGSTOP) from 21:45 to 23:37 while ``top-size-1`` used the cores, and finished at 03:55. The global-route
timing report of the stage (``5_1_grt_timing.rpt``) was cut off when the first run was stopped, so the global-route
figures above are the stage log's (``worst slack max 20.12``, ``worst slack min -40.09``).

Detailed route, from the stage log (``5_2_route.log``) and the timing of the filled database on extracted
parasitics (``timing_5_3_fillcell.log``):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 27607.     iteration 0
   [INFO DRT-0199]   Number of violations = 3949.      iteration 1
   [INFO DRT-0199]   Number of violations = 2683.      iteration 2
   [INFO DRT-0199]   Number of violations = 103.       iteration 3
   [INFO DRT-0199]   Number of violations = 12.        iteration 4
   [INFO DRT-0199]   Number of violations = 0.         iteration 5
   Total wire length = 606449 um.
   Total number of vias = 769010.
   [INFO DRT-0267] cpu time = 49:47:32, elapsed time = 06:50:35, memory = 22814.65 (MB), peak = 28106.57 (MB)
   slow: setup wns -5.1 tns -17.1, hold wns -51.8 tns -323.9
   fast: setup wns 217.6 tns 0.0, hold wns -39.9 tns -3090.3
   violating endpoints: setup 4, hold 334
   cells 68247, flops 12628, SLVT 383 (0.6%), hold buffers 635, clock buffers 2391

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-3 (older flow)
     - top-route-4
   * - Router violations after the last iteration
     - 1 (M4 at the label SRAMs)
     - 0
   * - Setup at SS on extracted parasitics
     - -14.1 ps, 1 endpoint
     - -5.1 ps, 4 endpoints (``b_index[0..3]`` of edge engine 6)
   * - Hold on extracted parasitics, at SS and at FF
     - -28.9 ps, -37.6 ps; 283 endpoints
     - -51.8 ps, -39.9 ps; 334 endpoints
   * - Pins over the 320 ps slew limit at SS (the ECO stage's count)
     - 152
     - 173, worst 655.5 ps at an input of edge engine 7
   * - Register clock pins over 55 ps at SS, unbuffered ports (the ECO stage's count)
     - 219, 14
     - 11, 13

The elapsed time includes the 1 h 52 min stop; the router used 12 threads and at most 28.8 GB. The M4 spacing
fault between the label SRAMs of ``top-route-3`` is gone with the track of ``top-drc-0`` between them. Setup, hold and
slew misses are left to the ECO stage (``top-eco-4``); the head of the timing report is in
``reports/top-route-4.routed_timing.txt``. Hold misses at the slow corner come from the hold check
that the stage's report makes at both corners; the sign-off command judges hold at FF.
