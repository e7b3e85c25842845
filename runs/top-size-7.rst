top-size-7: the size variant on main as an RTL patch, checked from its patched copy
===================================================================================

The branch ``size-rtl-3`` of ``top-size-6`` does not outlive the working day, and main's ``rtl/`` is frozen while the
layout of record is built from it. Its RTL changes are therefore kept as ``eco/size_rtl.patch``, written with
``git diff 70c8f60 fa2e1e7 -- rtl/``. ``make size-rtl`` copies ``rtl/`` to ``build/eco/size_rtl/rtl`` and applies the
patch there without fuzz. The copy equals the branch's ``rtl/`` file for file. With ``TOP_SYNTH_FLAT=1`` the top's
synthesis reads that copy (``TOP_RTL``) and stamps its content, and the flat synthesis, clock, scan and naming scripts
of ``top-size-6`` come with the setting. The variant has a sign-off configuration of its own,
``signoff/track_finder_size.toml``, which holds the top's locked limits and names the copy's sources through
``designs/track_finder_size.json``. Its name is not covered by the top's open items.

Every run used two threads, and the synthesis read the tile's final views. ``make top-size-check`` synthesized the
variant in a build folder of its own in about two minutes and ran the size and RTL checks on it.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check (``signoff/track_finder_size.toml``)
     - ``top-size-6``, branch's ``rtl/``
     - this run, patched copy
   * - lock, design, bench (edges per kcycle: full load, spread, saturation)
     - pass; 453.8, 410.9, 437.2
     - pass; 453.8, 410.9, 437.2
   * - size (``make top-size-check``): cells, buffers and ties aside (at most 48,000); in all; registers
     - pass; 45,630; 48,510; 12,319
     - pass; 45,630; 48,510; 12,319
   * - rtl (same run): registers' next states, clocks and resets, outputs, macro inputs proved equal
     - pass; 12,537 of 12,537; 12,381; 76 of 76; 3,565 of 3,565
     - pass; 12,537 of 12,537; 12,381; 76 of 76; 3,565 of 3,565
   * - coverage
     - pass, 4 of 4 items
     - pass, 4 of 4 items: 1,293 of 1,293 lines, 582 of 582 branches, the one exclusion matching 2 points
   * - mutants: all (bar 26 of 30), control logic (bar 14 of 20)
     - pass; 26 of 30, 19 of 20
     - pass; 26 of 30, 19 of 20 (913 s)

The five surviving mutants are those of ``top-size-6``: an SE pin stuck at 1, a stage of the ring reset's core
synchronizer stuck at 1, a term of a weight column's activity stuck at 1, a sector SRAM's chip enable stuck at 1 and
the ``bank_released`` term of an edge engine's busy flag stuck at 0.

The netlist equals the one that ``top-size-6`` took through the global route, apart from its source-location
attributes, so the later stages were not run again.

Main's flow unchanged
---------------------

With ``TOP_SYNTH_FLAT`` unset, every stamp of both levels (11 of the top, 11 of the tile) was computed by main's
rules and by this branch's on the same stand-in inputs, and all 22 agree. They also agree with
``TOP_SYNTH_KEEP_STATE=0 TOP_GRT_HOLD_REPAIR=0`` and with the placed tile's views that CI uses. A dry run
(``make -n -B``, tool calls replaced by ``echo``) of every top and tile stage, ``make ci`` and ``make signoff`` gives
the same commands on both, apart from blanks. With ``TOP_SYNTH_FLAT=1`` on the same inputs, the top's synthesis,
floorplan, placement and clock-tree stamps change, and no other. Of main's files, only ``flow/track_finder/rules.mk``
changes.

Not run on the patched copy: the stages after synthesis, the gate-level runs, equivalence and the crossings check,
whose entry names ``tile_rst[0]``, a register that the flat netlist merges (``top-size-6``). The project's own
four-state and power checks read ``rtl/`` and ``design.json`` whatever the setting, so they judge main's RTL.
