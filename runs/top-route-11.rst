top-route-11: the top rebuilt with the fix stage that reads flat hold and mends port-register skew
==================================================================================================

The RTL of commit b15cf79, as in ``top-route-10``, and the flow of commit 5f80b3a, from an empty build folder: the
tile (``make NUM_CORES=8 tile-final tile-views tile-handoff tile-picture``, 32 min 34 s, the final database of
``tile-signoff-3``), then ``make NUM_CORES=12 top-cts``, ``make NUM_CORES=13 top-route``, ``make NUM_CORES=13
top-eco``, ``make NUM_CORES=13 top-fix`` and ``make NUM_CORES=12 top-final top-views top-handoff top-picture``.

Stages before the fix stage
---------------------------

Every stage up to the ECO stage repeated ``top-route-10`` figure for figure:

.. code-block:: text

   after the tree:    slow setup wns 0.6, hold wns 7.3; fast hold wns 5.0          (25 min 23 s)
   global route:      grt repair: round 1, setup wns -96.5 ps, hold wns 8.9 ps; 773,117 um   (19 min 40 s)
   detailed route:    26,965 / 3,194 / 2,487 / 78 / 7 / 7 / 0 violations                     (19 min 20 s)
   ECO stage:         eco: round 1, setup wns 15.3 ps at slow, hold wns 0.5 ps, 1 slew and 0 load violations

Fix stage
---------

First run (flow of commit 5c329eb): the stage read the flat timing and moved the reset synchronizer's clock as
below, and its route stopped on ``DRT-1231`` at the ``SE`` pin of ``u_cc/outstanding[125]`` and then, in the second
attempt, at ``pending_hit_b[2]`` of engine 5, as in ``top-route-10``. Each attempt then started the next as a child
process and waited for it, so three processes each held the top; the third was killed by the kernel for lack of
memory (18.3 GB resident, 47 GB on the machine) at 40% of its route's first pass. The stage now ends an attempt
that stops on ``DRT-1231`` and make starts the next (commit d36cc5c), and the first attempt removes the wires of the
two nets named above before its route.

Second run (commit d36cc5c): one attempt routed round 0 with 0 violations; round 1 found one pin under the flat
floor and stopped at its first repair: ``[ERROR EST-0104] inconsistent parasitics state``. Round 0's route, fill
and wire removals had left nets marked changed in the estimator, which the extraction read after them did not clear.
A round after the first now starts from a placement estimate with the extraction read over it (commit 5f80b3a).

Third run (commit 5f80b3a), one attempt, 41 min 55 s with its flat sessions:

.. code-block:: text

   fix: before, setup wns 15.3 ps at slow, hold wns 0.5 ps, 1 slew and 0 load violations
   fix: flat hold sessions started for 186 pins
   fix: buffer fix_slew10587 at (297.9, 69.7) for port_buffer10017/A, its driver at (280.5, 138.1)
   fix: flat hold: 186 pins timed, 185 read less there, by up to 13.5 ps; worst u_tile_7/scan_in[1] -4.0 ps there, 7.9 ps here
   fix: round 0, 0 endpoints miss hold, 4 pins miss it in the flat timing less 2 ps, 1 pins were over the slew limit
   fix: u_tile_7/scan_in[0] hold 9.7 -> 37.5 ps (estimate, target 31.8) with 2 delay cells, setup 258.2 ps
   fix: u_tile_7/scan_in[1] hold 7.9 -> 35.5 ps (estimate, target 31.8) with 2 delay cells, setup 263.9 ps
   fix: u_tile_7/scan_in[3] hold 9.0 -> 36.5 ps (estimate, target 31.6) with 2 delay cells, setup 261.2 ps
   fix: u_tile_7/scan_in[4] hold 8.9 -> 36.5 ps (estimate, target 31.8) with 2 delay cells, setup 260.9 ps
   fix: port registers of clk: 118, mean arrival 531.7 ps at the latest corner, farthest +53.3 ps (bound 35.6 ps)
   fix: u_core_reset_sync/rst_n_sync$_DFF_PN0_ clocked from clknet_3_0_0_clk_regs_again instead of
        clknet_leaf_64_clk_regs: +53.3 -> -1.3 ps from the mean
   fix: round 0, 18 nets routed again: 167 / 56 / 1 / 0 violations
   fix: round 0 routed, setup wns 15.3 ps at slow, hold wns 0.5 ps, 0 slew and 0 load violations
   fix: u_tile_7/scan_in[0] hold 37.0 ps, 25.1 ps less its flat gap, setup 258.9 ps (extracted)
   fix: u_core_reset_sync/rst_n_sync$_DFF_PN0_/D hold 33.3 ps, 33.3 ps less its flat gap, setup 712.9 ps (extracted)
   fix: round 1, 0 endpoints miss hold, 1 pins miss it in the flat timing less 2 ps, 0 pins were over the slew limit
   fix: u_tile_7/scan_in[7] hold 14.4 -> 41.7 ps (estimate, target 32.4) with 2 delay cells, setup 247.5 ps
   fix: round 1, 5 nets routed again
   fix: round 1 routed, setup wns 15.3 ps at slow, hold wns 0.5 ps, 0 slew and 0 load violations
   fix: 0 endpoints miss hold, 0 pins miss it less their flat gap, and 0 pins are over the slew limit after 3 rounds
   fix: port registers of clk: 118, farthest -27.0 ps from their mean at the latest corner (bound 35.6 ps)
   fix: port registers of ring_clk: 19, farthest -2.4 ps from their mean at the latest corner (bound 400.0 ps)

