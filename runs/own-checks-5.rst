own-checks-5: the project's own checks on the layout of top-eco-7
==================================================================

The own checks on the final databases of ``top-eco-7`` (top, signed in ``top-signoff-3``) and ``tile-signoff-2``, one
make target at a time in the checkout, with nothing of the flow stale (make ran no stage). The first eight ran beside
the sign-off run; ``ir-rails`` and ``top-find-path`` ran later on a copy of the same build folder, after a trial build
(``top-eco-8``) had been set aside. Printed lines are in ``reports/own-checks-5.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make tile-check``, ``make top-check``
     - pass: tile 8 chains, keep-out clean; top die 427.49 x 213.57 um, 13 SRAMs in order, row utilization 34.7%
       (spine 45.5%), pins and layers as planned
   * - ``make scan-sim``
     - pass: tile 8 chains of 289 to 290 flops; top 112 chains of 207 to 290 flops (31,073 flops, 14 synchronizer
       flops without scan), 400 shifts each
   * - ``make scan-ports``
     - pass: 112 and 8 scan inputs reach only scan inputs, 112 and 8 scan outputs come from scan flops, 12,962 and
       2,315 enables low while ``scan_en`` is 0
   * - ``make four-state``
     - pass: 4 control outputs and 6 tile-boundary controls known from reset cycle 4
   * - ``make slvt-share``
     - pass: tile 0.32%, top 0.69% (476 of 68,967 cells), limit 28% per level
   * - ``make flat-timing``
     - fail, 1 of 4 sessions: shift mode at FF, hold -1.2 ps (-2.6 ps in all) at ``u_tile_5`` and ``u_tile_4``
       ``g_lane[12].u_lane/product[10]$_DFF_P_/SI`` from ``scan_in[41]``; functional setup +24.9 ps, hold +5.0 ps
       at FF and +7.0 ps at the tiles' registers; shift setup +637.4 ps
   * - ``make power-ratios``
     - pass: idle 5.1% and two sectors 32.7% of full load in standard cells (limits 15% and 40%), full load 158.9 mW
       (135.3 mW in cells), every pin annotated
   * - ``make ir-rails``
     - pass: at 1.25 times full load VDD 2.93% (top 2.59 + tile 0.34), VSS 2.33% (top 2.00 + tile 0.33), limit 3% per
       rail
   * - ``make top-find-path``
     - label find path 360.5 and 398.2 ps of logic and wire (bound 480 ps), setup +211.6 and +173.9 ps at SS, hold
       +18.8 and +12.8 ps at FF

The flat miss lies at scan inputs of the tiles, which the top's timing reads through the tiles' views at +5.2 ps or
more; flat timing of a hierarchy reads hold inside a block a few picoseconds worse than the block's view. VDD's drop
rose from 2.77% (``own-checks-4``) to 2.93% on the new clock tree and leaves 0.07 points.

Each check was then run on a bad input of its own making (``make tile-check-bad top-check-bad slvt-share-bad
scan-sim-bad scan-ports-bad four-state-bad flat-timing-bad power-ratios-bad ir-rails-bad``), and each of those failed
on it as it must.
