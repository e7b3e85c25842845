top-route-10 and drc-probe-3: the top on the RTL with the port registers in the chains, routed
============================================================================================

The RTL of commit b15cf79 (port registers as scan flops with a synchronous clear, ANDed with the synchronized reset)
and the flow of commit fc05711, from the clock tree of ``top-route-8`` (its stamps unchanged) through global and
detailed routing and the ECO stage: ``make NUM_CORES=13 top-final top-views top-handoff top-picture``. The fix stage
stopped twice and was changed (commit 943aeed); the stages after it ran with ``NUM_CORES=12`` from the ECO stage's
database, whose inputs had not changed.

Global route
------------

.. code-block:: text

   0 overflow after the extra rounds, 20.80% of the resources, 773,117 um, 10 min 40 s
   route after: 23 clock nets routed again          (clknet_0_clk_regs 440.0 -> 99.2 um for a 74.2 um box)
   worst slack max -730.65                           (global routes, before repair)
   worst slack max -156.28, min -26.50               (after the first repair pass)
   grt repair: round 0, setup wns -96.5 ps, hold wns 8.9 ps
   slow: setup wns -96.5 tns -190.3, hold wns 12.6   (timing_5_1_grt)
   fast: setup wns 163.9, hold wns 8.9

With the estimate from the placement ahead of the one from the global routes (the mend of ``top-route-9``), the
repair started and took the worst setup path, from ``u_cc``'s ``outstanding`` flags to ``u_regs/run_active``,
from -730.7 to -96.5 ps; two endpoints stayed under zero. The stage's make rule does not stop on a setup miss, and
the detailed route followed. The stage took 36 min 55 s.

Detailed route and ECO stage
----------------------------

.. code-block:: text

   detailed route: 2,487 violations after the first pass, 0 after the fifth, 42 min 6 s on 13 threads
   extracted, before the ECO:  slow setup -52.3 ps, hold -10.5 ps; fast hold -5.8 ps; 738 slew and 5 load violations
   eco: 16 port buffers, 5 clock slew buffers; 422 buffers in 243 nets for slew, 4 for setup, 9 hold buffers
   eco: 1,077 nets routed again: 8,342 violations after the first pass, 0 after the sixth
   eco: round 1, setup wns 15.3 ps at slow, hold wns 0.5 ps, 1 slew and 0 load violations

The pin over the slew limit was ``port_buffer10017/A``, 321.0 ps against 320.0 ps: the ECO stage's buffer at
``scan_out[95]`` on the die's lower edge, at the end of a 140 um wire from the flop ``edge_features[111]`` of engine 2.

Fix stage
---------

First run (flow of fc05711): ``repair_design`` with the stage's 10% slew margin, on the resizer's own estimates of
every net, found 12 slew violations where the extraction had one, and put 7 buffers on 12 nets, among them long
nets of the hit ingest and of engine 7. Their route stopped at 146 violations (105 shorts) after 28 passes, most of
them along those nets' new M6 wires. A second run with the placement estimate made first found the same 12 and
put 8 buffers; it was stopped.

Second run (``fix.tcl`` with one buffer per pin over the limit): ``fix_slew10587`` (BUFx4) halfway between the flop
and the port buffer, placed at (297.5, 74.8) um; the pin then reads 22.7 ps on estimates and 2 nets are routed
again. The route stopped on ``DRT-1231`` (no access point) at the ``SE`` pins of ``u_cc/outstanding[125]`` and of
``pending_hit_b[2]`` in engine 5, two scan flops that the stage did not touch; as in the ECO stage, the wires of
their nets (``net6605``, ``net6732``) were removed and the route ran again in the same session. That third route
reported 89 and then 23 violations for 25 passes, shorts at 4 um steps (the router's clip size) on
``port_net9983``, ``fix_slew_net10553`` and ``net6605``.

drc-probe-3: ``make top-drc-window`` on the database that this run wrote, in the box 276 68 318 142 um, which holds
all 23 markers, found none of them (43 markers on the stored gcell grid, 212 on the grid moved by half a gcell, none
on both, as in ``drc-probe-2``). The database's wire of ``fix_slew_net10553`` has no M2 where the router placed
its shorts (written DEF read). The shorts were therefore in the router's own state after a second route in one
session, not in the layout.

Third run (commit 943aeed): a route that stops on ``DRT-1231`` now ends the process, and the stage runs again from
its start in a new process with the wires of the named nets removed before the route, at most three attempts:

.. code-block:: text

   attempt 1: DRT-1231 at u_cc/outstanding[125]/SE          -> net6605
   attempt 2: DRT-1231 at g_engine[5] pending_hit_b[2]/SE   -> net6732
   attempt 3: 4 nets routed again; 66 violations after the first pass, 0 after the second
   fix: round 0 routed, setup wns 15.3 ps at slow, hold wns 0.5 ps, 0 slew and 0 load violations

Each attempt repeats the repairs from the same database with the same result, and takes about 10 minutes up to
the point where the route stops.

Final database and sign-off
---------------------------

``make NUM_CORES=12 top-final top-views top-handoff top-picture`` then wrote the final database, the views, the
hand-off folder and ``runs/pictures/track_finder_routed.png``: 69,343 placed cells, 12,575 registers, 510 SLVT
cells (0.74%), 1,411 hold buffers, 632,038 um of wire, setup +15.3 ps at SS and hold +0.5 ps at FF on the
extraction (``timing_5_route``).

``signoff run signoff/track_finder.toml -j 10 --record`` (``top-signoff-5``, 50 min 36 s):
``SIGNOFF FAIL``, 26 checks pass; clocks fails on the port-register skew of the core reset synchronizer's last
stage (49.8 ps after the mean of the 118 port registers at SS, against 44.4 ps), levels fails because the tile's
sign-off report was older than three RTL files that the tile's configuration reads, and size is open (58,991 cells).
The check lines are in ``runs/reports/top-signoff-5.txt``; ``runs/signoff.csv`` was recorded by this run. The
project's own checks on this layout are in ``own-checks-7.rst``.
