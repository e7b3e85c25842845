top-size-10: the size variant on the RTL with the port registers back in the chains
===================================================================================

The registers of ``hit_tready``, ``track_tvalid``, ``track_tlast`` and ``ring_out_valid`` are scan flops with a
synchronous clear again, and each port leaves its register through an AND gate with the synchronized reset.
``eco/size_rtl.patch`` is unchanged: its hunks do not touch these lines, and ``make size-rtl`` applies it to the
changed ``rtl/``, so the variant takes the change from ``rtl/``.

``make NUM_CORES=2 top-size-check`` (synthesis in a folder of its own, then ``--only size,rtl``) read the tile's final
views of ``tile-signoff-3``. Then ``signoff run signoff/track_finder_size.toml --only
lock,design,bench,mutants,coverage -j 2``.

.. list-table::
   :header-rows: 1

   * - Check (``signoff/track_finder_size.toml``)
     - ``top-size-9``
     - this run
   * - bench (edges per kcycle: full load, spread, saturation)
     - pass, 12 runs with ``port_reset``; 453.8, 410.9, 437.2
     - pass, 12 runs with ``port_reset``; 453.8, 410.9, 437.2
   * - size: cells, buffers and ties aside (at most 48,000); in all; registers
     - pass; 45,432; 48,288; 12,319
     - pass; 45,126; 47,991; 12,319
   * - rtl: registers' next states, clocks and resets, outputs, macro inputs proved equal
     - pass; 12,537 of 12,537; 12,381; 76 of 76; 3,565 of 3,565
     - pass; 12,537 of 12,537; 12,381; 76 of 76; 3,565 of 3,565
   * - coverage: lines, branches
     - pass; 1,301 of 1,301, 588 of 588
     - pass; 1,293 of 1,293, 582 of 582
   * - mutants: all (bar 26 of 30), control logic (bar 14 of 20)
     - pass; 26 of 30, 19 of 20
     - pass; 26 of 30, 19 of 20 (1,170 s)

Not run on the variant, as before: the stages after synthesis, the gate-level runs, equivalence and crossings.
