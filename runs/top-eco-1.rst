top-eco-1: the ECO stage with the clock and port buffers, stopped in its first detailed-route pass
==================================================================================================

``make top-eco`` (14 threads) on the routed database of ``top-route-3``, with the stage of ``top-eco-0.rst``'s last
section: one round, 5 ps hold margin, clock buffers and port buffers. Started 07:56, stopped by hand at 08:43.

The round
---------

.. code-block:: text

   eco: round 0, setup wns -14.1 ps at slow, hold wns -37.6 ps, 152 slew and 0 load violations
   eco: round 0, 219 clock pins over 55 ps at slow, 14 ports without a buffer
   eco: clock gate u_sector_image_0/u_gate/u_icg from ICGx1 to ICGx2_ASAP7_75t_L      (and sector images 1, 3, 5)
   [45 clock buffers, 14 port buffers]
   [INFO RSZ-0038] Inserted 49 buffers in 36 nets.                (slew)
   [INFO RSZ-0094] Found 21 endpoints with setup violations.      (25 ps margin)
   [INFO RSZ-0045] Inserted 37 buffers, 5 to split loads.
   [INFO RSZ-0046] Found 553 endpoints with hold violations.      (5 ps margin)
   [INFO RSZ-0032] Inserted 310 hold buffers.
   eco: 1100 nets routed again

On the round's estimate, setup ended at +25.5 ps and hold at +5.0 ps, both at their margins. The hold repair began at
-41.6 ps on 553 endpoints, against -37.6 ps on 264 before: the clock buffers move the arrival of the sinks that they
drive, and the margin adds endpoints.

Why it was stopped
------------------

The detailed route began at 08:15 (pin access 8.5 minutes) and its first pass had covered 40% of the die after 29
minutes (``Completing 40% with 1878 violations``). The router's own schedule runs three such passes over the whole die
before it works only where violations are: in an ECO these passes route only the nets that have no wires
(``RipUpMode::INCR``), but each still visits every worker, so three of them would have taken about three and a half
hours on their own.

The stage now steps the router itself (``detailed_route -single_step_dr`` and ``drt::step_dr``): one pass that
routes the nets without wires, then at most ``ECO_ROUTE_PASSES`` (28) passes in the violations-only mode, with the
marker cost raised every seven passes. The sequence was tried first on a copy of the routed tile, 3 threads, with
the wires of 58 signal nets removed:

.. code-block:: text

   test: 58 nets without wires
   test: init done after 610 s
   [INFO DRT-0199]   Number of violations = 58.
   test: step 0 done after 1484 s, drvs 58
   [INFO DRT-0199]   Number of violations = 0.
   test: drc step 0 after 1556 s, drvs 0
   test: 0 multi-pin signal nets without wires after step_end

The next run of the stage is ``top-eco-2``.
