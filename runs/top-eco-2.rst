top-eco-2: the ECO stage with its own route schedule, stopped in its first pass on violations
=============================================================================================

``make top-eco`` (14 threads) on the routed database of ``top-route-3``, with the committed stage: one round, clock
and port buffers, 5 ps hold margin, and the route stepped by the stage (one pass for the nets without wires, then
passes only where violations are). Started 08:44, stopped by hand at 11:12 in its second pass (the first on violations),
so that the working session could end with its records and CI run; it left no database.

The round's repair was the same as in ``top-eco-1`` (same inputs, same thread count): 45 clock buffers, 14 port
buffers, 49 slew buffers, 37 setup buffers and 310 hold buffers, 1,100 nets routed again.

.. code-block:: text

   [INFO DRT-0267] cpu time = 01:34:56, elapsed time = 00:07:05, ...          (pin access)
   [INFO DRT-0195] Start 0th optimization iteration.                           (the pass for the nets without wires)
       Completing 60% with 2948 violations.
       elapsed time = 00:52:57, memory = 26311.18 (MB).
   [INFO DRT-0199]   Number of violations = 5532.
   [INFO DRT-0267] cpu time = 14:28:05, elapsed time = 01:23:39, memory = 24666.05 (MB), peak = 28303.77 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.                           (the first pass on violations)
       Completing 40% with 4396 violations.
       Completing 60% with 3639 violations.

The first pass took 84 minutes and left 5,532 violations, twice as many as ``top-route-3`` had after its third
iteration (2,542), where its fourth took 38 minutes. The first pass on violations had covered 60% of its workers
after about 45 minutes, with 3,639 violations left. From 10:37 the project's own checks on the database of
``top-signoff-0`` ran beside it on 4 to 7 threads (``own-checks-2.rst``), so its later figures are slowed by them.

What it shows: after the round's 455 buffers and 1,100 nets routed again, the route has more to mend than the top's
first route had after its third iteration, on top of one pass over the whole die. Where the violations lie was not
read out. By these figures one round of the stage takes 3 to 4 hours on the top (an estimate: the run did not end);
it is the first step of the next working session, and the final stage, views and sign-off run follow it.
