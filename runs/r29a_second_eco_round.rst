==================================
R29a Second ECO round on R28
==================================

R29a ran the ECO stage of commit 8e2e305 a second time, in a scratch
folder, on R28's swapped database (``vt.odb``) as its input, and then the
func session of the threshold swap. It asks whether a second round mends
the slew misses that R28 left (19 pins at SS by sign-off, 27 by the flow).
It was not finished, streamed or judged by the sign-off command.

Repair session (4 threads)::

    eco: routed   setup      5.8 ps, hold      6.2 ps
    eco: routed   27 pins over their slew limit
    eco: design   setup      5.8 ps, hold    -16.2 ps
    eco: design   8 pins over their slew limit
    eco: 107 cells added, 123 movable, 110841 held in place
    eco: repaired setup      5.8 ps, hold      5.8 ps
    eco: 228 nets changed or new lose their wires and guides

The route session (6 threads) converged in 34 min 7 s (violations 28,565,
3,403, 1,959, 66, 2, 2, 0). The swap's func session then read::

    vt: routed   setup 6.4 ps, hold 2.6 ps, 9 pins over the slew limit
    vt: swapped  setup 10.3 ps, hold 2.6 ps, 9 pins over the slew limit

A second round takes the flow's count from 27 to 9 pins with setup kept,
and costs the ECO stage again (about 45 minutes). The chain runs one round;
a second is the next step for the slew class, to be judged by sign-off.
