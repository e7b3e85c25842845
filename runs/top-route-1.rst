top-route-1: top level through clock tree and global route
============================================================

The top from the frozen RTL (assertion guards in) through synthesis, placement, clock tree and global route on the
routed tile's views (``make top-grt``, then ``make top-route``, eight to twelve threads). Timing is at SS and FF with
5% OCV, the SRAM derate and the uncertainties, read with the functional SDC and ``scan_en`` left free, as the flow
uses it.

A first run of the same netlist before the assertion guards (``top-place-2``) was taken through the clock tree twice
and through global route once, and decided the settings of this one:

- Its first clock tree was a hand-built trunk to four column taps, with the tap nets and every gated net handed to
  the builder. The builder left the gated branches unbalanced, and hold repair on the scan paths stood at -108 ps
  after 5,600 buffers, so the run was stopped.
- The builder's own tree from the ``clk`` pin put the tiles' clock pins at 290 to 318 ps and the top's registers at
  450 to 570 ps (median 497 ps) at SS. With the tile's own 181 ps inside its view, the two levels' registers meet
  within about 25 ps at the median.
- Setup repair after the tree spent most of its effort on the 13,000 scan enables, which the flow's session timed at
  the functional period. They are constant in the functional mode, so they are now left out of setup repair there.
- Hold repair with BUFx2 alone added 12,118 buffers and left 173 endpoints failing (-64.5 ps at SS, scan paths
  between registers of different gated branches). The clock and ECO stages now may use the kit's LVT delay cells.
- The global-route stage's own repair, whose hold repair may not use the delay cells, ran for over 30 minutes at
  -40 ps without converging, so it is skipped and timing is repaired in the ECO stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells
     - Other
   * - Synthesis
     -
     -
     - 65,169
     - 12,628 flops
   * - Placement (ideal clocks)
     - -56.2 (TNS -960)
     -
     -
     - 73% utilization; worst endpoint the label SRAM address (``u_cc/g_engine[1]``)
   * - Clock tree and repair
     - -1.0 (one endpoint)
     - -5.8 (one endpoint)
     - 76,356
     - 8,513 hold buffers (12,118 in the first run), 2,398 clock buffers, 0.4% SLVT
   * - Global route, no repair
     - -112.2 (123 endpoints)
     - -63.3 (458 endpoints)
     - 76,356
     - overflow 0, 19.1% of the routing resources

Placement of this netlist missed the -45 ps allowed before routing by 11 ps on the label SRAM's read address, the
find path of the review's DR-11; the first run's netlist of the same RTL, less the assertion guards, placed at
+20.1 ps. Synthesis gives a different netlist for the two, since ABC maps a different starting structure. The repair
after the tree brought this one to -1.0 ps. On global routes the engine of sector 7 and the weight sequencer's clock
gate enable read up to 112 ps short, which the ECO stage has to repair on extracted parasitics.

Detailed routing (``make top-route``, twelve threads, rows filled first as in the tile) did not finish in this pass.
Its first iteration took 68 minutes and ended with 27,518 violations, most of them on M2 in the spine::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0   1280      0    244      0    180      0     11      0      5      0      1
    Metal Spacing       59    709      0   1553      0    594      0    109      0     17      0      1
    Short                0   2330     75    586     10    464     30    103     12     99      2      1
    eolKeepOut           0   7254      0    880      0    749      0     54      0     18      0      3

The run was stopped early in its second iteration, which could not finish within this pass, so there is no routed
database, ECO, GDS or sign-off run of the top yet. The spine holds the top's own logic at 74% utilization after the tree, with 8,513 hold buffers;
the tile, at 60% and with 1,034, routed in 25 minutes. Fewer hold buffers (scan chains ordered by clock branch as
well as by location) and a lower density in the spine are the first changes to judge at global route in the next run.

The picture of this run's global route was replaced by that of ``top-route-2`` (``pictures/track_finder_global_route.png``),
which starts from the same placement.
