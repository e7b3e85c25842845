own-checks-6: the project's own checks on the layout of top-route-7
===================================================================

Each check ran by ``make`` one at a time on the final databases of ``top-route-7`` and ``tile-signoff-3``, then
each on its bad input, where it must fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state
     - first run failed: "the outputs were never unknown, so the start was not all X". The port outputs are now cleared
       at time 0 by the asynchronous resets, so the check now looks for the unknown start on every checked signal;
       then pass (tile-boundary controls unknown for 3 and 4 reset cycles)
   * - scan-ports, top-check, tile-check, slvt-share
     - pass; SLVT tile 0.32%, top 0.60%
   * - scan-sim
     - pass; top 112 chains of 206 to 290 flops, 18 flops without scan
   * - flat-timing
     - **fail**: hold -2.0 ps at SS in the shift mode at
       ``u_edge_builder/g_engine[2].u_engine/u_queue/g_entry[2].entry[11]$_DFF_P_/SI``; functional setup +15.9 ps,
       hold +1.1 ps at FF in both modes, paths into the tiles +2.6 ps at FF
   * - ir-rails
     - pass; VDD 2.98% (top 2.64 + tile 0.34), VSS 2.44% (limit 3%)
   * - power-ratios
     - pass; idle 5.1%, two sectors 32.6%, full load 158.8 mW
   * - top-find-path (figures only)
     - engine 0: 363.7 ps of logic and wire, setup +208.4 ps; engine 1: 522.7 ps, over the review's 480 ps, setup
       +49.4 ps
   * - bad inputs: tile-check, top-check, slvt-share, scan-sim, scan-ports, flat-timing, power-ratios, ir-rails
     - each failed on its bad input, as it must
   * - four-state-bad
     - failed on track_tvalid, as it must (the bad copy now makes both resets of ``track_tvalid`` unknown)

The flat timing miss is at least 6.5 ps below the top's own sign-off hold slack (+4.5 ps worst) and was not analysed further.
