top-eco-8: extra hold margin on the paths into the tiles, undone by the fix stage
================================================================================

``top-signoff-3`` left one miss in the project's own checks: flat timing read hold -1.2 ps at FF in the shift mode at
scan inputs of tiles 4 and 5, where the top's timing on the tiles' views read at least +5.2 ps at the tiles' pins.
On that database 26 tile inputs, all of them scan inputs, had less than 15 ps of hold at the pin. The trial gave the
paths into the tiles the ECO stage's extra 10 ps of hold margin, as the paths out of them already get, and ran the ECO,
fix and final stages again from ``top-route-6``'s routed database (``make NUM_CORES=13 top-final ...``).

.. code-block:: text

   eco: 59 endpoints under the hold margin, 0 paths out of the tiles and 34 into them under it and the extra
   eco: hold margin 10.0 ps wider at 38 clock pins of 93 endpoints
   eco: round 0 estimate after repair: setup wns 26.3 ps at slow, hold wns 5.1 ps, 15.6 ps at the widened endpoints, 0 slew violations
   eco: 433 nets routed again
   fix: before, setup wns 25.2 ps at slow, hold wns 5.0 ps, 3 slew and 0 load violations
   fix: after repair, changed nets estimated, setup wns 25.2 ps at slow, hold wns 2.9 ps, 0 slew and 0 load violations
   fix: 9 nets routed again
   fix: routed, setup wns 25.2 ps at slow, hold wns -21.8 ps, 0 slew and 0 load violations

The ECO stage did what was asked. Its output had three pins over the slew limit, one of them the input of the hold
buffer ``hold7156`` (325.9 ps). The fix stage's slew repair sped up a path through that net, and its estimate of the
changed nets read 2.9 ps of hold at ``u_ingest/g_column[3].stage[7]$_DFF_P_/SI``, above zero, so no delay cell went in
front of it. After the route the endpoint read -21.8 ps. The fix stage's placement estimate of a changed net can thus
be 25 ps optimistic on hold, and the stage looks only for endpoints below zero.

The change was taken back, so that the committed flow rebuilds the layout of ``top-eco-7``, which stays the layout of
record. The next attempt needs the fix stage to treat endpoints that its own repair moved below the ECO stage's hold
margin as misses, or to estimate the changed nets from global routes. Not run on this database: the sign-off command
and the project's own checks.
