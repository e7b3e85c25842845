top-eco-7 and top-signoff-3: the ECO and fix stages with port buffers that drive their port alone, and the first sign-off run in which only size is open
=====================================================================================================================================================

``make NUM_CORES=13 top-final top-views top-handoff top-picture`` on the routed database of ``top-route-6``, after
three changes to the ECO and fix stages: the buffer that the ECO stage puts at an output port drives the port
alone and leaves the logic that its net also feeds on the buffer's input, slew and load are repaired with a 10% margin
(``ECO_SLEW_MARGIN``) and without the delay cells, and the fix stage repairs slew before it reads the hold misses. The
ECO stage ran again from the routed database (``eco: inputs changed``); 22 minutes, fix stage 16 minutes, final stage
6 minutes. Then ``signoff run signoff/track_finder.toml -j 12 --record`` (21 minutes) and the project's own checks one
by one.

The stages
----------

.. code-block:: text

   eco: buffer port_buffer9887 at port scan_out[90], 1 logic pins left on its input
   eco: 59 endpoints under the hold margin, 0 paths out of the tiles under it and the extra
   eco: round 0 estimate after repair: setup wns 26.3 ps at slow, hold wns 5.1 ps, 15.6 ps at the widened endpoints, 0 slew violations
   eco: 381 nets routed again
   eco: round 1, setup wns 24.9 ps at slow, hold wns 5.0 ps, 2 slew and 0 load violations
   fix: 0 endpoints miss hold, 2 pins were over the slew limit
   fix: 7 nets routed again
   fix: routed, setup wns 24.9 ps at slow, hold wns 5.0 ps, 0 slew and 0 load violations

Fifteen of the sixteen buffered ports are scan outputs whose last flop also feeds logic. With the logic left on the
buffer's input, the flop drives the long wire to the port's buffer itself, and one such wire (``scan_out[81]``, 176 um,
39.4 fF) read 400.9 ps of slew after the ECO route; the fix stage buffered it, and its route of 7 nets ended with no
violation.

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction)
     - top-route-6 (ECO and fix as in top-eco-6)
     - top-eco-7
   * - Setup at SS, hold at FF
     - +25.2 ps, +5.0 ps
     - +24.9 ps, +5.0 ps
   * - Pins over the 320 ps slew limit
     - 6, worst 388.6 ps
     - 0
   * - Cells
     - 68,559 before ECO
     - 68,761

Sign-off (top-signoff-3)
------------------------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 233 s
   PASS  electrical   13 of 13 items passed, 229 s
   PASS  clocks       16 of 16 items passed, 505 s
   PASS  rtl          7 of 7 items passed, 772 s
   PASS  drc          3 of 3 items passed, 1216 s
           note: the deck ran on 190 of the die's 946 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 612 s
   OPEN  size         1 of 2 items passed, 35 s
           fail cells: 59178 cells (at most 48000), buffers and ties aside; 32000 planned
   SIGNOFF OPEN track_finder (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

Setup +24.9 ps at SS and hold +5.0 ps at FF in both modes, static drop 1.45% on VDD and 0.95% on VSS (limit 1.6%),
204.0 mW at TT, 0 DRC violations on the drawn windows, port skew 142 ps of spread with every port register within its
bar. The pending rows for slack, electrical, clocks and the RTL match were taken out before the run, since the
timing group had passed on ``top-route-6``'s database except for slew (``signoff run ... --only
corners,parasitics,slack,clocks,electrical``) and the RTL check had passed on this synthesis in ``rtl-probe-1``.

The project's own checks on this database passed but one: flat timing missed hold by 1.2 ps at FF in the shift
mode, at scan inputs of tiles 4 and 5 (``u_tile_5/g_lane[12].u_lane/product[10]$_DFF_P_/SI``, from ``scan_in[41]``),
where the top's timing on the tiles' views read at least +5.2 ps at the tiles' pins. On this database, 26 tile inputs
had less than 15 ps of hold at the pin, all of them scan inputs. The ECO stage now gives paths into the tiles the same
extra 10 ps as paths out of them (tried in ``top-eco-8``). This database and its sign-off folder are kept in the session's
build as ``flow_b`` and ``top_signoff_3``.
