top-size-8: repeaters on the flat build's long wires, against the merge unit's misses on the global routes
==========================================================================================================

The size variant (``TOP_SYNTH_FLAT=1``) met setup within 5.5 ps after its tree but missed by 188.9 ps on 103
endpoints on its global routes after two rounds of repair, nearly all in the merge unit (``top-size-6``). Its
databases were read again to find the cause, and the flat build now puts repeaters on long wires ahead of the tree.
Every run used at most two threads and the tile's final views.

Cause
-----

The worst path runs from ``u_cc/accepted_q[5]`` to bit 5 of entry 1 in union engine 1's request FIFO. Its cells
did not move between the tree's database and the global routes (by 0.8 um at most), and the launch and capture
clocks moved by 5.2 and 14.2 ps. The data path grew from 763.5 to 947.6 ps, and most of that lies on two nets.

.. list-table::
   :header-rows: 1

   * - Step of the worst path (SS)
     - After the tree, placement estimate
     - Global routes, after two rounds of repair
   * - Wire from the placement buffer ``place9050`` (x = 199 um) to the NAND3x2 at x = 279 um, 83.5 um half
       perimeter, 3 loads
     - 23.5 ps, 18.4 fF, slew 75 ps
     - 102.3 ps, 31.1 fF, slew 307 ps
   * - ``_43073_`` (NAND3x2), then ``_43074_`` (A2O1A1Ixp33)
     - 54.1 ps, 89.1 ps
     - 110.6 ps, 130.2 ps
   * - Wire from ``place6830`` (BUFx8) to the A2O1A1O1Ixp25 at x = 321 um, 113.0 um, 1 load
     - 30.8 ps
     - 50.9 ps
   * - Data path, clock pin to D
     - 763.5 ps
     - 947.6 ps
   * - Slack
     - +8.4 ps
     - -188.9 ps

The path crosses the spine four times. The input register sits at x = 199 um, the NAND at 279 um, the
complex gate behind it at 227 um, the request logic at 302 to 308 um, the round-robin pick at 197 um and the
entry register at 322 um. Each entry bit takes the pick over the heads of four result queues, and each head has a
bypass from the merge unit's input registers, which lie near their sectors' tiles. The unit's named cells (its
registers and clock gates) span x = 193 to 416 um (10th to 90th percentile) on a 427.5 um die, and its input
registers (``accepted_q``) x = 171 to 308 um. In the per-module layout of ``top-route-6`` all of the unit's cells
span 230 to 414 um and its input registers 222 to 319 um, so the flat placement stretches the unit by about 50 um to the west but does not scatter it. The
record of ``top-size-5`` gives no such figures.

The spine's long horizontal nets are routed mostly on M2 and around its congestion: the first global route gave
``_16205_`` (51.5 um) about 59 um of M2 guides and ``net7027`` (104.6 um) about 104 um. M2 has 1.43 times the
resistance of the average wire that the placement estimate uses, and wire delay grows with the square of the
length, so the estimate read the net of ``place9050`` at less than a quarter of its delay on the global routes. The
global-routed database has 3,475 signal nets longer than 60 um in half perimeter and 2,027 longer than 100 um.

The repair did try. The stage's own repair took setup from -180.9 to -96.5 ps on its estimate with 131 buffers,
798 resized cells (254 up, 544 to a lower threshold), 112 pin swaps and 2 clones, and the re-routed result read
-89.6 ps. The first round reached -73.9 ps with 72 buffers, 361 resized cells, 111 swaps and 2 clones, then hold
repair and legalization of the new and resized cells (at most 34.0 um of displacement); the re-routed result read
-192.0 ps. The path's cells kept their places, so that loss lies in the new routes of the nets that the round
touched, which were not traced further. The second round resized 208 cells and added 31 buffers, but from its tenth
move the worst path stayed at -187.7 ps for 1,300 iterations. Two limits stop it. The resizer's own wire model gives
151 um as the best repeater spacing (RSZ-0065), so it sees no gain in a repeater on a 50 to 120 um net. The weak
complex gates on the path (``A2O1A1Ixp33``, ``O2A1O1Ixp33``, ``OAI311xp33``, ``A2O1A1O1Ixp25``) have no stronger
form in the kit, and the flow's ``*xp*`` pattern bars their SLVT forms too, so neither sizing nor a threshold swap
can speed them up.

