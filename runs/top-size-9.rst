top-size-9: the size variant on the RTL with the asynchronous port clears
=========================================================================

The RTL now clears ``hit_tready``, ``track_tvalid``, ``track_tlast`` and ``ring_out_valid`` asynchronously from the
synchronized resets, and the bench has the test ``port_reset``. ``eco/size_rtl.patch`` carries the same hunks as in
``top-size-7`` with their line numbers moved onto the changed ``rtl/``, so that ``make size-rtl`` applies it without
offsets, and the variant takes the clears from ``rtl/``. ``port_reset`` was added to the variant's bench list in
``designs/track_finder_size.json``.

``make NUM_CORES=2 top-size-check`` (synthesis in a folder of its own, 4.4 minutes with the checks) read the tile's
final views of ``tile-signoff-3``. Then ``signoff run signoff/track_finder_size.toml --only
lock,design,bench,mutants,coverage -j 2``.

.. list-table::
   :header-rows: 1

   * - Check (``signoff/track_finder_size.toml``)
     - ``top-size-7``
     - this run
   * - bench (edges per kcycle: full load, spread, saturation)
     - pass, 11 runs; 453.8, 410.9, 437.2
     - pass, 12 runs with ``port_reset``; 453.8, 410.9, 437.2
   * - size: cells, buffers and ties aside (at most 48,000); in all; registers
     - pass; 45,630; 48,510; 12,319
     - pass; 45,432; 48,288; 12,319
   * - rtl: registers' next states, clocks and resets, outputs, macro inputs proved equal
     - pass; 12,537 of 12,537; 12,381; 76 of 76; 3,565 of 3,565
     - pass; 12,537 of 12,537; 12,381; 76 of 76; 3,565 of 3,565
   * - coverage: lines, branches
     - pass; 1,293 of 1,293, 582 of 582
     - pass; 1,301 of 1,301, 588 of 588
   * - mutants: all (bar 26 of 30), control logic (bar 14 of 20)
     - pass; 26 of 30, 19 of 20
     - pass; 26 of 30, 19 of 20 (1,147 s)

The five survivors are the same as in ``top-size-7``. Not run on the variant, as before: the stages after synthesis,
the gate-level runs, equivalence and crossings.
