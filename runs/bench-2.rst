bench-2: the core reset run ends with a stop, and a lost reset of an edge engine's tile count
=============================================================================================

This run checks the bench after ``core_reset`` gained its last step: after the two core resets and the traffic behind
them, a stop request, after which the run must end within 16 ``RUN_STATUS`` reads. The run ends only when every edge
engine's ``clk_en`` is low (``run_done`` in ``config_regs``, the DR-10 fix of the design review), and an engine holds
``clk_en`` high while its count of edges in the tile (``in_flight`` in ``edge_engine``) is not zero. A count that a
core reset does not clear therefore keeps the run from ending, and ``RUN_STATUS`` shows it at the ring port. It
changes no RTL and no layout.

The sign-off command's function checks
--------------------------------------

``signoff run signoff/track_finder.toml --only lock,design,bench,mutants,coverage -j 8``, RTL and flow of ef29402,
bench of this record's commit:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design
     - pass (2 of 2, 14 of 14 items)
   * - bench
     - pass, 16 of 16 items; ``test=core_reset`` prints ``run ended at RUN_STATUS read 1``; figures as before
       (``bench_edges_per_kcycle`` 453.8, ``bench_cycles`` 26,211)
   * - coverage
     - pass, 4 of 4 items
   * - mutants
     - pass, 456 s: 26 of 30 drawn mutants caught (bar 26), 19 of 20 in control logic (bar 14); the five survivors are
       those listed in the README's open items

The lost reset of ``in_flight`` is not among the drawn mutants, so the check above does not judge it. It was run by
hand instead.

The lost reset by hand
----------------------

Two copies of ``rtl/`` and ``tb/`` outside the repository: one as committed, one with line 599 of
``rtl/edge_engine.sv`` (``in_flight <= '0;`` in the reset branch) replaced by an empty statement. Each was built with
the files of ``design.json`` in its order, the three SRAM models in ``models/``, and a behavioural model of the kit's
clock gate that the sign-off command supplies for itself but a by-hand build needs::

    module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
      logic en_latched;
      always_latch if (!CLK) en_latched = ENA | SE;
      assign GCLK = CLK & en_latched;
    endmodule

    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module track_finder_tb -j 4 icg.sv \
      models/*.sv <design.json files> <bench files> -Mdir obj
    obj/Vtrack_finder_tb +test=core_reset +period_ns=0.88889      # from the project's root

.. list-table::
   :header-rows: 1

   * - RTL
     - ``test=core_reset``
   * - as committed
     - ``BENCH PASS``; the run ends at the first ``RUN_STATUS`` read after the stop
   * - reset of ``in_flight`` lost
     - ``error at 70333.701 ns in stop after the core resets: RUN_STATUS still 00000003 after 17 reads``,
       ``BENCH FAIL``

Verilator starts every variable at zero, so with the reset lost the count is still right after the power-on reset;
only a core reset that cuts an edge in a tile leaves it wrong, and every step of the bench before the stop passes with
it wrong: the clock of that tile and its engine then runs when it could stop, which no track word or count shows.

Not run
-------

- The gate-level runs of the sign-off command (its ``gatesim`` check, every bench run on the synthesized and the final
  netlist) have not run with this bench. The last that did is ``top-signoff-6``, with the bench before the stop step.
- The project's four-state simulation, which watches the tile clock enables from an all-unknown start and would see an
  unknown count there, was not run on the copy with the reset lost.
