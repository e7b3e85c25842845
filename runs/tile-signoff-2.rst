tile-signoff-2: the tile rebuilt from a clean build folder and signed off again
==============================================================================

The tile from RTL to GDS with the committed flow in an empty build folder (``make NUM_CORES=8 tile-final tile-views
tile-handoff tile-picture``, 33 minutes, detailed route 9 min 55 s), then every check of the sign-off command
(``signoff run signoff/classifier_tile.toml -j 2``, 25 minutes, sign-off command 1.6d).

.. code-block:: text

   PASS  slack        30 of 30 items passed, 712 s
   PASS  drc          3 of 3 items passed, 1398 s
   PASS  mutants      2 of 2 items passed, 1493 s
   PASS  record       25 of 25 items passed, 0 s
   figures: ... synth_cells=28438 ... power_mw=14.041 period_ns=0.88889 setup_slack_ns=0.041704 hold_slack_ns=0.006184
   SIGNOFF PASS classifier_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-signoff-1
     - tile-signoff-2
   * - Setup at SS, hold at FF
     - +41.7 ps, +6.2 ps
     - +41.7 ps, +6.2 ps
   * - Synthesized cells
     - 28,438
     - 28,438
   * - Power at TT, full-load window
     - 14.04 mW
     - 14.04 mW
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS

At a fixed thread count the flow rebuilt the tile of record exactly, and the record check found every figure within
2% of ``runs/signoff.csv``. The run was not recorded again (no ``--record``). The top of this session reads these
views.
