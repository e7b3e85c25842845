top-route-2: top level with the chains ordered by clock arrival, setup repaired on global routes
==================================================================================================

The placed top of ``top-route-1`` (frozen RTL, 65,169 synthesized cells, placed at -56.2 ps) taken again through the
clock tree, global route and detailed route with the changes that ``top-route-1`` called for (``make top-grt``, then
``make top-route``; 8 threads for the tree, 14 for the routes). Timing is at SS and FF with 5% OCV, the SRAM derate
and the uncertainties, read with the functional SDC and ``scan_en`` left free, as the flow uses it.

Hold cells
----------

Of the 8,513 hold cells that the repair after the tree added in ``top-route-1``, 7,670 stood in front of a scan input
(counted by following each hold cell's chain to its last load on that run's database). The chains are stitched after
global placement by location alone, so a shift step often goes from a register on an early gated branch to one on a
late branch. Two changes:

- ``flow/track_finder/scan_order.tcl`` orders each ``clk`` chain again once the tree is built: each chain keeps its
  registers, its first net and its last register, and visits the rest leaf net by leaf net, the leaf with the latest
  clock first, nearest neighbour within a leaf. The flow's log::

      scan order: 47 clk chains, 12406 registers ordered by clock arrival; steps to a clock over 5 ps later: 1606 before, 41 after

- On ``top-route-1``'s database with the chains ordered so, which leaves the hold cells that fed only a scan input
  without a load and takes them out, the scan inputs' worst hold slack over both corners (placement parasitics, 10 ps
  hold uncertainty) was 10 to 20 ps for 8,754 of them and 0 to 10 ps for 720: a shift step within one leaf reads
  about 15 ps. The repair after the tree had worked to a margin of 15 ps beyond the uncertainty, which put a
  delay cell in front of nearly every scan input. The margin is now 5 ps; the ECO stage repairs hold again on
  extracted parasitics, to no margin.

.. list-table::
   :header-rows: 1

   * - After the clock tree and its repair (placement parasitics)
     - top-route-1
     - top-route-2
   * - Hold cells added by the repair
     - 8,513
     - 1,785
   * - Cells
     - 76,356
     - 68,704
   * - Setup WNS at SS
     - -1.0 ps (one endpoint)
     - +0.3 ps
   * - Hold WNS (to the repair's margin)
     - -5.8 ps at FF (one endpoint)
     - +5.0 ps, no violation

Global route
------------

The first global route of this run gave M2 a layer adjustment of 0.6 and M3 0.45 (the platform's is 0.25 on every
layer), to leave M2 to the pins, since most of ``top-route-1``'s detailed-route violations were on M2. The router
needed 22 extra iterations to clear its overflow, and setup on the global routes read -627.7 ps at SS with 775
failing endpoints, against +0.3 ps on the placement estimate after the tree. Its repair stalled at -397 ps, and the
run was stopped. Its final congestion report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              455007        150119           32.99%             0 /  0 /  0
    M3              833580        284576           34.14%             0 /  0 /  0
    M4              935706        269658           28.82%             0 /  0 /  0
    M5              955444        258695           27.08%             0 /  0 /  0
    M6              664286        189632           28.55%             0 /  0 /  0
    M7              668764         46195            6.91%             0 /  0 /  0
    Total          4512787       1198875           26.57%             0 /  0 /  0

The second global route keeps the platform's 0.25 (``flow/track_finder/route.tcl`` says why). It cleared its
overflow in 11 extra iterations and used 19.9% of the resources, and setup read -65.9 ps at SS before repair
(``top-route-1``: -112.2 ps). The stage now repairs setup on the global routes after they are made
(``flow/track_finder/route_after.tcl``), with the same 20 ps margin as the tile, and routes the changed nets again
incrementally; hold is left to the ECO stage. The timing on the repaired global routes::

    parasitics: global_routing
    slow: setup wns 20.1 tns 0.0, hold wns -13.3 tns -49.7
    fast: setup wns 210.7 tns 0.0, hold wns -34.7 tns -1974.2
    violating endpoints: setup 0, hold 241

The label SRAM's read address of sector engine 1 (the review's DR-11) reads +26.5 ps at SS on these routes. 62 pins
are over the Liberty's 320 ps slew limit at SS, four of them the outputs of sector SRAM clock gates (``u_regs`` and
``u_cc`` data nets for the rest), since the stage's stock repair is skipped. The ECO stage now upsizes such clock gates
and runs ``repair_design`` in each round, and ends only when no slew or load violation is left; tried on this
database, the upsizing took the count from 62 to 58 before ``repair_design``.

Detailed route
--------------

The first iteration took 51.7 minutes (``top-route-1``: 68.4 minutes at 12 threads) and ended with 28,318
violations, 9,600 of them marked for a recheck::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    301      0    310      0     46      0     16      0
    EOL                  0      0   1242      0    282      0    164      0     17      0      7      0      0
    Metal Spacing       70      0    718      0   1613      0    609      0    146      0     27      0      2
    Recheck             26      0   4973      0   3315      0    975      0    232      0     71      0      8
    Short                0      1   2366     74    651     19    493     42    167     16    122      4      6
    eolKeepOut           0      0   7380      0    934      0    753      0     96      0     24      0      0
    Total wire length = 618126 um.

The count after the first iteration is about that of ``top-route-1`` although this run has 7,650 fewer cells, so the
hold cells were not what made the top's routing slow. The tile's first iteration took 7 minutes for 98.5 mm of wire;
the top's 618 mm took 7.4 times as long, so the top routes at about the tile's rate per unit of wire.

The route was stopped 4 minutes into its fourth iteration, after 3 hours and 2 minutes, so that the pass could end
with its records; there is no routed database of the top yet. Iteration by iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Time (min, 14 threads)
     - Violations at its end
   * - 0
     - 51.7
     - 28,318
   * - 1
     - 79.8
     - 3,823
   * - 2
     - 50.4
     - 2,542

After the third iteration the rest lies mostly on M2 and M3::

    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6
    Corner Spacing       0      1      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0     40      0     81      0      8      0
    EOL                  0    148     25      0     28      0      4      0      0
    Metal Spacing       12     46    412      0     68      0     11      0      1
    Recheck             10    274    202      0     24      0      0      0      0
    Short                0     79     74      0     35      0      0      0      0
    eolKeepOut           0    732     89      0    126      0     12      0      0

The router writes where its violations lie only every fifth iteration, so their places were not seen; a router report
after each iteration is the first thing the next route needs, to tell whether they gather at the SRAMs' pin edges,
the tiles' pin edges or among the delay cells. At this rate the route alone needs about four hours, before the ECO
stage (up to three more detailed routes) and the GDS.

``reports/top-route-2.grt_timing.txt`` holds the head of the timing report on the repaired global routes, and
``pictures/track_finder_global_route.png`` the top after its global route (from the stage's database, drawn by
``flow/track_finder/picture.py``): the eight tiles in two rows, the 13 SRAMs in the spine and the spine's cells.
