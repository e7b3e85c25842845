top-size-6: the flat synthesis rebuilt as a flow setting, checked against the RTL, through the global route
===========================================================================================================

The trial branch of ``top-size-3`` to ``top-size-5`` is no longer available, so its candidate was built again on the
branch ``size-rtl-3`` from those records and from ``top-size-1`` and ``top-size-2``. The RTL changes are those that
``top-size-3`` lists. The flat synthesis is now a setting of the committed flow, ``TOP_SYNTH_FLAT=1``, which is off by
default and leaves every stamp of the per-module synthesis as it was. The checks ran in the order bench, mutants and
coverage on the branch's RTL, then the sign-off command's size and RTL checks on the synthesized netlist, then the
flow through the global route after a merge of main (``c80b7d6``: the clock tree without the double-spacing rule, and
setup and hold repaired on the global routes by default).
The first build's placement was made before the merge, whose changes do not reach the placement's inputs. Synthesis
took about two minutes and the RTL check one, each on two threads. The stages from floorplan to the tree took 25
minutes and the global route stage 51 minutes, on two threads.

Changes on the branch:

- RTL: 103 more clock gates through the ``clock_gate`` wrapper, 496 in all. There is one per entry of each
  ``cc_fifo`` (72), one per setting of ``config_regs`` in place of its shared settings gate (16), four per
  ``union_find`` engine (root, link and the two held words) and separate compare and send settings gates in each edge
  engine. The settings of ``config_regs`` are no longer written with a computed index, so no register lies beyond the
  arrays' range. The fill counters are written only below a full bucket. The merge unit's input registers
  (``score_id_q``, ``accepted_q``, ``sent_count_q``, ``sent_parity_q``) load on every edge, since their valid bits
  qualify every read. The hit ingest's core-gate enable is ``accept | core_busy``.
- Synthesis (``synth_flat.tcl``): flat, with the options of ``synth_keep.tcl``. The reset registers of the units and
  the core (15) are marked keep ahead of flattening. Clock gates are inferred ahead of flop mapping for enables shared
  by four or more registers (Yosys ``clockgate``, ``ICGx1`` with SE tied low), after ``opt_dff -sat``. A reset that
  overrides its enable is folded into the enable first, because the inference takes the enable alone and would leave
  such a register unreset while its enable is low. The kit's weak cells are allowed in synthesis only, except ``HB``,
  ``INVxp``, ``NAND2xp`` and ``NOR2xp``, and ``core_busy`` in the hit ingest is kept as a net (below).
- Later stages, only with the setting: the database gets the hierarchy dividers back (12,824 instances and 5,368
  nets), the 53 inferred gates' SE pins join ``scan_en`` in the floorplan, the placement targets a density of 0.52
  (``top-size-5``), and every clock gate is an ``ICGx3`` for the tree (``top-size-2``).

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make model-test cases-check``, ``signoff run signoff/track_finder.toml --only lock,design,bench``
     - pass; 453.8, 410.9 and 437.2 edges per kcycle, as on main
   * - bench, mutants, coverage (``--only bench,mutants,coverage``)
     - pass; mutants 26 of 30 (bar 26) and 19 of 20 in control logic (bar 14), 1,902 s; coverage 4 of 4 items
   * - size (``signoff run signoff/track_finder_synth.toml --only rtl,size -D top_odb=1_synth.odb``)
     - pass: 45,630 cells, buffers and ties aside (at most 48,000); 48,510 in all; 12,319 registers
   * - rtl (same run)
     - pass: 12,537 of 12,537 registers' next states, 12,381 clocks and resets, 76 of 76 outputs and 3,565 of 3,565
       macro inputs proved equal to the RTL; no point rests on random runs

The five surviving mutants are an SE pin stuck at 1, a stage of the ring reset's core synchronizer stuck at 1, a
term of a weight column's activity stuck at 1, a sector SRAM's chip enable stuck at 1 and the ``bank_released`` term
of an edge engine's busy flag stuck at 0. The first synthesis was checked on the placed tile's views and on the
tile's final views with the same result, the second on the final views.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells (buffers and ties aside)
     - RTL check
   * - committed flow, per module (``rtl-probe-1``)
     - 59,178
     - pass, 72 points on random runs
   * - ``top-size-3``
     - 46,262
     - pass
   * - this branch, ``core_busy`` merged by the mapper
     - 45,500
     - pass
   * - this branch, ``core_busy`` kept
     - 45,630
     - pass

After the clock tree
--------------------

