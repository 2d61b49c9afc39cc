==================================
S30 Two ECO rounds on R28's route
==================================

S30 is a scratch trial of the ECO stage with two rounds and the wider split
(the stage of commit 4cb7dcb, without the log listing of the pins left over
the limit, which that commit adds and which changes nothing else). It read
R28's routed database (``route.odb``), which R30 later built again byte for
byte, and ran the rest of the chain to the hand-off views in a scratch
folder. It was judged by ``signoff run --only electrical,slack`` alone, so
it is no sign-off. R30's first-round databases (``eco.odb`` and
``eco2_grt.odb``) are byte for byte those of S30.

Round 1 (route to ``eco``; repair on 4 threads, route on 8)::

    eco: routed   setup     -3.7 ps, hold     -6.6 ps
    eco: routed   659 pins over their slew limit
    eco: design   26 pins over their slew limit
    eco: 7 detoured nets split
    eco: split    11 pins over their slew limit
    eco: repaired setup      6.5 ps, hold      6.6 ps
    eco: 1251 nets changed or new lose their wires and guides

R28's round split 3 nets; the split now also takes nets between the
repair's target of 67.5 ps and the limit, and nets of more than 24 loads.
Of the 11 pins left, 8 are the SRAM clock pins against the 40 ps clock
limit at SS (47.2 to 47.6 ps; sign-off's clock-pin slew is judged at TT,
where they read 33 to 34 ps), and 3 are clock-gate SE pins on a net that
the split had just made. The route took every wire off and converged in
23 min 9 s (violations 27,961, 3,431, 1,921, 47, 7, 7, 0).

Round 2 (``eco`` to ``eco2``)::

    eco: routed   setup    -13.3 ps, hold      7.4 ps
    eco: routed   54 pins over their slew limit
    eco: design   8 pins over their slew limit
    eco: 2 detoured nets split
    eco: setup    setup      5.8 ps, hold     -6.1 ps
    eco: repaired setup      5.8 ps, hold      7.4 ps
    eco: 276 nets changed or new lose their wires and guides

Of the 9 pins left over the limit after this round's repairs, 8 are the
SRAM clock pins and one a clock gate's SE pin on a net that the split had
just made (79.1 ps on its estimate; R30's log lists it). The route kept
111,684 nets' wires and routed 276 in 12 min 49 s
(violations 892, 53, 35, 1, 1, 0), with no stop.

The swap's func session then read::

    vt: routed   setup 5.3 ps, hold 2.7 ps, 8 pins over the slew limit
    vt: swapped  setup 12.5 ps, hold 2.7 ps, 8 pins over the slew limit

The 8 pins are the SRAM clock pins above. ``signoff run --only
electrical,slack`` on S30's final database (6 jobs)::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row
            canby_minv:electrical: remove the row
    PASS  slack        36 of 36 items passed
    figures: setup_slack_ns=0.00666 hold_slack_ns=0.011308

Every slew, capacitance and fanout item passed in both modes at every
corner; the one failure is the pending row that no longer has a miss.
Setup +6.7 ps and hold +11.3 ps. The row was removed for R30.
