top-signoff-0: the routed top before its ECO stage, final stage, views and part of the sign-off
================================================================================================

The routed database of ``top-route-3`` taken, in a copy of its work folder, through the ECO stage with no repair
round (``make top-eco top-final top-views top-handoff top-picture`` with ``ECO_ROUNDS=0`` in ``TOP_ECO_SETTINGS``,
14 threads): the stage extracts, measures and writes its database unchanged, and the final stage fills, extracts and
writes the GDS with the tile's GDS merged in. This is a measurement of what the ECO stage starts from, not the top's
final layout: the committed flow runs three ECO rounds (``ECO_ROUNDS=3``), which have not run yet. The stages took
20 minutes in all (05:20 to 05:40).

Hand-off folder written: GDS, LEF, Liberty of the slow, fast and typical corners (each written in a session of its
own), netlist, SPEF per corner, SDC of both modes and the pin order. The GDS has no geometry for the three SRAM kinds:
the kit's SRAM views are abstracts only, and the platform's merge leaves them empty (``GDS_ALLOW_EMPTY=fakeram.*``).

Sign-off command
----------------

``signoff run signoff/track_finder.toml --only size,structure,crossings,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels -j 6 --record``
on this database, then ``--only structure,crossings`` again after two fixes to the configuration. The check lines
are in ``reports/top-signoff-0.txt``.

The verdict of the first run is ``SIGNOFF FAIL``: of the 17 checks, 9 passed (``placement``, ``macros``, ``grid``,
``parasitics``, ``corners``, ``sdc``, ``constrained``, ``exceptions``, ``levels``), ``antenna`` had nothing to judge
(the kit has no antenna rules), ``size`` is open, and six failed. Each miss is listed in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the routed top before ECO
   * - ``slack``
     - setup -14.1 ps at SS on 1 of 28,984 endpoints (edge engine 7); hold -37.6 ps at FF on 264 endpoints, -27.1 ps
       at TT on 86 and -21.8 ps at SS on 26 (both modes), most of them scan inputs
   * - ``electrical``
     - 148 pins over the 320 ps slew limit at SS, 106 at FF (worst 457 ps); 14 scan ports that meet logic with no
       buffer between
   * - ``clocks``
     - 139 of 12,628 register clock pins over 60 ps of clock slew at TT (worst 192 ps, the hit ingest's column 3
       stages), and 17 of 212 port registers more than 44.4 ps from the mean arrival at SS (worst 96 ps)
   * - ``routing``
     - two rule violations: the router's M4 spacing violation at the label SRAM, and an M2 corner spacing violation
       at (220.10, 138.03) that the router did not report
   * - ``structure``, ``crossings``
     - configuration errors, fixed; both pass on the second run
   * - ``size``
     - 60,075 cells, buffers and ties aside, against 48,000 (open, as before)

The slack, slew and routing misses are what the ECO stage repairs. The clock slew and port-register skew are not: the
top's tree is built to the Liberty's 320 ps, and the sign-off command holds clock pins to 60 ps at TT and the port
registers to 5% of the period about the mean arrival, so the tree's settings or an ECO step on the clock nets must
change. The unbuffered scan ports come from the stitching, which leaves some chain ends without a port buffer.

The run recorded its figures in ``runs/signoff.csv`` (``--record``): among them setup -0.014098 ns, hold
-0.037598 ns, 615,500 um of wire and 58,285 timed endpoints.

The ECO stage itself, started on this database after this run in the same copy (``make top-eco`` with the
committed three rounds, 8 and then 12 threads), found two faults of ``flow/track_finder/eco.tcl``, both fixed:

- It stopped in its first repair round with ``[ERROR EST-0104] inconsistent parasitics state``: the slow clock gates
  were upsized after the round's parasitic estimate. The upsizing now comes before the estimate.
- With that order the round repaired slew (35 buffers in 27 nets, 3 cells resized), setup with its 25 ps margin (67
  endpoints, 50 buffers) and hold (282 endpoints, 48 hold buffers), routed 586 nets again, and then stopped in the
  incremental global route with ``[ERROR GRT-0116] Global routing finished with congestion``. The stage now lets that
  route finish with congestion (``-allow_congestion``) and leaves the rest to the detailed route that follows and to
  the stage's violation check. With that, the round passed its global route (``GRT-0115``, a warning) and began its
  detailed route, which was stopped so that the pass could end; no ECO database exists yet.

The stage's detailed route now writes to a log of its own while it runs (``5_4_eco_route.log``), copied into the
stage's log when it ends, since a 30-minute route with no line in the log could not be watched.
