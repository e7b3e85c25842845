top-route-12: the top rebuilt for the fix stage that chooses a port register's clock (not finished)
===================================================================================================

The RTL of commit b15cf79, as in ``top-route-11``, and the flow of commit 23b25c4, from an empty build folder: the
tile (``make NUM_CORES=8 tile-final tile-views tile-handoff tile-picture``, 61 min 20 s, signed in
``tile-signoff-7``), then ``make NUM_CORES=12 top-cts`` (43 min 17 s, synthesis to the tree) and ``make NUM_CORES=13
top-route top-eco`` (2 h 28 min 44 s, beside the tile's sign-off run and a CI run).

Stages before the fix stage
---------------------------

Every stage up to the ECO stage repeated ``top-route-11`` figure for figure:

.. code-block:: text

   after the tree:    slow setup wns 0.6, hold wns 7.3; fast hold wns 5.0
   global route:      grt repair: round 1, setup wns -96.5 ps, hold wns 8.9 ps; 773,117 um
   detailed route:    26,965 / 3,194 / 2,487 / 78 / 7 / 7 / 0 violations
   ECO stage:         eco: round 1, setup wns 15.3 ps at slow, hold wns 0.5 ps, 1 slew and 0 load violations
                      eco: round 1, 0 clock pins over 55 ps at slow, 0 ports without a buffer

Fix stage
---------

``make NUM_CORES=13 top-fix`` started on the ECO stage's database with the port-register clock choice of commit
23b25c4 (``port_clocks.tcl``). It had not ended when the session's work was committed, and the session's end stops
it; the final database, views, sign-off and own checks of this layout have not run. The layout of record stays
``top-route-11``. What its log held by then is below.

Round 0, from the stage's log (``5_5_fix.log``), after the flat hold sessions and the same hold repairs as
``top-route-11``; arrivals are from the 118 port registers' mean at SS, slews at the worst corner, and each margin is
the lesser of the margins to the stage's 35.6 ps and 55 ps bounds:

.. code-block:: text

   fix: port registers of clk: 118, mean arrival 531.7 ps at the latest corner (bound 35.6 ps)
   fix: u_core_reset_sync/rst_n_sync$_DFF_PN0_ +53.3 ps from the mean, clock slew 22.9 ps
   fix: clknet_leaf_64_clk_regs read at u_core_reset_sync/stage$_DFF_PN0_/CLK: arrival +34.6 ps, slew +1.5 ps from the estimate to the extraction
   fix: clknet_3_0_0_clk_regs_again read at clkbuf_leaf_64_clk_regs/A: arrival +32.0 ps, slew +8.4 ps from the estimate to the extraction
   fix: clknet_2_0_0_clk_regs read at clkbuf_3_0_0_clk_regs/A: arrival +26.8 ps, slew +18.6 ps from the estimate to the extraction
   clknet_leaf_64_clk_regs (its leaf)             +53.3 ps, slew 22.9 ps, margin -17.8 ps
     BUFx2 / BUFx4 / BUFx6f / BUFx12f on it       +75.3 / +81.7 / +73.3 / +74.6 ps
   clknet_3_0_0_clk_regs_again (one level up)     +11.4 ps, slew 63.3 ps, margin -8.3 ps
     BUFx2 / BUFx4 / BUFx6f / BUFx12f on it       +39.0 / +47.7 / +36.4 / +37.6 ps, slews 9.2 to 13.6 ps
   clknet_2_0_0_clk_regs (two levels up)          -38.0 ps, slew 50.1 ps, margin -2.4 ps
     BUFx2 on it                                  -14.8 ps, slew 9.4 ps, setup 146.9 ps, margin 20.7 ps
     BUFx12f on it                                -16.1 ps, slew 7.9 ps, margin 19.4 ps
   fix: u_core_reset_sync/rst_n_sync$_DFF_PN0_ clocked from BUFx4_ASAP7_75t_L on clknet_2_0_0_clk_regs instead of
        clknet_leaf_64_clk_regs: -7.9 ps from the mean, slew 12.8 ps (corrected estimate), margin 27.7 ps
   fix: round 0 after repair, changed nets estimated, setup wns 15.3 ps at slow, hold wns 0.5 ps, 0 slew and 0 load violations
   fix: round 0, 19 nets routed again

The direct tap one level up is the move of ``top-route-11``: the corrected estimate reads its slew as 63.3 ps at
the worst corner, where the extraction-based reading of that stage saw it under 55 ps and ``top-signoff-6`` measured
63.9 ps at TT after the route. A buffer on that net lands 36.4 to 47.7 ps after the mean, as in ``fix-probe-1``
(+40.0 ps with a ``BUFx12f``). The stage took a ``BUFx4`` two levels up, which meets both bounds with 27.7 ps to
spare on the estimate, and went on to route round 0. The end of the session stops it there: how the choice reads
after the route, and what the sign-off command reads, are not known.
