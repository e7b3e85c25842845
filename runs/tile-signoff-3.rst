tile-signoff-3: the tile rebuilt for the top with the asynchronous port clears
=============================================================================

The tile's RTL did not change, and its flow was rebuilt from an empty build folder (``make NUM_CORES=8 tile-final
tile-views tile-handoff tile-picture``, 64 minutes while the bench and mutant checks shared the machine), then every
check of the sign-off command (``signoff run signoff/classifier_tile.toml -j 2``, 44 minutes beside the top's flow,
sign-off command 1.6d).

.. code-block:: text

   PASS  slack        30 of 30 items passed, 1128 s
   PASS  gatesim      22 of 22 items passed, 2483 s
   PASS  drc          3 of 3 items passed, 2517 s
   PASS  mutants      2 of 2 items passed, 2623 s
   PASS  record       25 of 25 items passed, 0 s
   figures: ... synth_cells=28438 ... power_mw=14.041 period_ns=0.88889 setup_slack_ns=0.041704 hold_slack_ns=0.006184
   SIGNOFF PASS classifier_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Setup +41.7 ps at SS, hold +6.2 ps at FF, 28,438 synthesized cells and 14.04 mW, as in ``tile-signoff-1`` and
``tile-signoff-2``: at a fixed thread count the flow gives the tile of record again. The run was not recorded
(no ``--record``). The top of ``top-route-7`` reads these views.
