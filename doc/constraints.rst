Constraints
===========

Every input of the classifier tile is registered right inside it (E3 for ``weight_*``, the edge buffer for
``edge_*``) and every output comes from a register, so each path across the tile boundary is one register-to-register
cycle that the two levels share. On the top's side an input path is the clock-to-output of the launching register,
88 ps for a DFFHQNx2 at SS, and up to 200 um of buffered wire, three BUFx4 stages of 47 ps and about 30 ps of wire
delay: 280 ps with the 5% late derate. On the tile's side it is the input buffer, a short wire and the setup time of
the capturing register, about 80 ps. The 889 ps period less the 27 ps setup uncertainty and these 360 ps leaves
500 ps, which is split evenly, so the input delay is 280 + 250 = 530 ps. An output path is split the same way: the
tile needs about 140 ps (clock to output, output buffer and wire) and the top about 210 ps (200 um of wire and the
setup time), so the output delay is 210 + 255 = 470 ps, rounded. ``clk_en``, ``rst`` and ``scan_en`` end on the root
clock gate, whose clock pin sees the clock about 200 ps (the tile's insertion delay) ahead of the mean arrival at the
registers, against which every budget counts; their input delay is cut to 400 ps to pay for that. Minimum delays are
0, so hold holds at the mean arrival on both sides.

.. list-table:: Tile port budgets (ps, from the mean clock arrival at the tile's registers)
   :header-rows: 1

   * - Ports
     - Direction
     - Functional mode, max / min
     - Shift mode, max / min
   * - ``weight_valid``, ``weight_row``, ``weight_data``, ``edge_valid``, ``edge_features``, ``edge_id``
     - in
     - 530 / 0
     - 530 / 0
   * - ``clk_en``, ``rst``, ``scan_en``
     - in
     - 400 / 0
     - 400 / 0
   * - ``edge_ready``, ``score_valid``, ``score_value``, ``score_id``
     - out
     - 470 / 0
     - 470 / 0
   * - ``scan_in``
     - in
     - 530 / 0
     - 2500 / 0
   * - ``scan_out``
     - out
     - 470 / 0
     - 2500 / 0

The figures for cells were measured with OpenSTA on the LVT SS libraries, with a 50 um piece of M4 (9.5 fF) between
stages. The scan budget in shift mode is the top's 2 ns port budget plus the top's port buffer and the short wire from
the die edge to the tile's outer edge, rounded up. Every input is driven by a BUFx2_ASAP7_75t_R and every output
carries 5 fF.

Modes and common settings
-------------------------

Each level has one SDC a mode in ``constraints/``, in ps and fF. The functional mode (``*.func.sdc``) holds
``scan_en`` at 0 by case analysis, and the shift mode (``*.shift.sdc``) holds it at 1 and runs every clock at 10 ns.
Both set 27 ps of setup and 10 ps of hold uncertainty, and derate every cell and net delay by 5% early and late.
Neither limits the slew on clock paths (no ``set_max_transition -clock_path``): the Liberty's limit holds on every
pin, clock pins included, and the sign-off command's electrical check judges it, so the project has no clock-path
slew check of its own. Port
delays are written against ``at_mean_arrival`` of their clock (``/opt/signoff/sdc.tcl``), which is the clock itself
before the tree is built and the register nearest the mean arrival after it.

The library's SDFH cells keep their SI checks with SE low and their D checks with SE high, so the case analysis on
``scan_en`` alone leaves the scan inputs timed in the functional mode. The tile's scan pins therefore carry the data
budgets in the functional mode, and the functional pins of both levels keep their functional budgets in the shift mode,
so that every endpoint is constrained in both.

At the top the scan ports are false paths in the functional mode (``set_false_path -from`` every ``scan_in`` and
``-to`` every ``scan_out``). With the hit port's 330 ps on them, the first and last register of every chain counted as
port registers, whose clock arrival the sign-off command holds to 5% of the period (44.4 ps) about their mean. The
chain ends lie all over the die, and 17 of them missed that at SS on the routed top (``top-eco-0`` in runs/), while
the registers of the hit, track and ring ports did not. The specification budgets the scan ports in the shift mode
only, and the shift SDC keeps that budget.

The false path from ``scan_in`` is exact. Every load that a scan input reaches through buffers and inverters is the SI
pin of a scan flop or the ``scan_in`` pin of a tile, and the SE pin of that flop, or the tile's ``scan_en`` pin,
follows ``scan_en`` through buffers alone. The SDFH cells' next state in the Liberty, ``(!D * !SE) + (!D * !SI) + (SE
* !SI)``, ignores SI while SE is 0, and the functional SDC holds ``scan_en`` at 0, so no SI check in that mode guards
the capture of data. The false path to ``scan_out`` rests on the budget instead: each scan output is driven only by
the last flop of its chain or by a tile's ``scan_out``, and outside the chip it is read only while shifting. The
330 ps delays stay on the scan ports of the functional SDC, where they bind no path, because ``check_setup`` wants a
delay on every port and the flow times the shift paths with that file (see below). The sign-off command takes an input
with a false path as asynchronous and cannot see inside the tiles' timing views, so the top's configuration lists
``scan_in`` into the tiles' ``scan_in`` pins as a crossing of the functional mode, with this proof as its reason.

``make scan-ports`` checks that structure on the final netlists of both levels, with the cell functions read from the
kit's Liberty, and fails on any other load, driver or enable polarity. ``make scan-ports-bad`` must see it fail on
copies with a scan input moved to a D pin, an enable behind an added inverter and a scan output driven by a gate, and
CI runs both on the placed tile. On the final tile and the routed top before its ECO stage (``scan-ports-1`` in runs/)
it found the following.

.. list-table:: Scan ports in the netlists
   :header-rows: 1

   * - Level
     - Loads of the scan inputs
     - Drivers of the scan outputs
     - Enables on ``scan_en``, low while it is 0
   * - Tile
     - SI of 8 scan flops, through 36 buffers
     - 8 scan flops, through 8 buffers
     - SE of all 2,314 scan flops, the root clock gate's SE
   * - Top
     - SI of 48 scan flops and ``scan_in`` of the tiles (64 pins), through 161 buffers
     - 48 scan flops and ``scan_out`` of the tiles (64 pins), through 99 buffers
     - SE of all 12,614 scan flops, SE of all 393 clock gates, ``scan_en`` of the 8 tiles

The ICG's state table in the Liberty has its latch follow the enable while SE is 0, so the case analysis also leaves
every clock gate following its enable. The only other loads of ``scan_en`` are the chip enables of the 13 SRAMs,
through one inverter.

Top level
---------

.. list-table:: Top port budgets (ps)
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode, max / min
     - Shift mode, max / min
   * - ``hit_tvalid``, ``hit_tdata``, ``hit_tkeep``, ``hit_tlast`` (in), ``hit_tready`` (out)
     - ``clk``
     - 330 / 0
     - 330 / 0
   * - ``track_tvalid``, ``track_tdata``, ``track_tlast`` (out), ``track_tready`` (in)
     - ``clk``
     - 440 / 0
     - 440 / 0
   * - ``ring_in_valid``, ``ring_in_data`` (in), ``ring_out_valid``, ``ring_out_data`` (out)
     - ``ring_clk``
     - 5000 / 0
     - 5000 / 0
   * - ``scan_in[110:0]``, ``scan_out[110:0]``
     - ``clk``
     - 330 / 0, false paths
     - 2000 / 0
   * - ``scan_in[111]``, ``scan_out[111]``
     - ``ring_clk``
     - 330 / 0, false paths
     - 2000 / 0
   * - ``scan_en``
     - ``clk``
     - 330 / 0
     - 2000 / 0

``clk`` has a period of 888.89 ps in the functional mode and ``ring_clk`` 10 ns; both are 10 ns in the shift mode.
Chain 111 is the top's one chain of ``ring_clk`` flops, and the stitching puts it there; chains 0 to 63 are the tiles'
and 64 to 110 the top's ``clk`` chains. ``scan_en`` is held by case analysis in both modes, so its delay matters only to
the flow, which leaves it free (see below).

The two clocks are asynchronous and meet only in synchronizers and the four-phase ring handshake. Each crossing is
bounded by ``set_max_delay 888.89 -ignore_clock_latency`` in both directions, with hold removed by ``set_false_path
-hold``. ``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through a synchronizer in their own
domain, so they carry no input delay and are bounded the same way from the port. The only asynchronous clears in the
design are those of the synchronizers' two stages, on the paths from the reset ports that this bound covers. The
synchronized resets gate ``hit_tready``, ``track_tvalid``, ``track_tlast`` and ``ring_out_valid`` through an AND gate
behind each port register; the path from the synchronizer's last stage through that gate to the port is an ordinary
path of its clock, timed against the port's output delay for setup and hold. The assertion reaches the port through
the stage's clear, with no clock edge, so it is not a clocked path. Besides these and the false paths on the scan ports
in the functional mode, there are no exceptions.

Use in the flow
---------------

The flow reads the functional SDC and removes the case analysis on ``scan_en`` and the false paths on the scan ports
before the floorplan is written, so that shift paths, port paths of the chains included, are timed at the functional
period and get hold repair. At the top the paths from ``scan_en`` to the
13,000 scan enables are then removed from setup repair in the flow's session only: ``scan_en`` is constant in the
functional mode and has a 10 ns period in the shift mode, where sign-off times those paths, and repairing them at
888.89 ps took most of the top's setup repair. After the clock tree is built the SDC is read
again with ``clock_tree_built`` set, so that the port delays count from the built tree, the case analysis and the
scan ports' false paths are removed again, and timing is repaired then.
After global placement each mode's SDC is read afresh on the placed netlist, in a session of its own, and the build
stops on any warning while reading it and on any finding of ``check_setup``.

The flow times the top with the tile as its Liberty view, whose hold checks at the tile's inputs are figures taken
at the tile's boundary, while the flat timing follows each path to the flop inside the tile and reads that flop's own
clock; the two can differ by several picoseconds at one pin. The top's fix stage therefore judges
hold at the tiles' inputs and at the paths from the data and scan inputs with the flat timing of both levels: it
times those pins with the tile's final netlist and extraction in each of the eight places, in both modes at SS and
FF (``flow/track_finder/flat_hold.tcl``), and repairs each pin to its hold target plus the amount by which the flow's
own timing reads it higher than the flat timing. The same stage holds the port registers, as the sign-off command
counts them, to 4% of the period about their clock's mean arrival at SS, inside the 5% that the command allows: a
register later than that is clocked from the input net of the buffer that drives its leaf of the tree, one that is
earlier gets a buffer in front of its clock pin where its setup allows it.
