top-route-8 and grt-probe-1: the top on the RTL with the port registers back in the chains, to global routing
=============================================================================================================

The RTL of commit b15cf79 drives ``hit_tready``, ``track_tvalid``, ``track_tlast`` and ``ring_out_valid`` from scan
flops with a synchronous clear through an AND gate with the synchronized reset. At the same commit the floorplan keeps
the 14 nets into the label SRAMs' ``addr_in`` pins from every repair (DR-11), the ECO stage gives paths from the data
inputs its extra hold margin, and the scan and find-path checks fail on what the issue named. The tile's stamps were
unchanged, so the top was built again from the views of ``tile-signoff-3``: ``make NUM_CORES=12 top-grt`` (synthesis
to global routing, 105 minutes, with the bench, the size variant and CI running beside it).

.. code-block:: text

   scan: 12561 flops swapped to scan flops, 14 left out            (the synchronizers' stages; 18 in top-route-7)
   find path nets: 14 label SRAM address nets kept from repair
   slow: setup wns 0.6 tns 0.0, hold wns 7.3 tns 0.0               (after the tree, placement parasitics)
   fast: setup wns 184.2 tns 0.0, hold wns 5.0 tns 0.0
   worst slack max -810.51                                          (global routes, before repair; -120.16 in top-route-7)
   grt repair: round 0, setup wns -330.9 ps, hold wns -128.5 ps
   grt repair: round 1, setup wns -330.7 ps, hold wns -31.5 ps      (+7.8 and +10.0 ps in top-route-7)

The global router needed 22 extra rounds to clear its overflow (8 in ``top-route-7``) and ended at 0 overflow, 20.80%
of the resources and 773,117 um of wire (732,404 um). The worst setup path after repair runs from
``u_cc/outstanding[151]`` to ``u_regs/run_active``: its launch clock arrives at 842.7 ps against 445.7 ps for the
capture, because the root net of the register tree (``clknet_0_clk_regs``), whose loads lie in a box of 74 um, took
413 um of global route across M4 to M7 and 267.9 ps at SS; in ``top-route-7`` the same net had 73 um. The hold misses
of -268 ps before repair were the same skew seen from the other side. The run was not taken to detailed routing.

On this global-routed database, with estimated parasitics:

- the scan check (``make scan-sim-top`` on a netlist written from it, with the tile's final netlist) passes: 112
  chains of 207 to 290 flops, 31,073 in all, 14 flops without scan, all of them synchronizers' stages;
- the find-path script reads 384.0 and 446.1 ps of logic and wire from ``rd_out`` to ``addr_in`` for the two engines
  (bound 480 ps), setup +188.1 and +126.0 ps at SS and hold +11.7 and +13.4 ps at FF at ``addr_in``, with no cell on
  the address nets. The report's heading names ``6_final.odb``, since the probe used a copy of the script with only
  its loading changed.

Checks on the RTL of b15cf79, before the build: ``signoff run signoff/track_finder.toml --only
lock,design,bench,coverage,mutants -j 3`` passed (design rules 14 of 14; bench 16 of 16 with ``port_reset``; lines
1,299 of 1,299 and branches 600 of 600; mutants 26 of 30 and 19 of 20 in control logic), and ``make four-state`` passed
(4 control outputs and 6 tile-boundary controls, no unknown), with the tile's final netlist of ``tile-signoff-3``. Its
bad copy, in which the register behind ``track_tvalid`` resets to an unknown value, failed on ``track_tvalid``, as it
must. CI on b15cf79 (``.ci/run`` on a clean clone, empty HOME): 10 passed, 0 failed, 17 minutes.

On the layout of record (``top-route-7``, RTL of commit 44fd0af), the changed checks fail as they must: the scan check
on the four port registers (18 flops without scan, 4 of them no synchronizer's), and the find-path check on engine 1
(522.7 ps over 480), which also fails on both engines with its bound set to 200 ps.

grt-probe-1
-----------

The same cut of the tree (``4_cts.odb``) routed globally again in a session of its own, then each clock net whose
guides ran over twice its pin box plus 40 um replaced by a new net on the same pins and routed incrementally:

.. code-block:: text

   before: worst slack max -810.51, min -241.99; 23 clock nets over the measure
   clknet_0_clk_regs: 440.0 um of guides for a 74.2 um box, after 99.2 um
   clknet_0_u_regs/set_clk[0]: 156.8 -> 78.1 um;  clknet_3_6_0_clk: 156.2 -> 82.7 um;  others in the log
   after: worst slack max -730.65, min -26.38

With the clocks routed short, the launch clock of the worst path arrives at 570.5 ps, and what is left before repair
is the data path: the cross-spine AND tree from ``u_cc``'s ``outstanding`` flags to ``u_regs/run_active`` on long
unbuffered wires, which the stage's setup repair buffers (it was -390 ps before repair in ``top-route-7`` as well).
The measure is a sum over the router's guide boxes and reads up to 2.4 times some nets' box where the route is not
long. A first attempt that disconnected and connected one pin of each net again, inside an incremental route, changed
no route and no slack. The step went into ``flow/track_finder/route_after.tcl`` (commit 70a9925).

top-route-9 and grt-probe-2
---------------------------

``make NUM_CORES=13 top-final top-views top-handoff top-picture`` at commit 70a9925 ran the global-route stage again
from the same tree. The step routed the same 23 clock nets again with the same lengths as in ``grt-probe-1``, and the
setup repair that follows stopped at once: ``[ERROR EST-0104] inconsistent parasitics state``, after 18 minutes. The
replaced nets leave the estimator's list of changed nets non-empty. ``grt-probe-2`` reproduced the stop on the
database of ``top-route-8`` in 5 minutes, with the old net destroyed and with it left empty alike, and found that an
estimate from the placement before the one from the global routes lets the repair start (820 endpoints under setup,
the net at 75.8 um); moving the net's driver one site and back, inside an incremental route, did not route it again.
That estimate is in ``route_after.tcl`` since, and ``top-route-10`` is the run that uses it.

Checks not run on ``top-route-8``: everything after global routing, so the sign-off command and the own checks that
need the final database.
