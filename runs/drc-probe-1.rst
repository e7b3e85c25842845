drc-probe-1: router markers on the routed top as read back from its database
=============================================================================

The ECO round's route of 1,209 nets left 6,016 violations after its first pass (``top-eco-4``), and the fix stage's
route of 17 nets left 951 after its first pass, spread over the die (``top-fix-1``). The router's own check was run
on routed databases of the layout of record, in a window of the spine, to see whether those markers come from the
changed nets or are already there.

``drt::check_drc -box`` on the window from (180, 60) to (240, 120) um, each database read in a session of its own
(``make top-drc-window DRC_WINDOW_DB=...``, ``flow/track_finder/drc_window.tcl``; the first two rows were read with a
scratch copy of the same commands, the last two by the target):

.. list-table::
   :header-rows: 1

   * - Database
     - Router's last count when it was written
     - Markers in the window
   * - ``5_2_route.odb`` (detailed route of ``top-route-4``)
     - 0
     - 99
   * - ``5_3_fillcell.odb`` (the same with fill)
     - 0
     - 99
   * - ``5_route.odb`` of ``top-eco-4`` (after the ECO round)
     - 0
     - 123
   * - the same, fill removed as the ECO stage does before its route
     - not routed again
     - 123

In the window of ``top-eco-4``'s database, 114 of the 123 markers are on one net alone: 77 end-of-line keep-out, 12
end-of-line spacing, 20 metal spacing and 5 minimum width, 68 of them on M2 and 26 on M4 (95 of 99 on
``5_2_route.odb``, 69 on M2). The one whose wires were read lies on a 36 nm M2 segment of ``u_regs/_0675_`` between
a ``VIA12`` and a ``VIA23``. A second window, from (100, 150) to (160, 210) um over the north row of tiles, held none.

What it shows. The router's count of zero holds for its own session; read back from the database, the same wires
give markers, so every later route on the top (ECO round, fix stage) begins with some hundreds of them over the die,
and its passes on violations spend time on wires that it did not change. Most of the 951 of ``top-fix-1`` must be of
this kind, since its 17 nets lie in a few places. The sign-off deck passed on the 190 windows that it drew on
``top-eco-4``'s layout (``top-signoff-2``); whether one of them covers this window was not read. Why the router reads
its own wires differently once they are written was not found, and removing the fill does not change it.
