grt-repair-1: hold repaired on the global routes of the top
=============================================================

The top's global-route stage repairs setup alone and leaves hold to the ECO stage, whose route takes about four
hours (``top-eco-4``). On ``top-route-4`` hold on the global routes read within a picosecond of the extracted detailed
routes for most endpoints (below), so it can be repaired before the detailed route. Three trials were run on a copy of the global-routed database of ``top-route-5`` (``5_1_grt.odb``,
setup +20.2 ps, hold -62.2 ps), on one thread in a scratch folder beside that build's detailed route. Each reads the
database, annotates the global routes, repairs and routes the changed nets again incrementally. Trials 1 and 2 ran
from scratch scripts with the steps of ``route_repair.tcl`` but without the stage's own setup repair ahead of them
(trial 1 also without the locking); trial 3 ran the committed script.

.. list-table::
   :header-rows: 1

   * - Trial
     - Repair
     - After each round (setup at SS, hold at FF, global routes)
     - Hold cells, time
   * - 1
     - hold, 10 ps margin; every cell legalized again
     - setup +8.9 ps, hold -23.2 ps
     - 876, 4 min
   * - 2
     - three rounds of setup (20 ps margin) and hold (10 ps margin); only new and resized cells legalized
     - +6.6 / +10.0 ps, +20.2 / +10.0 ps, +20.2 / +10.0 ps
     - 876, 7 min
   * - 3
     - ``flow/track_finder/route_repair.tcl`` after the stage's own setup repair: two rounds with a 45 ps setup and
       a 10 ps hold margin
     - +4.1 / +10.0 ps, +21.7 / +10.0 ps
     - 880, 10 min

In trial 1 the legalizer moved cells that the repair had not touched, and the new routes of their nets undid most of
the repair. Locking every cell that kept its master, as the ECO stage does, leaves the repair in place. In trial 3
the setup repair reached +45.2 ps on its estimate in both rounds, but each time the new routes and the hold cells
brought it back to about +20 ps; the 45 ps margin gains 1.5 ps over the 20 ps of trial 2.

From trial 3's log:

.. code-block:: text

   [INFO RSZ-0094] Found 122 endpoints with setup violations.
   [INFO RSZ-0046] Found 1287 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 877 hold buffers.
   grt repair: round 0, setup wns 4074407494352.4 ps, hold wns 10019568548248.9 ps
   [INFO RSZ-0094] Found 12 endpoints with setup violations.
   [INFO RSZ-0046] Found 4 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   grt repair: round 1, setup wns 21694979233191.5 ps, hold wns 10019568548248.9 ps

The round lines printed the slacks 10\ :sup:`12` times too large, since the script multiplied ``sta::worst_slack``,
which is already in picoseconds; the script was corrected after the trial, and the table gives the figures divided.

Global routes against extraction
--------------------------------

``make top-correlate`` (``flow/track_finder/correlate.tcl``) read the routed database of ``top-route-4`` twice, on
its global routes and with its extracted parasitics, and compared each endpoint that was under 80 ps of setup slack
or 20 ps of hold slack on the global routes (worst scene of each):

.. list-table::
   :header-rows: 1

   * - Extracted minus global-route slack
     - Endpoints
     - Mean
     - Median
     - 10% / 90%
     - Worst / best
   * - setup
     - 555
     - +10.3 ps
     - +9.2 ps
     - -10.9 / +34.5 ps
     - -42.8 / +56.4 ps
   * - hold
     - 10,698
     - -0.5 ps
     - -0.5 ps
     - -1.4 / +0.8 ps
     - -31.7 / +23.7 ps

Worst setup endpoints after extraction, with their slack on the global routes:

.. code-block:: text

   22.0 -> -5.1  u_edge_builder/g_engine[6].u_engine/b_index[3]$_SDFFE_PP0P_/D
   22.9 -> -4.4  u_edge_builder/g_engine[6].u_engine/b_index[0]$_SDFFE_PP0P_/D
   26.4 ->  5.5  u_edge_builder/g_engine[3].u_engine/pair_empty$_DFFE_PN_/D
   53.5 -> 10.7  u_edge_builder/g_engine[3].u_engine/last_b_index[3]$_DFFE_PN_/D

On average the global routes read setup 10 ps pessimistic and hold within a picosecond, but single paths move by up
to 43 ps for setup and 32 ps for hold (scan inputs of edge engines 0 and 2), so a margin on every endpoint buys
little, and the few that move are known only after the route.

What it decides. Hold can be met on the global routes in minutes, with about 880 delay cells, where the ECO stage
takes hours; ``make TOP_GRT_HOLD_REPAIR=1 top-grt`` runs ``route_repair.tcl`` as the stage's hook (off by default,
so that the stamps of ``top-route-5`` stay as they are). Setup and hold of single paths move by tens of picoseconds from
global to extracted routes (above), so an ECO round will still be needed after the detailed route, though on far
fewer endpoints than the 579 of ``top-eco-4``. No detailed route has been run from such a database.
