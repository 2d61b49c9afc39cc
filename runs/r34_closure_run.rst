==========================================
R34 Closure run, tree nets on their layers
==========================================

R34 judges the tree-layer stage (``flow/tree_layers.py``, commits 8196731,
8b2479f): after the ECO stage, every clock tree net that the detailed
router took off its layers loses its wires and is routed again with every
other wire kept, while the layers it must not use are barred along its
path (``runs/s37_tree_layers.rst``).

R34 ran in R33's clone (a clean clone at commit 2691908, ``build/`` a link
to an empty folder at R33's start, an empty HOME), updated to commit
8b2479f, with ``make final`` (8 threads for the new stage). The stage stamps
hash their inputs' content: they found every stage up to the ECO stage's
second round unchanged and reran the tree-layer stage and every stage
after it (threshold swap, finish, GDS, views). It was judged by the whole
``signoff run`` (8 jobs, with ``--record``) and by ``make -k own-checks``.
A run of the same commits from an empty ``build/`` (R35) was started beside
it; see section 4.

1. The tree-layer stage
=======================

The stage's report (``runs/r34/tree_layers_report.txt``) lists what R33's
ECO database held: 17 tree nets off their layers, 42 pieces, 17.8 um (16
trunk nets and the leaf ``clknet_leaf_100_clk_regs``). One round, with bars
on M4 8,944, M5 10,558, M6 281 and M7 117 tracks, routed them again:

    tree_layers: round 1: 0 routing violations left, 0 tree nets off their
    layers, 0 pieces

The router's passes read 119, 77, 76, 10, 10 and 0 violations, as in trial
S37 on the same database; 43 nets' wires changed against ``eco2.odb``
(the 17, and 26 whose wires the router moved clear of a bar's end). The
stage took about 32 minutes: 12 for pin access and 17 for the route.

2. Sign-off and own checks
==========================

The whole ``signoff run`` ended (``runs/r34/signoff_excerpt.txt``)::

    SIGNOFF PASS canby_minv: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

``--record`` wrote ``runs/signoff.csv``, committed with R34's figures. A
second whole run on the same database at commit 0121c5c, which holds that
file, compared them (``runs/r34/signoff_check_excerpt.txt``)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS canby_minv: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults ``make -k own-checks`` passed
every check (scan shift, reset, clock report, design targets, end-of-life
timing, ports, views read-back).

==============================  ==================  ==================
Check                           R33                 R34
==============================  ==================  ==================
setup (sign-off, worst)         +6.9 ps             +9.7 ps (func SS;
                                                    TT +168.5, FF +233.1;
                                                    shift SS +843.4)
hold (sign-off, worst)          +10.8 ps            +10.6 ps (FF; TT
                                                    +18.6, SS +26.2)
data-net slew (sign-off)        0 pins over         0 pins over; worst
                                                    74.9 ps SS, 61.9 TT,
                                                    63.6 FF
static IR drop, VDD / VSS       2.23% / 2.10%       2.23% / 2.10%
routed wire (sign-off)          607,572 um          607,583 um
cell area; power (func, TT)     15,718.5 um2;       15,718.5 um2;
                                143.73 mW           143.73 mW
end-of-life timing (own)        func SS setup       func SS setup
                                +1.7 ps, FF hold    +1.7 ps, FF hold
                                +10.8 ps            +10.6 ps
clk skew, SS / TT / FF (own)    46.5 / 36.1 /       46.5 / 35.9 /
                                35.7 ps             35.5 ps
clk port registers (own)        18.5 / 20.3 /       18.4 / 20.3 /
                                21.7 ps             21.7 ps
axi_clk mean arrival after      5.8 / 4.0 / 3.5 ps  5.6 / 3.9 / 3.5 ps
clk's, SS / TT / FF (own)
clock-pin slew at TT            34.4 ps (own)       34.4 ps (own),
                                                    33.4 ps (sign-off)
trunk nets off M6 and M7        16 of 169, 17.3 um  0 of 169
leaf nets off M2 to M5          1 of 802 (0.5 um)   0 of 802
swap stage                      35 cells to SLVT    34 cells to SLVT
==============================  ==================  ==================

The clock report passes whole for the first time
(``runs/r34/clock_report_excerpt.txt``)::

    clock_report: pass  trunk wire on M6 and M7 only (0 of 169 trunk nets
    have wire elsewhere, 0 of them mixed; pin access within 1 um of a pin
    is allowed)
    clock_report: pass  leaf wire on M2 to M5 only (0 of 802 leaf nets have
    wire elsewhere)
    clock_report: PASS

The worst data-net slew at SS, 74.9 ps at the SE pin of grid[3]'s clock
gate, is within the 75 ps limit by 0.1 ps (R32: 71.7 ps). Its net
(``eco2_split_net_036206``, made by the ECO's second round) is not among
the 43 whose wires the stage changed; R33's figure for that pin was not
kept (R34's sign-off run wrote into the same folder), so whether it moved
was not read.

3. Cells
========

The stage adds and removes no cell: the swap stage counts 111,084 cells
besides taps, fill and macros, as on R33, with 5,893 SLVT (5.3%).

4. The run from an empty build folder (R35)
===========================================

R35 is ``make final`` in a clean clone started at commit 8196731 with
``build/`` empty and an empty HOME, updated to 8b2479f during global
placement and to 1a7a61e (the stage's log lines flushed) during the clock
tree stage, each before the first stage that reads what those commits
changed.
It was paused for 30 minutes while CI ran. When this record was written
(11:40 UTC) it had reached the hand-off views: its stage lines
(global-route repair, route and ECO violations, ECO slack lines) are the
same as R33's through the ECO stage's second round, and its tree-layer and
swap lines are R34's (17 nets barred, 0 left, 0 violations; 34 cells to
SLVT), in a different order only where 1a7a61e flushes the stage's lines.
Its sign-off run and own checks were not run.
