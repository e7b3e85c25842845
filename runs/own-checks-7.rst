own-checks-7: the project's own checks on the layout of top-route-10
====================================================================

Each check ran by ``make`` (``NUM_CORES=4``) on the final databases of ``top-route-10`` and ``tile-signoff-3``, then
each on its bad input, where it must fail. The checks ran one at a time in two queues beside the sign-off run
``top-signoff-5``; the power checks and their bad inputs ran after ``ir-rails``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - top-find-path
     - pass: engine 0 380.3 ps of logic and wire from ``rd_out`` to ``addr_in[2]``, setup +191.8 ps at SS, hold
       +11.7 ps at FF; engine 1 449.7 ps to ``addr_in[4]``, setup +122.4 ps, hold +11.6 ps (bound 480 ps). Read
       from the final database beside it: each of the 14 ``addr_in`` nets is driven by its address-mux gate and
       keeps its don't-touch mark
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
   * - flat-timing
     - **fail**: hold -4.1 ps at FF in the shift mode (TNS -12.1 ps, 4 endpoints), at the ``SI`` pins of the first
       scan flops of four chains of tile 7, the worst ``u_tile_7/g_lane[12].u_lane/product[10]`` from
       ``scan_in[57]``; functional setup +15.3 ps at SS, functional hold +17.7 ps at SS and +0.5 ps at FF, shift
       hold +5.3 ps at SS
   * - slvt-share
     - pass: tile 0.32%, top 0.74% (510 of 69,343 cells)
   * - ir-rails
     - pass at 1.25 x full load: VDD 2.79% (top 2.45 + tile 0.34), VSS 2.85% (top 2.52 + tile 0.33), limit 3% a rail
   * - power-ratios
     - pass: idle 5.1%, two sectors 32.9% of full load in standard cells (159.5 mW at full load, 135.8 mW in cells)
   * - bad inputs: top-find-path, tile-check, top-check, slvt-share, scan-ports, scan-sim, four-state, flat-timing,
       power-ratios, ir-rails
     - each failed on its bad input, as it must (top-find-path at a bound of 200 ps on both engines; scan-sim on
       chains 70 and 111; four-state on ``track_tvalid``; flat-timing without parasitics, on short parasitics and on
       a cut data port; power-ratios on the idle ratio; ir-rails with bumps at 200 um)

The flat-timing path in the shift mode at FF, from ``build/flat/timing/shift_fast.rpt``:

.. code-block:: text

   279.2  clock network delay (propagated), the reference of the input delay
   280.1  scan_in[57] (in)
   290.3  input393/Y (BUFx2)
   331.6  u_tile_7/hold3989, hold3686, hold2969, hold3687 (BUFx2, the tile's own hold buffers)
   331.8  u_tile_7/g_lane[12].u_lane/product[10]$_DFF_P_/SI       data arrival
   320.5  clock network delay at that flop, + 10.0 uncertainty, + 5.3 library hold = 335.9 required
   -4.1   slack

The flow's timing of the top, with the tile as its Liberty view, and the sign-off command's slack check pass on the
same paths; the flat timing reads the flop's own clock inside the tile.
