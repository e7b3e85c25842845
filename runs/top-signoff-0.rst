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

The ECO stage itself, started on this database after this run in the same copy, stopped in its first repair round
with ``[ERROR EST-0104] inconsistent parasitics state``: clock gates were upsized after the round's parasitic estimate.
The upsizing now comes before the estimate (``flow/track_finder/eco.tcl``); with that order the round's
``repair_design`` ran (35 buffers in 27 nets, 3 cells resized). That round was stopped before its detailed route, so
that the pass could end; no ECO database exists yet.

Two configuration errors came out and were fixed in ``signoff/track_finder.toml``, then both checks passed:

- ``structure`` failed on 29 constant outputs, ``track_tdata[28:0]``, which the specification's track word holds at 0
  in every word; they are now listed under ``[[allow]]`` with that reason.
- ``crossings`` failed because the synchronizer entry's pattern ``u_ring.*request*`` also took the ring's request
  address and data registers, which are data qualified by the request flag, so the qualified entry matched nothing;
  and because the core reset level into ``ring_clk`` (the register ``tile_rst[0]``, with which synthesis merged
  ``core_reset``) was listed nowhere. The synchronizer entry now names the three flags and that register, and the
  qualified entry the request fields and the read data.

Not run on this database: the function checks (``design``, ``bench``, ``coverage``, ``mutants``, run on every landing
by ``make ci``), ``gatesim``, ``equiv``, ``rtl``, ``frozen``, ``power``, ``ir``, ``drc``, ``lvs``, ``rebuilt``,
``goals``, ``faults``, ``record``, nor the project's own checks on the final top: the ECO stage must run first, since
its repair changes the netlist that these judge.

The layout picture ``pictures/track_finder_routed.png`` is drawn from this run's GDS by
``flow/lib/layout_picture.py`` (``make top-picture``): the eight tiles in two rows, the routed spine between them, and
the 13 SRAMs as their pin shapes only.
