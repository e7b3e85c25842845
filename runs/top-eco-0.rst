top-eco-0: the committed three-round ECO stage on the routed top, stopped in its first detailed route
=====================================================================================================

``make top-eco`` (14 threads) on the routed database of ``top-route-3``, with the ECO stage as committed after
``top-signoff-0`` (three rounds, 25 ps setup margin, no hold margin). Started 06:47, stopped by hand at 07:40.

What the round did
------------------

Round 0 read the extracted database as ``top-signoff-0`` did (``eco: round 0, setup wns -14.1 ps at slow, hold wns
-37.6 ps, 152 slew and 0 load violations``), upsized the clock gates of four sector images (ICGx1 to ICGx2), repaired
slew, setup and hold, and routed 586 nets again. Its detailed route then spent 8.5 minutes on pin access
(``DRT-0267 ... elapsed time = 00:08:30``) and had covered half the die in its first iteration after 30 minutes
(``Completing 50% with 1980 violations``, 25 GB of memory). The router passes every worker of the die in its first
iterations even where only a few hundred nets changed, so that one round takes well over an hour, and three rounds
did not fit the session. The run was stopped; it wrote no database.

Why the stage changed
---------------------

Two of the misses of ``top-signoff-0`` were not in the stage's reach, and were read out while this run routed, on the
sign-off run's own database and parasitics (``build/clkfix``, not committed):

- Clock slew. With the sign-off run's TT parasitics loaded as it loads them, 153 clock pins of registers, SRAMs and
  clock gates are over 60 ps. Every one sits on a leaf net whose driver is already a BUFx12f or a clock gate: the
  slew comes from the wire. The worst, ``clknet_3_6__leaf_u_ingest/g_column[3].stage_clk``, runs from its buffer at
  (262, 117) to four ingest stages at (160, 108), about 100 um on the lower metals, for 192 ps. The same pins read
  only 1.2% to 69% slower at SS than at TT (median 5%); at SS, 219 clock pins are over 55 ps, and every pin over
  60 ps at TT is among them.
- Port skew. Of the registers on port paths, every one more than 44.4 ps from the mean arrival at SS is the first or
  last register of a scan chain (18 by this reading, in edge engines 2, 3, 6 and 7 and the edge builder's settings),
  because the functional SDC times ``scan_in`` and ``scan_out`` like the hit port (330 ps). The 123 registers on the
  hit, track and ring ports lie within 26 ps of their own mean. The specification gives the scan ports a budget in
  shift mode only; the functional SDC's timing of them is the project's own choice, and a change to it rebuilds the
  top from synthesis. It is not made in this pass and is listed in ``signoff/pending``.

  A trial in a scratch checkout, not committed, added ``set_false_path -from [get_ports {scan_in[*]}]`` and
  ``set_false_path -to [get_ports {scan_out[*]}]`` to the functional SDC and ran ``signoff run --only
  clocks,constrained,exceptions`` on the database of ``top-signoff-0``: every ``port_skew`` item passed (functional
  mode, ``clk``: 0 of 119 port registers over, worst 36.9 ps at SS, 26.3 ps at TT, 21.1 ps at FF), and
  ``constrained`` and ``exceptions`` passed (16 exceptions, 588 excepted endpoints). Only the clock slew failed, as
  before. The two false paths still need the proof that the specification asks of an exception within one clock
  (scan_in reaches only SI pins, which a scan flop ignores while ``scan_en`` is held at 0).
- Unbuffered ports. The 14 ports that the sign-off command names are one scan input and 13 scan outputs wired
  straight to a scan flop; the tied track word bits are not among them.

What the stage does now
-----------------------

``flow/track_finder/eco_fixes.tcl`` adds two steps to each round, before its slew and timing repair:

- the clock pins over ``ECO_CLOCK_SLEW`` (55 ps at SS) are grouped by place on their leaf net (``ECO_CLOCK_RADIUS``,
  20 um), and each group gets a ``ECO_CLOCK_BUFFER`` (BUFx12f) at its centre;
- each port that meets logic with no buffer gets a BUFx4f at its pin.

The stage ends when, besides timing, slew and load, no clock pin is over the limit and no port is unbuffered. It runs
one round (``ECO_ROUNDS=1``) with a 5 ps hold margin, for the cost of a round's route.

Three faults of the new steps were found on a copy of the database (``build/flow_e``), up to the round's repair, and
fixed before the stage ran:

- ``[ERROR EST-0005] Run global_route before estimating parasitics for global routing``: the router loads its routes
  from the database's guides only while every net has some, so a buffer made before the round's first estimate
  stopped it. The buffers now come after the estimate.
- ``[ERROR EST-0104] inconsistent parasitics state`` when the buffers were made in the database directly after the
  estimate, and a SIGFPE in ``dpl::Opendp::pointOffMacro`` under ``rsz::Resizer::insertBufferPostProcess`` when
  ``insert_buffer`` made them while the legalizer was empty. The round now builds the legalizer once with every cell
  locked, and makes the buffers with ``insert_buffer``.

With that order, the copy made 45 clock buffers and 14 port buffers, and ``repair_design`` then added 49 buffers in
36 nets for slew. On the global-route estimate of the new nets, 10 clock pins were still over 55 ps (nine registers
of sector engine 0's root words at about 80 ps, and that engine's label SRAM at 70 ps); the next extraction shows
whether they remain. Those figures were taken with BUFx6f clock buffers; the stage uses BUFx12f.

The ECO stage shares ``flow/lib/eco.tcl`` with the tile's, and a first start with the new procedures in that file
changed the tile's ECO inputs and began to rerun the tile's ECO stage. It was stopped within 20 seconds, before it
wrote a database; the procedures moved to the top's own file.
