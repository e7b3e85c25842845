own-checks-8: the project's own checks on the layout of top-route-11
====================================================================

Each check ran by ``make`` on the final databases of ``top-route-11`` and of the tile rebuilt for it
(``tile-signoff-6``), then each on its bad input, where it must fail. The tile's floorplan check and the four-state
check ran with ``NUM_CORES=2`` after ``tile-signoff-6``, while the top was built; the others ran with ``NUM_CORES=4``
in queues beside the sign-off run ``top-signoff-6``, the power checks after the gate-level activity
(``make -j3``, 35 min 49 s).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat-timing
     - pass: functional setup +15.3 ps at SS, hold +20.6 ps at SS and +0.5 ps at FF; shift setup +630.9 ps, hold
       +3.9 ps at SS and +0.5 ps at FF; across the tiles' edges setup +47.0 ps and hold +2.1 ps, the worst at
       ``u_tile_7/g_lane[9].u_lane/product[10]`` from ``scan_in[62]`` at FF in the shift mode; 0 of 4 sessions
       failed. Every net of the top and of the eight tiles annotated
   * - top-find-path
     - pass: engine 0 380.3 ps of logic and wire from ``rd_out`` to ``addr_in[2]``, setup +191.8 ps at SS, hold
       +11.7 ps at FF; engine 1 449.7 ps to ``addr_in[4]``, setup +122.4 ps, hold +11.6 ps (bound 480 ps)
   * - four-state
     - pass: 4 control outputs and 6 tile-boundary controls, no unknown after reset, 16 ring bytes returned
   * - scan-ports
     - pass: top 112 scan inputs reach only scan inputs, 112 scan outputs come from scan flops, 12,962 scan enables
       low while ``scan_en`` is 0; tile pass
   * - top-check, tile-check
     - pass: die 427.49 x 213.57 um, spine 66.15 um, channels 10.08 um, 0 failures; tile 0 failures
   * - scan-sim
     - pass: top 112 chains of 207 to 290 flops (31,073), 89 inverting, 14 flops without scan, none of them
       outside a synchronizer, 400 shifts, 112 chains pass; tile 8 chains of 289 to 290, pass
   * - slvt-share
     - pass: tile 0.32%, top 0.74% (510 of 69,353 cells)
   * - ir-rails
     - pass at 1.25 x full load: VDD 2.79% (top 2.45 + tile 0.34), VSS 2.85% (top 2.52 + tile 0.33), limit 3% a rail
   * - power-ratios
     - pass: idle 5.1%, two sectors 32.9% of full load in standard cells (159.5 mW at full load, 135.8 mW in cells)
   * - bad inputs: top-find-path, tile-check, top-check, slvt-share, scan-ports, scan-sim, four-state, flat-timing,
       power-ratios, ir-rails
     - each failed on its bad input, as it must (top-find-path on both engines; scan-sim on chains 70 and 111;
       scan-ports on an inverted ``scan_en`` into tile 1; four-state on ``track_tvalid``; flat-timing without
       parasitics, on short parasitics and on a cut data port; top-check on a widened channel; slvt-share on a
       copy of the tile at 35.00% SLVT; power-ratios on the idle ratio; ir-rails with bumps at 200 um, VSS 22.83%)

The flat-timing path into a tile with the least hold, from ``build/flat/timing/shift_fast.rpt``:

.. code-block:: text

   279.3  clock network delay (propagated), the reference of the input delay
   280.3  scan_in[62] (in)
   290.5  input399/Y (BUFx2)
   338.9  u_tile_7/hold3981, hold3680, hold3982, hold2966, hold3681 (BUFx2, the tile's own hold buffers)
   339.0  u_tile_7/g_lane[9].u_lane/product[10]$_DFF_P_/SI       data arrival
   336.8  required
   +2.1   slack

The four paths that missed in ``own-checks-7`` (``scan_in`` of chains 0, 1, 3 and 4 of tile 7) and chain 7 of tile 7
now have two delay cells each between the top's input buffer and the tile, which the fix stage put there on the
flat timing's reading (``top-route-11.rst``).
