top-size-3: a flat synthesis within the cell limit that passes the RTL check, through the clock tree
===================================================================================================

Trial on the branch ``size-rtl`` of this repository (commits 347628b, 5493b0f, 412c880, 6e74a89); nothing of it is in
the committed flow. Synthesis runs took about four minutes each, single-threaded; the clock-tree runs about an hour
each on one thread.

Changes on the branch:

- RTL: 105 more clock gates through the ``clock_gate`` wrapper (per entry of the ``cc_fifo`` storage, per setting of
  ``config_regs``, which also removes its 72 unreachable words, four per ``union_find`` engine, split settings gates
  in the edge engines); fill counters written only below a full bucket; no load enable on the merge unit's input
  registers, whose valid bits qualify every read; the hit ingest's core-gate enable as ``accept | core_busy``, so that
  ``hit_tvalid`` reaches the gate through two cells.
- Synthesis (``TOP_SYNTH_KEEP_STATE=1`` on the branch): flat, with the options of ``rtl-probe-1``, the per-unit reset
  registers kept (flat synthesis had merged sixteen of them into one flop that served the whole die), and the kit's
  weak complex gates allowed in synthesis only, except ``HB``, ``INVxp``, ``NAND2xp`` and ``NOR2xp``.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells (buffers and ties aside)
     - RTL check
   * - committed flow (``top-route-5``)
     - 59,178
     - pass
   * - per module, RTL changes, six leaf modules merged
     - 52,000
     - pass
   * - flat, weak gates barred
     - 49,764
     - not run
   * - flat, every weak gate but ``HB`` allowed
     - 47,802
     - not run
   * - flat, the four families above barred, reset registers kept
     - 45,725
     - pass, 12,538 of 12,538 registers proved
   * - the same with the hit ingest's enable change
     - 46,262
     - pass, every point proved

Cell counts of the last two rows are the sign-off command's (``signoff run signoff/track_finder_synth.toml --only
rtl,size``), the others the synthesis report's with buffers, ties and macros aside. The bench, mutants (26 of 30,
exactly the bar; 19 of 20 in control logic) and coverage pass on the branch's RTL.

After placement and the clock tree (``make top-cts``, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-4 (layout of record)
     - flat, reset registers kept
     - with the enable change
   * - Setup at SS
     - +1.7 ps
     - -119.8 ps, 6 endpoints (``hit_tvalid`` to the ingest's core gate)
     - -6.9 ps, 1 endpoint (edge engine 0's core-gate enable)
   * - Hold at FF
     - +5.0 ps
     - +4.4 ps
     - +3.7 ps
   * - Hold cells
     - 635
     - 2,059
     - 2,159
   * - Cells after the tree
     - 68,247
     - 55,185
     - 55,789

What it shows. The size item has an answer that keeps the RTL check: 46,262 cells against 48,000, with setup 6.9 ps
short after the tree on one clock-gate enable through two weak gates that later repair cannot strengthen. Open: the
global route (earlier flat trials did not clear it, ``top-size-1``, or missed by 225 ps on it, ``top-size-2``), the
3.4 times larger hold repair, gate-level simulation and equivalence of this netlist, and the 1,738-cell margin, which
one kept wire moved by 537 cells. One register still drives the reset of all eight tiles, as in every synthesis so
far.
