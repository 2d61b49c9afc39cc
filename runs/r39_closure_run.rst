==========================================================
R39 The current commit's make final from an empty build
==========================================================

R39 is ``make final`` of commit a471423 in a clean clone, with ``build/`` a
link to an empty folder and an empty HOME, on a freshly installed machine
(the one that built R38 was replaced, and R38's build folder with it). The
flow is that of the current commit: the commits after a471423 change only
run records and documents. The make ran from 00:30 to 05:04 (4 h 34 min)
without a stop; the whole ``signoff run`` (8 jobs, with ``--record``) and
``make -k own-checks`` then judged the result.

Unlike R38, R39 runs every ECO round at the same commit and runs the
tree-layer stage.

1. Stages to the ECO stage
==========================

Synthesis, scan, placement, the tree and the route gave 85,747 cells
synthesized, 27 leaves split or moved at a macro, clk's port net at
101.6 ps on the placement estimate and 43.8 ps after the clock-port
stage's BUFx24, and 49.6% of the sample bus's routed wire on M6 in its
band, each as in R37's record, and 14,137 scan flops in 8 chains.

2. ECO rounds
=============

Each round's repair log (``routed`` is the round's input on its
extraction; ``repaired`` is after legalization, on the estimate for the
changed nets)::

    round 1  routed 956 pins over, setup +0.2 ps; 647 cells added, 110 join a fence;
             88 moved more than 5 um (17.7 um); repaired setup +5.8 ps, hold +0.6 ps
    round 2  routed 37 pins over, setup -11.7 ps; 4 nets split; 96 cells added,
             18 join a fence; 10 moved more than 5 um (10.6 um);
             repaired setup +5.9 ps, hold -0.6 ps, 13 over
    round 3  routed 11 pins over, setup -23.3 ps; 3 cells added;
             repaired setup +5.2 ps, hold -0.5 ps, 11 over

The first round is R38's line for line. The second round's input differs
from R38's (37 pins over against 35), and so does every later figure. The
pins left over after the third round are clock pins of the west sample
leaf ``clknet_leaf_3_clk_regs`` (BUFx16f driver), which no data-net repair
takes. Every route of the stage ended with 0 violations, and the second
round's make session returned 0 (R38's two returned a failing status).

3. Tree-layer stage
===================

The stage found 28 tree nets off their layers on the third round's
database (57 pieces, 53.9 um) and routed them again in two rounds, both
taken; the router met no DRT-1231 on this database::

    round 1: 28 nets routed again; 0 routing violations left, 6 tree nets off their layers
    round 2: 29 nets routed again; 0 routing violations left, 5 tree nets off their layers
    kept: round 2

The five left are trunks: three of the grid column 0 clock gate's tree,
one of the reciprocal's and ``clknet_5_16_0_clk_regs``
(``runs/r39/tree_layers_report.txt``).

4. Threshold swap
=================

::

    vt: routed   setup -4.6 ps, hold 4.4 ps, 11 pins over the slew limit
    vt: setup 1  setup 10.2 ps, hold 4.4 ps, 11 pins over the slew limit
    vt: slew 1   setup 10.2 ps, hold 4.4 ps, 0 pins over the slew limit
    vt: 191 cells swapped to SLVT; SLVT share 5.9% (6562 of 111947 cells)

The slew round swapped the west sample leaf's driver to SLVT.

5. Trial S50: S49's script on R39's database
=============================================

``runs/s49/tree_layers_unbarred.patch`` (the access retry and a route
without the bars, one round) ran in a scratch clone on a copy of R39's
build folder, at 6 threads. With no DRT-1231 and no violation left, neither
of its additions ran, and its output database equals R39's first-round
database byte for byte (``cmp``), so the stage's first round gives the same
result at 6 and at 8 threads. S50 decides nothing about the patch, which
stays outside the flow.

6. Sign-off and own checks
==========================

The whole ``signoff run`` (``runs/r39/signoff_excerpt.txt``) ended::

    SIGNOFF PASS canby_minv: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

==============================  ==================  ==================
Check                           R38                 R39
==============================  ==================  ==================
sign-off verdict                PASS, 28 passed     PASS, 28 passed
setup (sign-off, worst)         +10.3 ps            +10.6 ps
hold (sign-off, worst)          +11.2 ps            +10.3 ps
data-net slew, worst            67.7 ps SS, 60.8    67.6 ps SS, 63.4 TT,
                                TT, 62.4 FF         65.9 FF
static IR drop, VDD and VSS     2.23%, 2.10%        2.23%, 2.10%
routed wire                     6.3417e5 um         6.3411e5 um
cell area                       15,772 um2          15,772 um2
power (workload, func, TT)      144.07 mW           144.07 mW
SLVT share                      5.8%                5.9%
==============================  ==================  ==================

The own clock report (``runs/r39/own_checks_excerpt.txt``) passes skew
(clk 61.8 ps at SS, 49.9 at TT, 48.1 at FF), clock-pin slew at every
corner in both modes (worst 39.6 ps at SS, 37.7 at TT, 38.5 at FF, on the
west sample leaf) and every leaf net on M2 to M5, and fails on two items:
5 of 168 trunk nets keep wire off M6 and M7, and clk's port registers at
FF lie within 25.2 ps of the mean against 25 ps (7 of 1,201 beyond; 22.3
ps at SS, 23.7 at TT). Each is a row of ``signoff/pending``.
Scan shift, reset, design targets, end-of-life timing (func SS setup
+10.6 ps, FF hold +7.5 ps), ports and the views' read-back (6 of 6 mode
and corner files within 1 ps) pass. ``make -k own-checks`` ran every
check in turn; the clock report, end-of-life timing, targets, ports and
views were also run alone beside it, to read their figures sooner, and
gave the same verdicts.
