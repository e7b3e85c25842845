top-eco-4: the ECO stage on the committed flow's routed top
============================================================

``make FLOW_BUILD=... NUM_CORES=14 top-eco`` on the routed database of ``top-route-4`` (the committed flow: scan-port
false paths, the clock tree of ``top-cts-4``, the M7 to M9 grid of ``top-ir-1``, the track between the label SRAMs),
with the committed stage (one round, 25 ps setup margin, 5 ps hold margin, clock and port buffers, the route stepped
by the stage). Only the ECO stage ran (``eco: inputs changed``); every earlier stage's inputs were unchanged. Started
04:18, database written 08:28, 4 hours 10 minutes. Beside it ran the continuous integration for 27 minutes at the start, and
single-thread timing reports and synthesis trials.

The round
---------

From the stage log (``5_4_eco.log``):

.. code-block:: text

   eco: round 0, setup wns -5.1 ps at slow, hold wns -51.8 ps, 173 slew and 0 load violations
   eco: round 0, 11 clock pins over 55 ps at slow, 13 ports without a buffer
   [INFO RSZ-0038] Inserted 50 buffers in 36 nets.
   [INFO RSZ-0045] Inserted 8 buffers, 1 to split loads.
   [INFO RSZ-0046] Found 579 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 176 hold buffers.
   eco: 1209 nets routed again
   eco: round 1, setup wns 27.8 ps at slow, hold wns -3.7 ps, 8 slew and 0 load violations
   eco: round 1, 0 clock pins over 55 ps at slow, 0 ports without a buffer
   eco: timing still missed after 1 rounds

No clock gate needed upsizing (four did in ``top-eco-3``); 8 clock buffers and 13 port buffers were added, against
45 and 14 there.

The route
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time (min)
     - CPU (h)
     - Violations after it
   * - pin access
     - 9.7
     - 1.4
     -
   * - pass for the nets without wires (whole die)
     - 73.2
     - 15.0
     - 6,016
   * - first pass on violations
     - 95.0
     - 19.5
     - 2,407
   * - second pass on violations
     - 50.1
     - 8.8
     - 17
   * - three more passes
     - 9.3
     - 0.9
     - 3, 3, 0

Peak memory was 33.8 GB. The route ends with no violation, where ``top-eco-3`` kept the M4 spacing fault at the label
SRAMs.

Timing after the route
----------------------

The stage's timing report on the written database, extracted parasitics (``5_route_timing.rpt``, head in
``reports/top-eco-4.timing.txt``):

.. code-block:: text

   slow: setup wns 27.8 tns 0.0, hold wns 5.2 tns 0.0
   fast: setup wns 217.7 tns 0.0, hold wns -3.7 tns -6.5
   violating endpoints: setup 0, hold 3
   u_sector_image_1/u_sram/u_macro/wd_in[9] (fakeram7_256x32)  353.4  349.7   -3.7 (VIOLATED)
   u_edge_builder/g_engine[2].u_engine/pending_hit_b[24]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  325.9  323.7   -2.2 (VIOLATED)
   u_edge_builder/g_engine[2].u_engine/pending_hit_a[24]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  324.3  323.7   -0.6 (VIOLATED)
   wire7113/A                            320.0  368.2  -48.2 (VIOLATED)
   hold8781/Y                            320.0  355.0  -35.0 (VIOLATED)
   u_weight_column_3/_262_/Y             320.0  328.5   -8.5 (VIOLATED)
   (five more pins over the 320 ps limit by 2.2 ps or less)
   cells 68870, flops 12628, SLVT 383 (0.6%), hold buffers 856, clock buffers 2391

.. list-table::
   :header-rows: 1

   * - Figure (the stage's report, extracted)
     - top-eco-3 (older flow), after ECO
     - Before ECO (``top-route-4``)
     - After ECO (this run)
   * - Setup WNS at SS
     - -0.1 ps, 1 endpoint
     - -5.1 ps, 4 endpoints
     - +27.8 ps
   * - Hold WNS at FF
     - -9.9 ps, 17 endpoints
     - -39.9 ps (-51.8 ps at SS), 334 endpoints
     - -3.7 ps, 3 endpoints (+5.2 ps at SS)
   * - Pins over the slew limit
     - 2
     - 173
     - 8, worst 368.2 ps
   * - Router violations
     - 1
     - 0
     - 0

What it shows. One round on the committed flow's layout leaves less than the round of ``top-eco-3`` did: setup has
27.8 ps to spare, and three hold endpoints at FF miss by 3.7 ps at most (a write-data pin of sector image SRAM 1 and
two pending-hit registers of edge engine 2). The eight slew pins are new wires of this round: a repeater input
(``wire7113/A``) and a hold buffer's output (``hold8781/Y``) are among them, so the route of the changed nets, not the
old layout, made them. A second round would repair them, but its route makes the same pass over the whole die for the
nets without wires (73 minutes here) and the passes after it (another two and a half hours here), so it was not run in
this session. The sign-off run on this database is ``top-signoff-2``.
