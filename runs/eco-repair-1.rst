eco-repair-1: the ECO round's repair with a wider margin where its wires are estimated
=====================================================================================

After one ECO round on the layout of record (``top-eco-4``), three hold endpoints missed at FF by up to 3.7 ps and
eight pins were over the slew limit, all on nets that the round had changed, and the ``hit_tready`` register was
clocked 2.1 ps beyond the port-skew bar (``top-signoff-2``). A 20 ps hold margin on every endpoint put 10,984 of them
under repair (``top-eco-5``), and the fix stage after the round costs a pass of the router over the whole die
(``top-fix-1``). The round now does three things more, before its route:

- The endpoints that are under the 5 ps hold margin when hold repair starts, and the paths out of the tiles that are
  under 15 ps, get a 10 ps wider margin. Their new wires are the ones that the round reads on estimates; the paths
  out of the tiles read at least 6 ps less in flat timing than on the tiles' views (``own-checks-4``: -1.1 ps). The
  margin is a clock uncertainty on those endpoints' clock pins (OpenSTA takes it in place of the clock's, so the pin
  gets the clock's setup uncertainty and its hold uncertainty plus 10 ps), and it is removed before the constraints
  are written.
- After hold repair, slew is repaired again and hold once more where that repair made a path faster.
- The ``hit_tready`` register gets a buffer ahead of its clock pin, where its own hold and setup allow the shift
  (moved from the fix stage).

The round's repair was run on the routed database of ``top-route-4`` (``5_3_fillcell.odb``, the input of
``top-eco-4``) with the stage's settings and ``ECO_TRIAL=1``, which ends the stage after the legalization and before
its route, on 2 threads in a scratch folder, in 16 minutes beside the detailed route of ``top-route-5``.

From the stage log:

.. code-block:: text

   eco: round 0, setup wns -5.1 ps at slow, hold wns -51.8 ps, 173 slew and 0 load violations
   eco: u_ingest/hit_tready$_SDFF_PP0_ clocked 26.9 ps later; hold at D 82.3 -> 67.1 ps, setup of its paths 276.2 -> 251.0 ps
   [INFO RSZ-0038] Inserted 50 buffers in 36 nets.
   [INFO RSZ-0045] Inserted 8 buffers, 1 to split loads.
   eco: 592 endpoints under the hold margin, 10 paths out of the tiles under it and the extra
   eco: hold margin 10.0 ps wider at 504 clock pins of 602 endpoints
   [INFO RSZ-0046] Found 802 endpoints with hold violations.
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0033] No hold violations found.
   eco: round 0 estimate after repair: setup wns 27.8 ps at slow, hold wns 5.0 ps, 15.1 ps at the widened endpoints, 1 slew violations
   eco: trial ends before the route, 1792 nets changed

.. list-table::
   :header-rows: 1

   * - Figure (estimate after the repair)
     - top-eco-4
     - This trial
   * - Setup WNS at SS
     - +27.8 ps
     - +27.8 ps
   * - Hold at the endpoints repaired or fed by the tiles
     - 5 ps margin
     - 15.1 ps at least (602 endpoints)
   * - Hold elsewhere
     - 5 ps margin
     - 5.0 ps
   * - Cells placed by the legalizer (new or resized)
     - not kept (that log was overwritten by ``top-eco-5``)
     - 916
   * - Nets to route again
     - 1,209
     - 1,792

The widened margin was checked by the stage itself: the first endpoint's hold slack read exactly 10.0 ps less once
the pin uncertainties were set, or the stage would have stopped. The parser of the clock uncertainties was run on a
constraint file without the hold line and stopped with ``eco: no hold uncertainty for clock clk``. One pin stays over
the slew limit on the estimate after the second repair; which one was not read.

Not known from this trial: how the wider margin holds up after the route, and how long the route of 1,792 nets takes
(``top-eco-4``'s route of 1,209 nets took 3 hours 57 minutes). The next ECO round of the top, on ``top-route-5``, is
the first to run with these settings.
