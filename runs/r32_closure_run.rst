===============================
R32 Closure run, leaves split
===============================

R32 judges commit a204b7a: the tree stage gives a leaf whose clock pins lie
on both sides of a macro a twin of its buffer for the side away from the
driver, fed from the same net (``split_macro_leaves`` in ``flow/cts.tcl``).
R31 had found the cause of the leaf nets on M6: each crosses a
register-file macro there, whose obstruction leaves M6 as the only
horizontal layer over it (``runs/r31_closure_run.rst``, section 3). R32 ran
in a clean clone beside the project's other folders, with ``build/`` a link
to an empty folder and an empty HOME: ``make final`` at commit a204b7a,
judged by the whole ``signoff run`` (8 jobs, with ``--record``) and by
``make -k own-checks``.

1. Stages
=========

==============================  ==================  ==================
Figure (flow)                   R31                 R32
==============================  ==================  ==================
leaves split at a macro         -                   21 (one twin each)
(tree stage)
trunk twins (tree stage)        17 + 5              18 + 8
root buffers on axi_clk;        12; 311.7 ps        15; 358.2 ps
its mean arrival at SS                              (clk 311.4 ps)
global route: setup / hold      -3.6 / +10.0 ps     -8.4 / +10.0 ps
after the repair rounds
sample bus in its M6 band       55.0% / 54.9%       54.8% / 54.6%
(global route / routed)
detailed route                  0 violations,       0 violations,
                                607,208 um,         607,894 um,
                                20 min 26 s         18 min 49 s
leaf nets with wire on M6 or    15 of 781, 164 um   1 of 802, 0.8 um
M7 (``route.odb``)
ECO round 1 (routed, setup /    -0.3 / -1.0 ps,     +3.2 / +5.6 ps,
hold, slew pins; after the      740 pins;           793 pins;
repairs)                        +5.9 / +7.9 ps,     +5.1 / +4.5 ps,
                                11 pins             16 pins
ECO round 1 route               21 min 29 s         21 min 49 s,
                                                    0 violations
ECO round 2 (routed; after the  -10.7 / +6.2 ps,    -2.1 / +4.6 ps,
repairs)                        18 pins;            13 pins;
                                +5.4 / +6.8 ps,     +5.1 / +6.6 ps,
                                9 pins              8 pins
ECO round 2 route               7 min 56 s          7 min 4 s (231 nets),
                                                    0 violations
swap stage                      +9.4 ps, 8 pins,    +5.7 ps, 8 pins,
                                25 cells to SLVT    30 cells to SLVT
==============================  ==================  ==================

The 8 pins that the flow counts after the swap are the SRAM clock pins
against the 40 ps clock limit at SS, as on R30 and R31; sign-off judges
clock-pin slew at TT.

2. Sign-off and own checks
==========================

The whole ``signoff run`` ended::

    SIGNOFF PASS canby_minv: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

``--record`` wrote the run's figures to ``runs/signoff.csv``, which is
committed with R32's figures. A second whole run on the same final
database, without ``--record``, in the clone at commit 3d5ad03, which holds
that file (6 jobs), compared the figures and ended
(``runs/r32/signoff_check_excerpt.txt``)::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS canby_minv: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

==============================  ==================  ==================
Check (sign-off)                R31                 R32
==============================  ==================  ==================
setup, func SS                  +6.3 ps             +5.7 ps (sequencer,
                                                    ``delayed[0][13]``
                                                    to
                                                    ``row_exponent_sum``)
setup, func TT / FF             +164.1 / +233.2 ps  +164.9 / +231.7 ps
setup, shift SS                 +879.2 ps           +843.3 ps
hold, FF / TT / SS              +11.3 / +19.0 /     +11.2 / +18.9 /
                                +21.5 ps            +25.1 ps
worst data slew, SS / TT / FF   70.8 / 59.7 /       71.7 / 64.4 /
(0 pins over 75 ps)             60.2 ps             66.5 ps
clk port registers, SS / TT /   17.6 / 19.0 /       17.9 / 19.2 /
FF (47.2 ps allowed)            20.2 ps             20.4 ps
clock-pin slew at TT            34.0 ps             33.1 ps
static IR drop, VDD / VSS       2.23% / 2.10%       2.23% / 2.10%
routed wire                     606,764 um          607,332 um
cell area                       15,701 um2          15,719 um2
power (func, TT)                143.46 mW           143.73 mW
==============================  ==================  ==================

==============================  ==================  ==================
Own check                       R31                 R32
==============================  ==================  ==================
end-of-life timing              PASS (func SS       PASS (func SS
                                setup +8.7 ps, FF   setup +1.4 ps, FF
                                hold +11.3 ps)      hold +11.2 ps)
clk skew, SS / TT / FF          44.9 / 35.4 /       45.8 / 36.1 /
                                35.6 ps             36.3 ps
clk port registers,             17.6 / 20.1 /       17.8 / 20.3 /
SS / TT / FF                    21.8 ps             22.0 ps
mean arrivals at SS, clk /      313.7 / 326.6 ps    314.4 / 374.7 ps
axi_clk
trunk nets off M6 and M7        15 of 165,          16 of 172,
                                15.5 um, longest    15.7 um, longest
                                3.97 um             3.97 um
leaf nets on M6                 18 of 781,          0 of 802
                                167.4 um
scan shift, reset, targets,     pass                pass
ports, SDC read-back
==============================  ==================  ==================

The leaf half of the clock report's layer check passes for the first time:
no leaf net has wire off M2 to M5 (``runs/r32/clock_report_excerpt.txt``).
The trunk half still fails on 16 of 172 trunk nets, in the jogs of 0.1 to
4 um that R31 left. The split is kept.

3. Weakness: axi_clk balanced late
==================================

The tree stage adds buffers at the root of axi_clk until its mean register
arrival at SS is within half a buffer of clk's, in rounds sized from the
stage delay measured so far. On R32 it added 15 buffers and left axi_clk's
mean arrival 46.8 ps after clk's at SS on the tree stage's estimate (R31:
12 buffers, 0.6 ps), and the routed block reads 60.3 ps at SS, 42.4 ps at
TT and 34.7 ps at FF (own clock report; R31: 12.9, 10.1 and 9.3 ps). The
loop adds buffers and never removes one, so a round that overshoots stays.
A scratch rerun of R32's tree stage with each round printed (S34, the
same inputs, stopped after the balancing) shows the cause: the first
buffer moved the mean arrival by 8.7 ps only, half of a chained buffer's
16 ps, so the first round reckoned 21.2 buffers missing and added 14
(70% of them), which overshot; the next round found nothing missing and
stopped. On R31 the first buffer read near a chained one's delay. On R32
a trunk twin sits on axi_clk's root net before the balancing
(``clknet_0_axi_clk`` at 50.1 ps), which R31 did not have. A loop that
sizes its first round from a chained buffer's delay, or takes buffers off
again after an overshoot, would mend it; neither is built or run. Sign-off passes
the crossings and the slack of both modes with it; the shift-mode setup of
the ``axi_rst_n`` input, timed by ``set_max_delay``, is 36 ps less than on
R31. The balancing is not changed in this run.

4. Cells added after synthesis
==============================

Synthesis gives 85,262 cells. The final database holds 111,085 cells
besides taps, fill and macros, 5,847 of them SLVT (5.26%), against R31's
110,981. The tree stage adds 21 leaf twins and 26 trunk twins (R31: 22
trunk twins) besides the tree itself and 15 root buffers on axi_clk (R31:
12); the first ECO round adds 476 cells (R31: 507) and the second 105
(R31: 110).
