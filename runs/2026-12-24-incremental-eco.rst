Incremental ECO rounds, trials T12 to T15 and run R8
====================================================

R7e's ECO rounds routed every signal net again whenever more than 150 nets
changed. On R7's routes those full reroutes took 3,288 s and 3,507 s and
left 18 and 454 markers, and the final round's incremental route could not
converge from them. This record tries incremental routes in every round on
R7's routed database (``5_route.odb``, commit 4f554c6's route stage, 0
markers, extracted by the flow's OpenRCX rules) and reports R8, ``make
signoff`` on a clean checkout of commit 2e12469.

Trials on R7's routes
---------------------

Every trial reads R7's ``5_route.odb`` and its extracted SPEF of both
corners; the figures are the ECO script's own log lines, not sign-off.

.. list-table::
   :header-rows: 1

   * - Trial
     - Script
     - Changes
     - Router
   * - T12
     - commit d4580b6 (first round, incremental route)
     - 593 padding buffers removed, 69 added; 322 new or resized cells on
       730 nets, 143 diodes
     - stopped on ``RESET_B`` of a ``u_regs`` register (``DRT-1231``); after
       the wires of its net ``net36220`` came off, the second call in the
       same session read 15,696, 9,293 and 8,750 markers after iterations
       0 to 2; stopped by hand
   * - T13
     - commit d4580b6, final round
     - 242 cells on 338 nets, 143 diodes
     - the same stop on the same pin; the second call read 13,125 and 7,379
       markers after iterations 0 and 1; stopped by hand
   * - T14
     - T13 with ``net36220``'s wires taken off before the global route ends
     - as T13
     - no stop; 8,398, 2,913, 2,742, 1,827, 1,006, 533, 352, 296, 157, 78,
       26 and 20 markers after iterations 0 to 11, 1,630 s beside other
       runs; the round kept its input, since 12 iterations left markers
   * - T15
     - commit e58c85c (first round; a stop on a pin without access point
       ends the session with status 3 and the round runs again with that
       net unrouted)
     - as T12
     - the first try stopped on the same pin and ended with status 3; the
       second read 10,361 markers after iteration 0; stopped by hand to
       free the cores for R8

So a second ``detailed_route`` in a session whose router stopped on a pin
without access point does not converge, while the same change routed from
the start converges. Commit e58c85c makes a round that meets the stop name
the pin's net and end with status 3, and make then runs the round again with
that net's wires off; commit 2e12469 lets the router run up to 20 iterations
(T14 fell by half about every iteration at the end) and drops the second
balancing round, which on R7e changed 63 and 93 padding buffers against the
first round's 593 and 69.