Fix
---

With the setting, ``clock_flat.tcl`` runs the resizer's design repair with a maximum wire length of 60 um
(``FLAT_WIRE_LENGTH``) before the tree is built. The tree's detailed placement legalizes the repeaters with the other
cells free to move, and the timing repair after the tree already sees them. The synthesis, and with it the size and
RTL checks, are unchanged. With ``TOP_SYNTH_FLAT`` unset, every stage's stamp inputs and commands through the global
route are those of main.

Barring the weak complex gates that have no stronger form from synthesis was not tried: with every weak gate barred
the flat synthesis gave 49,764 cells (``top-size-3``), over the 48,000 limit.

Two trials on the global-routed database of ``top-size-6`` came first. Repeaters alone, with every cell then
legalized, put 3,000 buffers on 2,086 nets and took the worst path above from -188.9 to -49.0 ps. Setup read
-107.6 ps on 82 endpoints, now on engine 0's FIFO, and hold -36.0 ps before any repair. With the flow's repair
steps (only new and resized cells legalized, then one round of setup and hold repair) setup read -104.5 ps (TNS
-3,305.9 ps, 82 endpoints) and hold +10.0 ps. The worst path there still loses 116.6 ps in an ``A2O1A1Ixp33``
driving 9.5 fF.

Results
-------

The flow ran from synthesis to the global route stage on the branch ``size-timing`` (``make top-size-check``, then
``make top-place``, ``top-cts`` and ``top-grt`` in the same build folder). The placement database is identical to
that of ``top-size-6``, so the table isolates the repeaters.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-size-6``
     - this run
   * - Size check (at most 48,000), RTL check
     - 45,630, pass
     - 45,630, pass (12,537 of 12,537 registers, 3,565 of 3,565 macro inputs)
   * - Repeaters ahead of the tree
     - none
     - 2,321 on 1,752 nets
   * - Setup and hold after the tree (placement estimate)
     - -5.5 ps (1 endpoint), +1.2 ps
     - -11.4 ps (2 endpoints, ``u_cc/u_front_gate``), +4.6 ps
   * - Extra rounds of the global router, overflow
     - 9, 0 (19.94%)
     - 14, 0 (20.49%)
   * - Setup on global routes before repair
     - -180.9 ps, 872 endpoints
     - -211.9 ps, 954 endpoints
   * - Setup and hold after the stage's setup repair
     - -89.6 ps, -51.0 ps
     - -56.6 ps, -84.3 ps
   * - After the first round
     - -192.0 ps, +2.8 ps
     - -389.8 ps, +3.0 ps
   * - After the second round (stage report, SS and FF)
     - -188.9 ps on 103 endpoints (TNS -10,380.1 ps), +10.0 ps
     - -140.9 ps on 86 endpoints (TNS -3,979.1 ps), +10.0 ps
   * - Cells after the stage, hold buffers by the report's count
     - 57,395, 3,844
     - 60,452, 4,567

The repeaters took 33 ps off the repaired stage's estimate and both rounds ended better than before, but the flat
build still misses setup by 140.9 ps on its global routes, again on union engine 1's request FIFO. The first round
again lost far more on re-routing (its estimate -116.7 ps, then -389.8 ps) than it gained, as in ``top-size-6``, so
the loss in the rounds' re-route and the weak complex gates without a stronger form remain the open causes.

Not run
-------

The paths of this run's global routes were not read beyond the stage report, and the cause of the first round's
loss was not traced. Not run: detailed route, extraction, ECO stages, gate-level runs, equivalence and sign-off of
this netlist, and a synthesis with the weak complex gates that have no stronger form barred.