The flat sessions read the same first scan flops of tile 7 as ``own-checks-7`` (-4.0 ps at ``scan_in[1]``), and the
flow's own timing read them 7.9 to 9.7 ps, a gap of about 12 ps, so each got two delay cells between the top's input
buffer and the tile. ``scan_in[7]`` of tile 7 came under the floor only on round 0's extraction (2.0 ps less its
gap) and was repaired in round 1. The third round found nothing to repair and ended the loop ("after 3 rounds"
counts it). The stage's own extraction then read setup +15.3 ps at SS and hold +11.9 ps at SS and +0.5 ps at FF
(``timing_5_route``).

The reset synchronizer's last stage moved from its leaf to that leaf's parent buffer, as ``skew-probe-1`` had tried in
STA alone; after the route the port register farthest from the mean is 27.0 ps early at SS in the stage's measure.

Final database and sign-off
---------------------------

``make NUM_CORES=12 top-final top-views top-handoff top-picture`` (9 min 43 s) wrote the final database, the views,
the hand-off folder and ``runs/pictures/track_finder_routed.png``: 69,353 placed cells (the 69,343 of
``top-route-10`` and ten delay cells), 12,575 registers, 510 SLVT cells (0.74%), 632,056 um of wire, setup +15.3 ps at
SS on the extraction.

``signoff run signoff/track_finder.toml -j 10 --record`` (``top-signoff-6``, 26 min 35 s): ``SIGNOFF FAIL``, 27
checks pass; size is open (58,991 cells) and clocks fails on two of its 16 items:

.. code-block:: text

   pass port_skew/func/SS/clk: 0.028168 ns (at most 0.044444), u_ingest/port_valid$_SDFF_PP0_/CLK at 0.4688, mean 0.4969
   fail slew/func/TT:  63.891 ps (at most 60), u_core_reset_sync/rst_n_sync$_DFF_PN0_/CLK; 1 of 12575 pins over
   fail slew/shift/TT: 63.891 ps (at most 60), u_core_reset_sync/rst_n_sync$_DFF_PN0_/CLK; 1 of 12575 pins over

The moved synchronizer stage is within the port-skew bound, but its clock pin now hangs on the long wire of
``clknet_3_0_0_clk_regs_again`` and sees a slow edge. The fix stage read the pin's arrival after the move and not its
slew. The check lines are in ``runs/reports/top-signoff-6.txt``;
``runs/signoff.csv`` was recorded by this run. The project's own checks on this layout are in ``own-checks-8.rst``:
every one passes, flat timing included.

fix-probe-1: a clock buffer for a slow clock pin, the fix stage alone
----------------------------------------------------------------------

The fix stage of the flow that follows this layout (``fix.tcl`` and ``rules.mk`` of the commit after 76fc0fb) reads
every clock pin's slew at the start of each round and gives a pin over ``FIX_CLOCK_SLEW`` (55 ps at the worst corner,
the ECO stage's bound) a ``BUFx12f`` beside it, as the ECO stage does; a moved port-register clock pin is read on
its estimate too, and ``FIX_ROUNDS`` is 4. It ran once, as a probe: the fix stage alone, by hand with
``NUM_CORES=6``, on a copy of this run's ECO-stage database in a build folder of its own, 1 h 29 min beside the own
checks. Nothing after it (final stage, views, sign-off, own checks) ran on its database.

.. code-block:: text

   round 0: the same repairs as top-route-11, and the move of rst_n_sync; its estimated slew was under 55 ps
   round 1: 1 clock pins over 55 ps
            eco: clock buffer u_core_reset_sync/clock_slew_buffer10596 at (215.2, 84.1) for 1 sinks of clknet_3_0_0_clk_regs_again
            u_tile_7/scan_in[7] hold 14.4 -> 41.7 ps with 2 delay cells
   round 1 routed, setup wns 15.3 ps at slow, hold wns -1.1 ps, 0 slew and 0 load violations
   round 2: u_edge_builder/g_engine[2].u_engine/last_a_index[2]$_DFFE_PN_/SI hold -1.1 -> 22.1 ps with 2 delay cells
   round 2 routed, setup wns 15.3 ps at slow, hold wns 0.5 ps, 0 slew and 0 load violations
   fix: 0 endpoints miss hold, 0 pins miss it less their flat gap, 0 pins are over the slew limit and 0 clock pins over 55 ps, after 4 rounds
   fix: port registers of clk: 118, farthest +40.0 ps from their mean at the latest corner (bound 35.6 ps)

The slow edge is gone, but the buffer's delay and wire put the synchronizer stage back 41 ps later, +40.0 ps after
the port registers' mean in the stage's own measure: over the stage's 4% bound, and under the sign-off command's 5%
(44.4 ps) by a margin that was not measured, since the sign-off command did not run on it. The stage reads this
register 3.5 ps later than the sign-off command did on ``top-route-10`` (53.3 against 49.8 ps). The stage does not
yet weigh the buffer's delay against the skew bound when it moves a pin.
