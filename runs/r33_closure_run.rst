==========================================
R33 Closure run, axi_clk balanced
==========================================

R33 judges commit 2691908: the tree stage balances axi_clk's root buffers
from the delay of a buffer in the chain, measured from the second buffer on,
in place of the average over all buffers so far, which on R32 let the first
buffer's short delay (8.7 against 16 ps) size a round of 14 and overshoot
(``runs/r32_closure_run.rst``, section 3). R33 ran in a clean clone beside
the project's other folders, with ``build/`` a link to an empty folder and
an empty HOME: ``make final`` at commit 2691908 (8 threads, 4 h 15 min,
beside two scratch trials), judged by the whole ``signoff run`` (8 jobs,
with ``--record``) and by ``make -k own-checks``.

1. Stages
=========

==============================  ==================  ==================
Figure (flow)                   R32                 R33
==============================  ==================  ==================
root buffers on axi_clk;        15; 358.2 ps        12; 308.8 ps
its mean arrival at SS (tree    (clk 311.4 ps)      (clk 311.4 ps)
stage estimate)
stage delay used                16.0 ps (average)   16.5 ps (chained)
sample bus in its M6 band       54.8% / 54.6%       54.8% / 54.6%
(global route / routed)
detailed route                  607,894 um,         607,858 um,
                                0 violations        0 violations
ECO round 1 (after repairs)     +5.1 / +4.5 ps      +5.4 / +5.8 ps
ECO round 2 (after repairs)     +5.1 / +6.6 ps      +7.1 / +5.1 ps,
                                                    0 violations
swap stage                      30 cells to SLVT    35 cells to SLVT
==============================  ==================  ==================

The balancing printed: 118.9 ps bare, 127.6 ps with one root buffer, 144.1
ps with two, then one round to 12 buffers at 16.5 ps a stage.

2. Sign-off and own checks
==========================

The whole ``signoff run`` ended (``runs/r33/signoff_excerpt.txt``)::

    SIGNOFF PASS canby_minv: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

``--record`` wrote ``runs/signoff.csv``, committed with R33's figures; a
second run that compares them was not made.

==============================  ==================  ==================
Check                           R32                 R33
==============================  ==================  ==================
setup (sign-off, worst)         +5.7 ps             +6.9 ps
hold (sign-off, worst)          +11.2 ps            +10.8 ps
static IR drop, VDD / VSS       2.23% / 2.10%       2.23% / 2.10%
                                                    (15.6 / 14.7 mV)
routed wire (sign-off)          607,332 um          607,572 um
cell area                       15,719 um2          15,718.5 um2
power (func, TT)                143.73 mW           143.73 mW
end-of-life timing (own)        func SS setup       func SS setup
                                +1.4 ps, FF hold    +1.7 ps, FF hold
                                +11.2 ps            +10.8 ps
clk skew, SS / TT / FF (own)    45.8 / 36.1 /       46.5 / 36.1 /
                                36.3 ps             35.7 ps
clk port registers (own)        17.8 / 20.3 /       18.5 / 20.3 /
                                22.0 ps             21.7 ps
mean arrivals at SS, clk /      314.4 / 374.7 ps,   314.1 / 319.9 ps,
axi_clk (own)                   60.3 ps apart       5.8 ps apart
                                (TT 42.4, FF 34.7)  (TT 4.0, FF 3.5)
clock-pin slew at TT (own)      33.8 ps             34.4 ps
trunk nets off M6 and M7        16 of 172,          16 of 169,
                                15.7 um, longest    17.3 um, longest
                                3.97 um             3.97 um
leaf nets on M6                 0 of 802            1 of 802 (0.5 um)
scan shift, reset, targets,     pass                pass
ports, SDC read-back
==============================  ==================  ==================

The balancing is mended: axi_clk's mean arrival is within 6 ps of clk's
at every corner. The clock report's layer check still fails, on
16 trunk nets (the jogs of S35 and S36, ``runs/s35_s36_trunks_first.rst``)
and on one leaf net, ``clknet_leaf_100_clk_regs``, with 0.5 um on M6; why
that leaf reaches M6 was not read. The sample band is unchanged.

3. Cells added after synthesis
==============================

Synthesis gives 85,262 cells; the swap stage counts 111,084 cells besides
taps, fill and macros, 5,894 of them SLVT (5.3%). Three fewer root
buffers than R32 on axi_clk; the rest of the count was not broken down for
this run.
