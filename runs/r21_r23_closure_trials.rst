==========================================
R21 to R23 Trials on the R18 databases
==========================================

Three short trials decided what went into the second closure run (R24).
Each ran one stage script on a database of R18 (flow at commit 92cfcc3) in
a scratch folder, at the thread count given, and none of them is part of
the block.

R21 ECO detailed route in a session of its own
==============================================

R18's ECO stage stopped in its detailed route while the router loaded the
guides, with no message. The trial repeated the ECO session on
``route.odb`` up to its incremental global route (7 threads), wrote the
database, and ran ``detailed_route`` on it in a fresh session::

    eco: routed   setup   -204.8 ps, hold    -31.7 ps
    eco: 946 buffers joined the fence of their registers
    eco: 332 cells added, 108107 held in place
    eco: repaired setup      5.1 ps, hold    -39.7 ps
    eco: 2260 routed nets changed and lose their wires
    [INFO DRT-0157] Number of guides:     950059
    [INFO DRT-0028]   Complete M8.
    Segmentation fault (exit 139)

The fresh session stopped at the same step of guide loading, after 26
minutes and with 19 GB in use. The crash does not come from the session
that made the edits. Decision: the ECO stage stays out of the chain, and
the last repair moves to global route, before any wire is drawn (R23).
The "repaired" figures time the changed nets on placement estimates and
are no routed result.

R22 Lifting late port-register leaves
=====================================

The port budgets count from the mean clock arrival, and R18's sign-off
found clk port registers up to 51.2 ps late at SS against 47.2 ps. The
trial (``flow/cts.tcl`` with a lifting step, 6 threads, on R18's
``place.odb``) found the port registers by walking the input and output
cones in the database (1,202, the sign-off count) and fed each leaf buffer
whose port registers arrived over 12 ps late from the net above its parent:

=====================================  =======================
Tree on the R18 placement, SS          Port registers from
                                       the mean (estimate)
=====================================  =======================
as built                               0.0 to 53.0 ps
one round, 74 leaves lifted            -11.1 to 48.0 ps
two rounds, 48 more leaves lifted      -13.1 to 87.2 ps
=====================================  =======================

The late leaves are the sample registers' in the die's corners, whose
delay is wire to the corner rather than a buffer level. A lifted leaf
hangs on a long upper net, which the clock-net repair buffers again, and
slows the other leaves on that net. Decision: not used; the tree stage
prints the port-register spread for the record.

R23 Repair at global route
==========================

The same trial ran ``flow/route.tcl`` (global step, 6 threads) on R18's
``shift_hold.odb`` with a repair on global-route parasitics after the
route (837,009 um, no overflow; worst slack there -157.8 ps setup and
-40.6 ps hold). ``repair_design`` had not passed its first progress step
after 20 minutes and was stopped. Decision: slew is repaired at placement
and in the tree stage with a 20% margin, and the global-route stage
repairs setup and hold only.

The second trial (``repair_timing -setup -repair_tns 10 -setup_margin 5
-skip_buffer_removal``, then hold repair, legalization of the repaired
cells with the rest locked, and an incremental global route) first failed
the placement check with 3,055 cells outside their fence: the buffers
that joined a fence group had been locked where they stood. With joined
buffers moving as well it ran through (commit c0c918e)::

    worst slack max -157.79            (after global route)
    worst slack min -40.60
    repair_timing: 819 endpoints, 81 repaired, WNS -157.8 -> +5.0 ps, 8 minutes
    repair_hold:   380 endpoints, -40.6 -> -22.8 ps
    grt: 338 cells added by repair, 3196 joined a fence, 99565 held in place
    worst slack max -9.84              (after legalization and rerouting)
    worst slack min -26.97

The 3,196 joined buffers are the tree stage's hold chains of R18, which had
no fence step; moving them into the fence shortened their wires and cost
hold. Decision: the global-route stage repairs in two rounds, the second
for hold alone, and the tree stage joins buffers to their fence before each
legalization. A third trial ran the two-round stage (commit bdae72b) on the
same database::

    grt: routed, worst slack setup -157.8 ps, hold -40.6 ps
    grt: round 1, 338 cells added by repair, 3196 joined a fence, 99565 held in place
    grt: round 1, worst slack setup -9.8 ps, hold -27.0 ps
    grt: round 2, 107 cells added by repair, 107 joined a fence, 103678 held in place
    grt: round 2, worst slack setup -38.7 ps, hold -15.3 ps

The hold round took 12 ps off hold and cost 29 ps of setup, although hold
repair keeps a 20 ps setup margin on the paths that it delays: the new
cells' wires, once legalized and routed, are longer than the repair
estimated. All figures are global-route estimates at SS and FF.