The first build followed the records alone. After its tree the hit ingest's core-gate enable missed setup by
192.4 ps. The mapper, which knows no input arrival, had merged ``accept`` into the wide OR of ``core_busy``, so that
``hit_tvalid`` passed an ``AO21x2``, a ``NOR5xp2`` and a ``NAND4xp25`` to the gate's ENA, with a 234 ps transition
there. Keeping ``core_busy`` as a net leaves one ``AO21`` after the port's input buffer, and the second build meets
that check by 2.3 ps.

.. list-table::
   :header-rows: 1

   * - Figure (placement parasitics)
     - ``top-size-5`` (0.52, branch ``size-rtl-2``)
     - first build
     - second build, ``core_busy`` kept
   * - Setup at SS
     - -0.1 ps, 1 endpoint
     - -192.4 ps, 52 endpoints (``u_ingest/u_core_gate``)
     - -5.5 ps, 1 endpoint (``u_cc/u_front_gate``)
   * - Hold at FF
     - +4.7 ps
     - +4.5 ps
     - +1.2 ps
   * - Hold buffers (stage report)
     - not read
     - 2,500
     - 2,083
   * - Cells after the tree
     - not read
     - 56,702
     - 55,397
   * - Half-perimeter wire length after placement
     - 440,242 um
     - 450,128 um
     - 438,179 um

The one miss of the second build is the enable of the merge unit's front clock gate, from ``u_tile_0/score_valid``
(297 ps after the tile's clock pin) through a ``NOR4xp25`` and a ``NAND5xp2``. The gate is clocked at 260.5 ps and
the tile at 377.2 ps. The timing repair may not resize the weak gates, so, as in ``top-size-3``, one clock-gate enable
is left a few picoseconds short.

Global route
------------

The second build went on through the global route stage (``make top-grt``), with two rounds of setup and hold repair
on the global routes, now the flow's default.

.. list-table::
   :header-rows: 1

   * - Figure (global routes)
     - ``top-size-5``
     - this run
   * - Extra rounds of the global router, overflow after them
     - 20, 0 (20.79%)
     - 9, 0 (19.94%)
   * - Setup at SS before repair
     - -338.9 ps
     - -180.9 ps, 872 endpoints
   * - Setup and hold after the stage's setup repair
     - -26.7 ps, -75.2 ps
     - -89.6 ps, -51.0 ps
   * - After the first round of setup and hold repair
     - -58.8 ps, +9.0 ps
     - -192.0 ps, +2.8 ps
   * - After the second round (stage report, SS and FF)
     - +13.0 ps, +10.0 ps
     - -188.9 ps on 103 endpoints (TNS -10,380.1 ps), +10.0 ps
   * - Cells after the stage
     - 64,174 instances
     - 57,395 cells, 3,844 hold buffers by the report's count

Nearly all of the 103 failing endpoints lie in the merge unit, at the ends of each union engine's round-robin pick
over the heads of its four result queues: 63 in the two engines' request FIFOs (engine 1 worst, -188.9 ps), 31 in the
result queues' counters and read pointers, the credits, the round-robin registers and the unit's clock-gate enables,
four at inferred clock gates and the rest in the event counter's top bits and two edge engines (-21.6 ps at most).
Read on the worst path, from ``u_cc/accepted_q[5]``, the clocks at both ends moved by less than 15 ps from the tree's
database to the global routes (launch 548.2 ps, capture 441.8 ps), while the data arrived 179 ps later: the
``NAND3x2`` behind the first buffer took 212.9 ps instead of 77.6 ps and the ``A2O1A1Ixp33`` after it 149.6 ps
instead of 97.9 ps, both driving longer wires than the placement estimated. The capture clock, behind the engine's
gate and the entry's gate in series, arrives 106.4 ps before the launch clock (97.4 ps after the tree). The repair
may not resize the weak gates, and its rounds did not recover the loss.

What it shows. The candidate of ``top-size-3`` is rebuilt and selectable in the committed flow
(``make TOP_SYNTH_FLAT=1 ...``). It meets the size limit with 2,370 cells to spare and passes the RTL check, and the
bench, mutants and coverage pass on its RTL. After the tree it misses setup by 5.5 ps, but on its global routes the
merge unit's request paths miss by up to 188.9 ps, where ``top-size-5`` met setup, so it is not ready for detailed
routing. Not run: the detailed route, ECO stages, gate-level runs, equivalence and sign-off of this netlist.

The first build's floorplan read the placed tile's abstract, which differs from the final one only in the tile's
threshold-implant shapes. Flat synthesis still merges the eight ``tile_rst`` registers, now into the kept
reset register of edge engine 1, which drives every tile's ``rst``, and the core reset that reaches the ring domain is
``core_reset`` itself. The crossings entry of the sign-off configuration names ``tile_rst[0]`` for it, so it needs
the netlist's name before the crossings check can be run on this netlist.
