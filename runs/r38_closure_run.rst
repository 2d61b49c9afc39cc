===========================================================
R38 ECO rounds again on R37's routed block, fence join added
===========================================================

R38 takes R37's build folder (a copy, ``/var/cache``), whose stages up to
the clock-port stage equal what the current flow makes (their stamps are
unchanged), and runs the ECO stage and every stage after it again in the
clean clone of R37, moved and updated:

=========  ============================================  ====================
Commit     Change                                        Taken
=========  ============================================  ====================
cb4b8bf    ECO: a new cell that the repair places        the ECO stage, from
           inside a fence joins its group; a third       its first round
           round (``ECO_ROUNDS`` = 3)
2264549    tree-layer stage as before cb4b8bf (trial     before the
           S43)                                          tree-layer stage
5fa4441    ECO: a split buffer is sized up while its     the third round
           net reads over the target (trial S42b)
=========  ============================================  ====================

The first two ECO rounds therefore ran with cb4b8bf's ``flow/eco.tcl`` and
the third with 5fa4441's, which differs only in the split's size; a
``make final`` of the current commit from R37's clock-port database would
run all three rounds with 5fa4441's. The make was run with
``-o build/flow/eco2.odb`` once 5fa4441 was in, so that it kept the second
round's database rather than starting the stage again.

1. The ECO rounds
=================

Each round's repair log, R38 against R37 (``eco: routed`` is the round's
input on its extraction; ``repaired`` is after legalization, on the
estimate for the changed nets)::

    round 1  R37  routed 956 pins over; 647 cells added; repaired setup +5.8 ps, hold +0.6 ps
             R38  the same, and: 110 new cells placed inside a fence join its group;
                  88 new cells moved more than 5 um by legalization, the farthest 17.7 um
    round 2  R37  routed 149 pins over, setup -15.0 ps; repaired +5.0 / +0.5 ps, 4 over
             R38  routed  35 pins over, setup -11.9 ps; 18 join a fence; 96 cells added;
                  9 moved more than 5 um (10.6 um); repaired +5.2 / +0.2 ps, 17 over
    round 3  R38  routed  17 pins over, setup -20.4 ps, hold -0.3 ps; 1 net split;
                  6 cells added, 2 moved more than 5 um (8.1 um);
                  repaired setup +5.2 ps, hold -0.3 ps, 13 over

The first round's repair is R37's line for line until the join; its route,
every wire laid anew along the kept guides, ended with 0 violations. Of the
35 pins over after it (R37: 149), 13 are clock pins of the west sample leaf
``clknet_leaf_3_clk_regs`` at 40.1 to 41.4 ps (its BUFx16f driver) and 4
lie on the split net of the clock gates' SE pins; the data pins of the west
sample stage are no longer among them. The third round's split took that
SE net's buffer from BUFx4f to a larger size, and left only the 13 clock
pins, which no repair of data nets takes and which the threshold swap
mends (below). Its hold repair stopped at -0.3 ps (RSZ-0064) on
``sample_west_data[34]``'s input, in the flow's view, which checks FF hold
against the SS derate on the capture clock.

The second round's route with the unchanged wires kept (264 changed nets)
ended its detailed route with 0 violations, and the make's session then
returned a failing status with nothing more in its log; the recipe routed
the round again with every wire taken off (59 minutes, 1 violation left
after the last pass), and that session also returned a failing status after
its route. The same command as the recipe's first, run by hand with its
output kept, wrote ``eco2.odb`` and returned 0 (9.5 minutes, 0
violations). Why the make's two sessions failed was not found; no core and
no kernel message was left. The third round's route, with the wires kept,
ended with 0 violations under make.

2. The tree-layer stage, left out
=================================

The tree-layer stage stopped on the third round's database in its first
round's detailed route with DRT-1231, a pin with no access point
(``engine.grid[2].mac_col.command_s1[22]``'s SE pin, on a net whose wires
were kept), the trap that the ECO's kept-wire route meets too. The make was
then run with ``VT_SOURCE=eco3``, so that the threshold swap read the third
round's database; the layout has no tree-layer stage. The own clock report
therefore finds 25 of 168 trunk nets and 2 of 819 leaf nets off their
layers (R37, with the stage: 8 trunks, 0 leaves).

Trial S45, in scratch, ran the stage on the same database with a retry that
takes the wires off each net that DRT-1231 names and routes again
(``runs/s45/tree_layers_access_retry.patch``, against commit 2264549): the
retry passed the stop, but each round left 102 routing violations after
its 10 passes (5 tree nets still off their layers). Not taken; the patch
stays in ``runs/s45/`` outside the flow.

The threshold swap read 13 pins over the slew limit, the clock pins of the
west sample leaf, and swapped its driver to SLVT (0 over after it)::

    vt: routed   setup 1.3 ps, hold -0.0 ps, 13 pins over the slew limit
    vt: slew 1   setup 10.3 ps, hold -0.0 ps, 0 pins over the slew limit
    vt: 165 cells swapped to SLVT; SLVT share 5.8% (6537 of 111950 cells)

3. Sign-off and own checks
==========================

The first whole ``signoff run`` (8 jobs, ``--record``) failed only on the
open-items file: ``nothing fails under the pending row
canby_minv:electrical:slew/*/SS: remove the row``. With the row removed
(commit f6a3372), the second whole run (``runs/r38/signoff_excerpt.txt``)
ended::

    SIGNOFF PASS canby_minv: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

==============================  ==================  ==================
Check                           R37                 R38
==============================  ==================  ==================
sign-off verdict                FAIL, electrical    PASS, 28 passed
setup (sign-off, worst)         +10.1 ps            +10.3 ps
hold (sign-off, worst)          +9.6 ps             +11.2 ps
data-net slew, worst            102.1 ps SS,        67.7 ps SS, 60.8 TT,
                                118 pins over       62.4 FF; none over
static IR drop, VDD             15.6 mV             15.6 mV (2.23%)
routed wire                     636,128 um          6.3417e5 um
cell area                       15,784.1 um2        15,772 um2
power (workload, func, TT)      144.20 mW           144.07 mW
SLVT share                      6.0%                5.8%
==============================  ==================  ==================

The own checks (``runs/r38/own_checks_excerpt.txt``): scan shift, reset,
design targets, end-of-life timing, ports and views read-back pass;
clock-pin slew is met at every corner in both modes (worst 39.8 ps at SS,
37.8 at TT, 38.7 at FF, on the west sample leaf). The clock report fails on
three items: 25 trunk nets and 2 leaf nets off their layers (no tree-layer
stage), and clk's port registers at FF, 25.9 ps from the mean against
25 ps (23 of 1,201 beyond; 23.2 ps at SS, 24.5 at TT). Each is a row of
``signoff/pending``.
