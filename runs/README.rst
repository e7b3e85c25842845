Runs
====

One row per run that reached a stage. WNS and TNS are setup at SS with OCV and uncertainty in, hold is the worst
hold slack at FF, overflow is global-routing overflow, DRC is the detailed router's count, or the sign-off deck's
verdict in a sign-off run. Figures before routing use placement-estimated parasitics and ideal clocks unless the stage
is ``cts`` or later. Each run that decided something has a record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - tile-place-1
     - classifier_tile
     - detailed placement
     - +17.5
     - 0
     - -11 (before the tree)
     - not run
     - not run
     - die 95.47 x 65.88 um, 27,728 cells
     - ``tile-place-1.rst``
   * - top-place-1
     - track_finder
     - detailed placement
     - -186.8
     - -14,000
     - not run
     - not run
     - not run
     - die 373.92 x 194.13 um, 64,042 cells
     - ``top-place-1.rst``
   * - tile-route-1
     - classifier_tile
     - ECO on the routed tile, GDS, views
     - +41.7
     - 0
     - +6.2
     - 0
     - 0
     - die 95.47 x 65.88 um, 29,323 cells
     - ``tile-route-1.rst``
   * - top-place-2
     - track_finder
     - detailed placement
     - +20.1
     - 0
     - not run
     - not run
     - not run
     - die 427.49 x 213.57 um, 65,020 cells synthesized
     - ``top-place-2.rst``
   * - tile-signoff-1
     - classifier_tile
     - every sign-off check (SIGNOFF PASS)
     - +41.7
     - 0
     - +6.2
     - 0
     - clean
     - die 95.47 x 65.88 um, 29,363 cells
     - ``tile-signoff-1.rst``
   * - top-route-1
     - track_finder
     - global route; first iteration of detailed route (not finished)
     - -112.2 (global route, no repair)
     - -4,229
     - -63.3
     - 0
     - 27,518 after the first iteration
     - die 427.49 x 213.57 um, 76,356 cells
     - ``top-route-1.rst``
   * - top-route-2
     - track_finder
     - global route with setup repair; detailed route stopped in its fourth iteration
     - +20.1 (global route, after repair)
     - 0
     - -34.7 (global route)
     - 0
     - 2,542 after the third iteration
     - die 427.49 x 213.57 um, 68,483 cells
     - ``top-route-2.rst``
   * - top-route-3
     - track_finder
     - detailed route and fill (no ECO yet)
     - -14.1 (routed, extracted, before ECO)
     - -14.1
     - -37.6 (routed, before ECO)
     - 0
     - 1 (M4 spacing at a label SRAM)
     - die 427.49 x 213.57 um, 68,483 cells before fill
     - ``top-route-3.rst``
   * - top-signoff-0
     - track_finder
     - routed top before ECO: final stage, views, hand-off, 17 sign-off checks (SIGNOFF FAIL)
     - -14.1
     - -14.1
     - -37.6
     - 0
     - 2 (sign-off routing check)
     - die 427.49 x 213.57 um
     - ``top-signoff-0.rst``
   * - top-eco-0
     - track_finder
     - ECO round 0 repaired, detailed route stopped in its first pass
     - +25 (round estimate)
     - 0 (round estimate)
     - 0 (round estimate)
     - not read
     - 1,980 at half the first pass
     - 586 nets routed again
     - ``top-eco-0.rst``
   * - top-eco-1
     - track_finder
     - ECO round 0 with clock and port buffers, detailed route stopped in its first pass
     - +25.5 (round estimate)
     - 0 (round estimate)
     - +5.0 (round estimate)
     - not read
     - 1,878 at 40% of the first pass
     - 45 clock, 14 port, 49 slew, 37 setup and 310 hold buffers; 1,100 nets routed again
     - ``top-eco-1.rst``
   * - top-eco-2
     - track_finder
     - ECO round 0 as in top-eco-1, detailed route stepped by the stage; stopped in its first pass on violations
     - not read
     - not read
     - not read
     - not read
     - 5,532 after the first pass; 3,639 at 60% of the first pass on violations
     - as top-eco-1
     - ``top-eco-2.rst``
   * - own-checks-2
     - both
     - own checks on the routed top before ECO (database of top-signoff-0) and the final tile
     - -14.1 (flat, SS)
     - -14.1 (flat, SS)
     - -37.6 (flat, FF)
     - not read
     - not read
     - top 68,689 cells, SLVT 0.53%
     - ``own-checks-2.rst``
   * - scan-ports-1
     - both
     - scan-port checks on the final tile and the routed top before ECO; sign-off's sdc, constrained, exceptions and
       crossings with the new SDC
     - not run
     - not run
     - not run
     - not run
     - not run
     - 16 exceptions, 588 excepted endpoints
     - ``scan-ports-1.rst``
   * - top-ir-1
     - track_finder
     - supply grid built again on a copy of the routed top before ECO, drop analysis only (not routed)
     - not run
     - not run
     - not run
     - not run
     - not run
     - top drop 16.5 and 16.3 mV before, 9.85 and 8.38 mV with the new grid (estimate); M7, M8 and M9 changes
       committed
     - ``top-ir-1.rst``
   * - top-drc-0
     - track_finder
     - sign-off DRC and LVS on the routed top before ECO (database of top-signoff-0), DRC on 190 of 946 windows; both
       pass
     - not read
     - not read
     - not read
     - not read
     - clean (0 judged markers, 164,499 stock markers)
     - die 427.49 x 213.57 um
     - ``top-drc-0.rst``
   * - top-cts-4
     - track_finder
     - clock tree and its repair only, committed stage against the changed one (placement of top-route-3)
     - +2.4 (before +0.3)
     - 0
     - +4.8 (before +5.0)
     - not run
     - not run
     - 68,214 cells (before 68,498)
     - ``top-cts-4.rst``
   * - top-eco-3
     - track_finder
     - ECO stage completed (one round, its own route schedule), final stage, views, hand-off
     - -0.1 (stage's extraction)
     - not read
     - -9.9 (stage's extraction)
     - not read
     - 1 (M4 at the label SRAMs)
     - 1,100 nets routed again, 455 buffers
     - ``top-eco-3.rst``
   * - top-signoff-1
     - track_finder
     - sign-off of the top after ECO: 17 checks, LVS and DRC in three runs; clocks, crossings, constrained,
       exceptions and sdc again with the committed SDC
     - -0.06
     - -0.06
     - -9.9 (17 endpoints)
     - not read
     - 1 (routing check); DRC clean on 190 of 946 windows
     - 60,075 cells as the command counts them
     - ``top-signoff-1.rst``
   * - own-checks-3
     - both
     - own checks on the top after ECO and the final tile
     - -0.1 (flat, SS)
     - -0.1 (flat, SS)
     - -9.9 (flat, FF)
     - not read
     - not read
     - top 69,262 cells, SLVT 0.53%
     - ``own-checks-3.rst``
   * - top-place-3
     - track_finder
     - the committed flow from synthesis: global placement stopped by its mode check (112 first SI pins of the
       chains unconstrained once the scan inputs are cut); passes with the check's SDC fixed
     - not read
     - not read
     - not run
     - not run
     - not run
     - 65,399 instances at the floorplan
     - ``top-place-3.rst``
   * - top-size-1
     - track_finder
     - syntheses of the frozen RTL against the cell limit; the best (flat, inferred clock gates, complex gates,
       46,205 cells) built through the clock tree in a trial flow, not adopted
     - -308.6 (after the tree's repair)
     - not read
     - 3,397 hold buffers after the tree
     - not cleared (stopped)
     - not run
     - 7,807 um2 of cells at global placement
     - ``top-size-1.rst``
   * - top-route-4
     - track_finder
     - the committed flow from synthesis through detailed route (build of ``top-place-3``)
     - +20.1 (global routes); -5.1 (routed, extracted)
     - 0
     - -40.1 (global routes, FF); -39.9 (routed, FF); 409 hold cells after the tree
     - 0 (19.94%)
     - 0 violations after 6 iterations
     - 68,453 cells at global route
     - ``top-route-4.rst``
   * - top-eco-4
     - track_finder
     - ECO stage on the committed flow's routed top (one round, its own route schedule), final stage, views,
       hand-off
     - +27.8 (stage's extraction)
     - 0
     - -3.7 (3 endpoints, stage's extraction)
     - not read
     - 0
     - 1,209 nets routed again, 255 buffers (176 for hold); 68,870 cells
     - ``top-eco-4.rst``
   * - top-signoff-2
     - track_finder
     - sign-off of the committed flow's top after ECO: every check in six runs (coverage and mutants in CI); rtl
       fails; routing and goals pass when run again with the pending row removed and with the bench
     - +24.7
     - 0
     - -3.7 (3 endpoints)
     - not read
     - 0 (routing check); DRC clean on 190 of 946 windows
     - 60,075 cells as the command counts them
     - ``top-signoff-2.rst``
   * - own-checks-4
     - both
     - own checks on the committed flow's top after ECO and the final tile; flat timing again with its constraint
       parsing corrected
     - +27.8 (flat, SS)
     - 0
     - -3.7 (flat, FF)
     - not read
     - not read
     - top 69,076 cells, SLVT 0.55%
     - ``own-checks-4.rst``
   * - top-eco-5
     - track_finder
     - ECO stage again on ``top-route-4``'s routed top with a 20 ps hold margin and a 20% slew margin; stopped during
       its hold repair, before its route
     - not read
     - not read
     - 10,984 endpoints under the margin (579 at 5 ps)
     - not run
     - not run
     - +1.4% cell area after 50 minutes of hold repair
     - ``top-eco-5.rst``
   * - rtl-probe-1
     - track_finder
     - synthesis of the top without FSM recoding or read-port register merging, and the sign-off command's RTL check
       on it
     - not read
     - not read
     - not read
     - not run
     - not run
     - 59,178 cells as the command counts them; RTL check passes
     - ``rtl-probe-1.rst``
   * - top-fix-1
     - track_finder
     - fix stage on ``top-eco-4``'s routed top: 3 hold endpoints, 4 slew nets and the ``hit_tready`` clock repaired
       on the estimate, 17 nets routed again; stopped in the route's second pass
     - +27.8 (estimate)
     - 0
     - +0.5 (estimate)
     - not run
     - 951 after the first pass, 712 at 20% of the second
     - 5 delay cells, 5 buffers
     - ``top-fix-1.rst``
   * - top-route-5
     - track_finder
     - the committed flow from synthesis with ``TOP_SYNTH_KEEP_STATE=1``, through detailed route
     - +20.2 (global routes); +3.4 (extracted)
     - 0
     - -62.2 (global routes); -58.3 (extracted, 385 endpoints, left to ECO)
     - 0 (19.89%)
     - 0 after 9 iterations
     - 67,418 cells, 1,570 hold cells after the tree
     - ``top-route-5.rst``
   * - eco-repair-1
     - track_finder
     - the ECO round's repair with 10 ps more hold margin where it repairs and on paths out of the tiles, on
       ``top-route-4``'s routed top; stopped before its route
     - +27.8 (estimate)
     - 0
     - +5.0 (estimate; 15.1 at the 602 widened endpoints)
     - not run
     - not run
     - 916 cells new or resized, 1,792 nets to route
     - ``eco-repair-1.rst``
   * - drc-probe-1
     - track_finder
     - the router's own check in a window of routed databases of the layout of record
     - not read
     - not read
     - not read
     - not run
     - 99 to 123 markers in a 60 um window where the router had ended with none
     - not read
     - ``drc-probe-1.rst``
   * - drc-probe-2
     - classifier_tile
     - the router's own check on the tile's routed database, on the stored gcell grid and on moved ones
     - not read
     - not read
     - not read
     - not run
     - 250 markers on the whole tile, 25 in a 20 um window, of which a moved grid repeats none
     - not read
     - ``drc-probe-2.rst``
   * - grt-repair-1
     - track_finder
     - setup and hold repaired on the global routes of ``top-route-5``, three trials on a copy of its database
     - +21.7 (global routes)
     - 0
     - +10.0 (global routes)
     - not read
     - not run
     - about 880 delay cells
     - ``grt-repair-1.rst``
   * - top-size-2
     - track_finder
     - trial flow: flat synthesis within the cell limit checked against the RTL; five clock-tree trials on
       ``top-size-1``'s placement and a global route of one of them
     - -58.9 (after the tree, cts4); -224.6 (global routes)
     - -2,718.5; -181,866.3
     - +2.8 (cts4); -235.5 (global routes)
     - 0 (22.39%)
     - not run
     - 46,455 cells as the command counts them; RTL check passes
     - ``top-size-2.rst``
   * - top-size-3
     - track_finder
     - trial flow on the branch ``size-rtl``: RTL clock gates, flat synthesis with some weak complex gates and kept
       reset registers, checked against the RTL, through the clock tree
     - -6.9 (after the tree)
     - -6.9
     - +3.7 (after the tree)
     - not run
     - not run
     - 46,262 cells as the command counts them; RTL check passes; 2,159 hold cells
     - ``top-size-3.rst``
   * - top-size-4
     - track_finder
     - trial flow on the branch ``size-rtl-2``: global route of ``top-size-3`` with setup and hold repaired on the
       global routes
     - -428.7 before repair; -49.8 after two rounds
     - -24,244.1 before repair; not read after
     - -370.8 before repair; -48.9 after two rounds
     - 0 (20.86%), after 21 extra rounds
     - not run
     - 29.5% of the free core in standard cells
     - ``top-size-4.rst``
   * - top-size-5
     - track_finder
     - trial flow on the branch ``size-rtl-2``: ``top-size-4`` placed at a target density of 0.52, through global
       route with setup and hold repaired on the global routes
     - -338.9 before repair; +13.0 after two rounds
     - -18,924 before repair; not read after
     - -69.5 before repair; +10.0 after two rounds
     - 0 (20.79%), after 20 extra rounds
     - not run
     - 64,174 instances, 1,208 hold cells on the global routes
     - ``top-size-5.rst``
   * - top-size-6
     - track_finder
     - the flat synthesis of ``top-size-3`` rebuilt on the branch ``size-rtl-3`` as the flow setting
       ``TOP_SYNTH_FLAT=1``, checked against the RTL, placed at a target density of 0.52, through global route
       with setup and hold repaired on the global routes
     - -5.5 (after the tree); -188.9 (global routes, after two rounds)
     - -5.5; -10,380.1
     - +1.2 (after the tree); +10.0 (global routes)
     - 0 (19.94%), after 9 extra rounds
     - not run
     - 45,630 cells as the command counts them; RTL check passes; 57,395 cells after the global route stage
     - ``top-size-6.rst``
   * - top-size-7
     - track_finder
     - synthesis of the size variant from ``eco/size_rtl.patch`` on a copy of ``rtl/`` (``TOP_SYNTH_FLAT=1``), checked
       with its own configuration ``signoff/track_finder_size.toml``
     - not run
     - not run
     - not run
     - not run
     - not run
     - 45,630 cells as the command counts them; RTL check, bench, coverage and mutants (26 of 30, 19 of 20) pass
     - ``top-size-7.rst``
   * - top-size-8
     - track_finder
     - ``top-size-6`` with repeaters every 60 um on long wires ahead of the tree (branch ``size-timing``), through
       global route with setup and hold repaired on the global routes
     - -11.4 (after the tree); -140.9 (global routes, after two rounds)
     - -11.6; -3,979.1
     - +4.6 (after the tree); +10.0 (global routes)
     - 0 (20.49%), after 14 extra rounds
     - not run
     - 45,630 cells as the command counts them; RTL check passes; 60,452 cells after the global route stage
     - ``top-size-8.rst``
   * - top-eco-6
     - track_finder
     - ECO stage on ``top-route-5`` with widened hold margins at repaired endpoints and paths out of the tiles
     - +14.0 (stage's extraction)
     - 0
     - -15.3 (6 endpoints, stage's extraction)
     - not read
     - 0
     - 1,952 nets routed again; 68,400 cells, 985 hold buffers; 7 pins over the slew limit
     - ``top-eco-6.rst``
   * - top-fix-2
     - track_finder
     - fix stage on ``top-eco-6``'s database, its route without the clock tree's non-default rules; stopped in the
       route at the end of the session
     - +14.0 (estimate after repair)
     - not read
     - +1.2 (estimate after repair)
     - not read
     - 229 after the first pass (951 in ``top-fix-1``)
     - 16 delay cells and a clock buffer, 33 nets routed again
     - ``top-fix-2.rst``
   * - tile-signoff-2
     - classifier_tile
     - rebuilt in an empty build folder, every sign-off check (SIGNOFF PASS)
     - +41.7
     - 0
     - +6.2
     - 0
     - clean
     - die 95.47 x 65.88 um, 28,438 cells synthesized
     - ``tile-signoff-2.rst``
   * - top-route-6
     - track_finder
     - from the tile's views to the final database in one session (1 h 46 min): clock tree without its spacing
       rule, hold repaired on the global routes, detailed route in 14.7 min; ECO and fix stages as in ``top-eco-6``
     - +9.5 before ECO; +25.2 after the fix stage (extracted)
     - 0
     - -13.5 before ECO (5 endpoints); +5.0 after the fix stage
     - 0 (19.62%)
     - 0
     - 68,559 cells after route; 6 pins over the slew limit after the fix stage
     - ``top-route-6.rst``
   * - top-eco-7
     - track_finder
     - ECO and fix stages with port buffers that drive their port alone, final stage, views; every sign-off check
       (``top-signoff-3``: SIGNOFF OPEN, size open)
     - +24.9
     - 0
     - +5.0
     - 0
     - clean (190 of 946 windows)
     - 68,761 cells; 59,178 synthesized as the command counts them
     - ``top-eco-7.rst``
   * - top-eco-8
     - track_finder
     - ECO stage with the extra hold margin on paths into the tiles, fix and final stages; change taken back
     - +25.2
     - 0
     - -21.8 (1 endpoint, after the fix stage's slew repair)
     - 0
     - 0
     - 433 nets routed again in the ECO stage, 9 in the fix stage
     - ``top-eco-8.rst``
   * - own-checks-5
     - both
     - the project's own checks on the layout of ``top-eco-7`` and the tile of ``tile-signoff-2``
     - +24.9 (flat, SS)
     - 0
     - -1.2 (flat, FF, shift mode)
     - not read
     - not read
     - top 68,967 cells, SLVT 0.69%; drop VDD 2.93%, VSS 2.33%
     - ``own-checks-5.rst``
   * - tile-signoff-3
     - classifier_tile
     - the tile rebuilt in an empty build folder for the top on the changed RTL; every sign-off check
     - +41.7
     - 0
     - +6.2
     - 0
     - clean (drawn windows)
     - 28,438 synthesized cells; SIGNOFF PASS
     - ``tile-signoff-3.rst``
   * - top-size-9
     - track_finder
     - the size variant on the RTL with the asynchronous port clears: size, RTL check, bench with ``port_reset``,
       coverage, mutants
     - not run
     - not run
     - not run
     - not run
     - not run
     - 45,432 cells as the command counts them
     - ``top-size-9.rst``
   * - top-route-7
     - track_finder
     - the top on the RTL with the asynchronous port clears, from the tile's views to the final database, ECO stage
       with the extra hold margin into the tiles, fix stage in rounds; every sign-off check (``top-signoff-4``:
       SIGNOFF OPEN, size open)
     - +15.9
     - 0
     - +4.5
     - 0 (19.74%)
     - clean (drawn windows)
     - 59,068 synthesized as the command counts them
     - ``top-route-7.rst``
   * - own-checks-6
     - both
     - the project's own checks on the layout of ``top-route-7`` and the tile of ``tile-signoff-3``
     - +15.9 (flat, SS)
     - 0
     - -2.0 (flat, SS, shift mode)
     - not read
     - not read
     - top 68,952 cells, SLVT 0.60%; drop VDD 2.98%, VSS 2.44%
     - ``own-checks-6.rst``
   * - top-size-10
     - track_finder
     - the size variant on the RTL with the port registers back in the chains: size, RTL check, bench with
       ``port_reset``, coverage, mutants
     - not run
     - not run
     - not run
     - not run
     - not run
     - 45,126 cells as the command counts them
     - ``top-size-10.rst``
   * - top-route-8
     - track_finder
     - the top on the RTL with the port registers back in the chains and the address nets of the label SRAMs kept
       from repair, to global routing; a clock net of the register tree routed over 413 um for a 74 um box
     - -330.7 (global routes, after repair)
     - not read
     - -31.5 (global routes)
     - 0 (20.80%, 22 extra rounds)
     - not run
     - 70,264 cells at global routing
     - ``top-route-8.rst``
   * - grt-probe-1
     - track_finder
     - the tree of ``top-route-8`` routed globally again, and its 23 long clock nets routed again alone
     - -730.65 before repair (-810.51 without the step)
     - not read
     - -26.38 before repair
     - 0
     - not run
     - probe, nothing written
     - ``top-route-8.rst``
   * - top-route-9
     - track_finder
     - the global-route stage with the long clock nets routed again; its setup repair stopped on the estimator's
       state (EST-0104)
     - not read
     - not read
     - not read
     - 0
     - not run
     - stopped, nothing written
     - ``top-route-8.rst``
   * - grt-probe-2
     - track_finder
     - the stop of ``top-route-9`` reproduced on the database of ``top-route-8``, and an estimate from the placement
       ahead of the global-route estimate that clears it
     - not read
     - not read
     - not read
     - not read
     - not run
     - probe, nothing written
     - ``top-route-8.rst``
   * - top-route-10
     - track_finder
     - the top on the RTL with the port registers in the chains (commit b15cf79), from the tree of ``top-route-8``
       to the final database with the long clock nets routed again, ECO and fix stages; sign-off ``top-signoff-5``:
       SIGNOFF FAIL (clocks: the reset synchronizer's port-register skew; levels: the tile's report older than
       three RTL files), size open
     - +15.3
     - 0
     - +0.5
     - 0 (20.80%)
     - clean (drawn windows)
     - 58,991 synthesized as the command counts them; 69,343 placed cells
     - ``top-route-10.rst``
   * - drc-probe-3
     - track_finder
     - the router's own check of the database that the fix stage of ``top-route-10`` wrote after a second route in
       one session, in the box of its 23 reported shorts
     - not read
     - not read
     - not read
     - not read
     - none of the 23 shorts; 43 and 212 markers on the two grids, none on both
     - probe, nothing written
     - ``top-route-10.rst``
   * - own-checks-7
     - both
     - the project's own checks on the layout of ``top-route-10`` and the tile of ``tile-signoff-3``
     - +15.3 (flat, SS)
     - 0
     - -4.1 (flat, FF, shift mode)
     - not read
     - not read
     - top 69,343 cells, SLVT 0.74%; drop VDD 2.79%, VSS 2.85%
     - ``own-checks-7.rst``
   * - tile-signoff-4
     - classifier_tile
     - ``signoff run signoff/classifier_tile.toml -j 6`` on the tile of ``tile-signoff-3`` with the present RTL in its
       bench (commit 943aeed): SIGNOFF PASS, 27 checks
     - +41.7
     - 0
     - +6.2
     - not read
     - clean (drawn windows)
     - as ``tile-signoff-3``
     - this table
   * - top-levels-1
     - track_finder
     - ``signoff run signoff/track_finder.toml --only levels,clocks -j 4 --out build/signoff/top_levels_clocks`` on
       the layout of ``top-route-10`` after ``tile-signoff-4``, with the port-skew item in ``signoff/pending``: levels
       passes, clocks open (15 of 16 items)
     - not read
     - not read
     - not read
     - not read
     - not run
     - as ``top-route-10``
     - this table
   * - skew-probe-1
     - track_finder
     - on the final database of ``top-route-10`` with its extraction, the clock pin of
       ``u_core_reset_sync/rst_n_sync`` connected from its leaf net to the net of that leaf's parent buffer
       (``clkbuf_3_0_0_clk_regs``), in STA only; the changed net has no parasitics
     - not read
     - not read
     - +30.3 (that stage's worst hold at FF; +59.2 before)
     - not read
     - not run
     - probe, nothing written; clock at the pin 530.4 ps at SS from the source, 585.0 ps before
     - this table
   * - tile-signoff-5
     - classifier_tile
     - the tile rebuilt in an empty build folder with the flow of commit 98196bd (``make NUM_CORES=8 tile-final
       tile-views tile-handoff tile-picture``, the same final database as ``tile-signoff-3``: setup +41.7 ps), then
       ``signoff run signoff/classifier_tile.toml -j 4``: SIGNOFF PASS, 27 checks
     - +41.7
     - 0
     - +6.2
     - not read
     - clean (drawn windows)
     - 28,438 synthesized cells, 14.041 mW
     - this table
   * - tile-signoff-6
     - classifier_tile
     - the same rebuild in an empty build folder with the flow of commit 5c329eb (32 min 34 s), then
       ``signoff run signoff/classifier_tile.toml -j 3`` (19 min 42 s): SIGNOFF PASS, 27 checks, the figures of
       ``tile-signoff-5``
     - +41.7
     - 0
     - +6.2
     - not read
     - clean (drawn windows)
     - 28,438 synthesized cells, 14.041 mW
     - this table
   * - top-route-11
     - track_finder
     - the top on the RTL of commit b15cf79 rebuilt in an empty build folder with the flow of commit 5f80b3a, to
       the final database, with the fix stage that reads flat hold and moves the reset synchronizer's port-register
       clock; sign-off ``top-signoff-6``: SIGNOFF FAIL (clocks: the clock slew at that register), size open
     - +15.3
     - 0
     - +0.5
     - 0 (20.80%)
     - clean (drawn windows)
     - 58,991 synthesized as the command counts them; 69,353 placed cells
     - ``top-route-11.rst``
   * - own-checks-8
     - both
     - the project's own checks on the layout of ``top-route-11`` and the tile of ``tile-signoff-6``
     - +15.3 (flat, SS)
     - 0
     - +0.5 (flat, FF, both modes)
     - not read
     - not read
     - top 69,353 cells, SLVT 0.74%; drop VDD 2.79%, VSS 2.85%
     - ``own-checks-8.rst``
   * - fix-probe-1
     - track_finder
     - the fix stage with the clock-slew buffer (the commit after 76fc0fb) alone, by hand with ``NUM_CORES=6``, on a
       copy of the ECO-stage database of ``top-route-11``; nothing after it ran
     - +15.3 (stage's extraction)
     - 0
     - +0.5 (stage's extraction)
     - not read
     - 0 (router)
     - probe; the moved synchronizer stage buffered, no clock pin over 55 ps, port registers +40.0 ps from their mean
       in the stage's measure (its bound 35.6 ps)
     - ``top-route-11.rst``
   * - bench-2
     - track_finder
     - the sign-off command's lock, design, bench, coverage and mutant checks with ``core_reset`` ending on a stop, and
       that run by hand on a copy of the RTL without the reset of an edge engine's ``in_flight``
     - not read
     - not read
     - not read
     - not run
     - not run
     - mutants 26 of 30, 19 of 20; the copy fails ``core_reset`` at the stop, as it must
     - ``bench-2.rst``
   * - tile-signoff-7
     - classifier_tile
     - the tile rebuilt in an empty build folder with the flow of commit 23b25c4 (61 min 20 s), then
       ``signoff run signoff/classifier_tile.toml -j 3`` (31 min 21 s, beside the top's synthesis and tree):
       SIGNOFF PASS, 27 checks, the figures of ``tile-signoff-6``; its floorplan and four-state checks pass, and fail on
       their bad inputs, as they must
     - +41.7
     - 0
     - +6.2
     - not read
     - clean (drawn windows)
     - 28,438 synthesized cells, 14.041 mW
     - this table
   * - clock-probe-1
     - classifier_tile
     - the fix stage's port-register clock choice of commit 23b25c4 alone, by hand, on a copy of the tile's routed
       database before its ECO stage, with a 0.3% skew bound; stopped after its second register
     - not read
     - not read
     - not read
     - not read
     - not read
     - probe; one register's 15 candidates, a BUFx4 on its leaf's parent net chosen at +0.4 ps from the mean
     - ``clock-probe-1.rst``
   * - top-route-12
     - track_finder
     - the top on the RTL of commit b15cf79 rebuilt in an empty build folder with the flow of commit 23b25c4 through
       the ECO stage, the same figures as ``top-route-11``; the fix stage started and did not finish in the session
     - +15.3 (ECO stage's extraction)
     - 0
     - +0.5 (ECO stage's extraction)
     - 0 (20.80%)
     - 0 (router)
     - not read
     - ``top-route-12.rst``
