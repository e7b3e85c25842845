top-route-5: the top synthesized for the RTL check, through global route
========================================================================

The committed flow from synthesis with ``TOP_SYNTH_KEEP_STATE=1`` (no FSM recoding and no register merged into a
memory read port, ``rtl-probe-1``), so that a new layout can pass the sign-off command's RTL check, in a build folder
of its own with the tile of record: ``make FLOW_BUILD=build/flow_g NUM_CORES=4 TOP_SYNTH_KEEP_STATE=1 top-grt``, and
in the next session its detailed route, ``make FLOW_BUILD=build/flow_g NUM_CORES=14 top-route``, after the option
became the flow's default (the stage printed only ``route: inputs changed``; no earlier stage ran again).

.. list-table::
   :header-rows: 1

   * - Figure (stage logs and the flow's timing reports)
     - top-route-4 (layout of record)
     - top-route-5
   * - Flops in the synthesized netlist
     - 12,628
     - 12,575
   * - Placement checks (both modes)
     - pass
     - pass, 0 failures
   * - Setup at SS after the tree's repair (placement parasitics)
     - +1.7 ps
     - +1.3 ps
   * - Hold at FF after the tree's repair
     - +5.0 ps
     - +4.2 ps
   * - Hold cells added by the tree's repair
     - 409 (1,277 endpoints found)
     - 1,570 (1,354 endpoints found)
   * - Global-route overflow, resources used
     - 0, 19.94% (13 extra iterations)
     - 0, 19.89% (7 extra iterations)
   * - Setup and hold on the repaired global routes (SS, FF)
     - +20.1 ps, -40.1 ps
     - +20.2 ps, -62.2 ps (330 endpoints, left to the ECO stage)
   * - Cells after global route
     - not compared
     - 67,418
   * - Stage times: synthesis, global placement, clock tree, global route
     - 14 threads; not compared
     - 4 threads: 3.5, 14.7, 20.5 and 37.1 minutes

The hold repair after the tree added nearly four times the cells of the layout of record for about the same number of
endpoints; why was not read. The build folder holds the global-routed database for the detailed route.

The detailed route
------------------

Started 16:47 on 14 threads; beside it ran trials on one or two threads (``eco-repair-1``, ``grt-repair-1``,
``drc-probe-1``), a synthesis study on one thread and one run of the continuous integration (23 minutes).

.. list-table::
   :header-rows: 1

   * - Step
     - Time (min)
     - Violations after it
     - top-route-4
   * - pin access
     - 5.7
     -
     -
   * - iteration 0
     - 62.0
     - 27,006
     - 27,607
   * - iteration 1
     - 97.9
     - 3,724
     - 3,949
   * - iteration 2
     - 63.5
     - 2,740
     - 2,683
   * - iteration 3
     - 43.9
     - 141
     - 103
   * - iteration 4
     - 8.7
     - 11
     - 12
   * - iterations 5 to 7
     - 4.8, 3.1, 2.6
     - 5, 2, 2
     - 0 after iteration 5
   * - iteration 8
     - 7.2
     - 0
     -

The stage took 5 hours 7 minutes (peak 29.4 GB, 10.7 threads busy on average), against about 5 hours on 12 threads
for ``top-route-4``. Its timing report on the filled database, extracted (``5_3_fillcell_timing.rpt``):

.. code-block:: text

   top detailed route: 0 violations
   slow: setup wns 3.4 tns 0.0, hold wns -67.2 tns -1519.4
   fast: setup wns 228.1 tns 0.0, hold wns -58.3 tns -4134.8
   violating endpoints: setup 0, hold 385
   u_edge_builder/g_engine[7].u_engine/_1864_/B  320.0  475.0 -155.0 (VIOLATED)
   cells 67418, flops 12575, SLVT 387 (0.6%), hold buffers 583, clock buffers 2383

.. list-table::
   :header-rows: 1

   * - Figure (extracted, before ECO)
     - top-route-4
     - top-route-5
   * - Setup WNS at SS
     - -5.1 ps (4 endpoints)
     - +3.4 ps
   * - Hold WNS at FF (at SS)
     - -39.9 ps (-51.8 ps), 334 endpoints
     - -58.3 ps (-67.2 ps), 385 endpoints
   * - Pins over the slew limit
     - 173
     - 132, worst 475 ps
   * - Router violations
     - 0
     - 0

Open: the ECO stage of this build (its first with the settings of ``eco-repair-1``), its final stage and its sign-off
run.
