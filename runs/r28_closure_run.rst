=============================
R28 Closure run
=============================

R28 is R27's chain with the tree stage's trunk twins and the wider split of
nets left over the slew limit in the ECO stage. It ran in a clean clone
with ``build/`` empty (a link to an empty folder) and an empty HOME: first
``make`` up to ``place.odb`` at commit b1bfc11, then ``make final`` at
commit f435b90, which holds the trunk twins. Commit 8e2e305 (the wider
split) was pulled while the detailed route ran, before the ECO stage
started. The stage inputs are hashed by content, so the final database is
the one that a clean clone of 8e2e305 builds. It was judged by the whole
``signoff run`` with ``--record`` and by ``make -k own-checks``. Commit
d302b8c later moved the twin procedure into ``flow/backend_common.tcl`` for
both stages; the tree stage rerun with it on R28's placement gave R28's
``cts.odb`` byte for byte. The later stages were not rerun with it.

1. Stages
=========

``place.odb`` equals R26's and R27's byte for byte.

==============================  ==================  ==================
Figure (flow)                   R27                 R28
==============================  ==================  ==================
trunk twins (tree stage)        none                17, then 5 before
                                                    the last hold repair
clk port registers at the       0 to 60.0 ps        0 to 51.4 ps
tree stage (estimate, SS)
setup / hold after the tree     +5.4 / +7.0 ps      -0.1 / +3.9 ps
stage (estimate)
global-route wire               781,715 um          781,931 um, no
                                                    overflow
setup / hold after the repair   -13.6 / +10.0 ps    -2.0 / +10.0 ps
rounds
detailed route                  18 min 29 s,        23 min 29 s,
                                0 violations        0 violations
sample bus in its M6 band       54.1% (routed)      54.1% (routed)
ECO, on the extracted wires     +0.6 / +0.6 ps,     -3.7 / -6.6 ps,
(setup / hold / slew pins)      735 pins            659 pins
ECO, after the repairs          +1.7 / +10.0 ps,    +6.5 / +6.6 ps,
(estimates for changed nets)    52 pins             11 pins
nets split by the ECO           1                   3
ECO route                       27 min 46 s         29 min 24 s,
                                                    0 violations
routed wire and vias            607,107 um,         607,084 um,
                                1,092,209           1,092,023
swap stage (fresh read of the   -0.1 ps, 41 pins    +5.8 ps, 27 pins
written database: setup, slew)
==============================  ==================  ==================

The swap stage's func session printed -387.8 ps of setup after its slew
round, which swapped 8 cells, and kept printing it to its end. The database
that its shift session wrote, read again with the same SDC and extraction
in a session of its own, times at +5.8 ps (worst
``sample_pipe.sample_west_data[184]``). The figure inside the func session
is not a property of the block, and its cause was not found.

2. Sign-off and own checks
==========================

The whole ``signoff run`` (8 jobs, 21 minutes, with ``--record``) ended::

    SIGNOFF OPEN canby_minv (not signed off): 27 passed; open: electrical

``--record`` wrote the run's figures to ``runs/signoff.csv`` in place of
comparing them, so the record check reads not applicable in this run; the
file is committed with R28's figures.

==============================  ==================  ==================
Check (sign-off)                R27                 R28
==============================  ==================  ==================
setup, func SS                  -0.1 ps             +8.6 ps
                                                    (``smp_in_data[184]``)
setup, func TT / FF             +164.5 / +229.7 ps  +164.4 / +232.7 ps
setup, shift SS                 +841.8 ps           +874.9 ps
hold, FF / TT / SS              +9.1 / +17.9 /      +9.7 / +17.9 /
                                +17.8 ps            +22.7 ps
slew over 75 ps, SS / TT / FF   33 / 11 / 16        19 / 4 / 6
worst slew                      96 ps               82.2 ps
clk port registers, SS / TT     not read            18.2 / 19.3 ps
(sign-off, 47.2 ps allowed)
clock-pin slew at TT            not read            35.4 ps
static IR drop, VDD / VSS       not read            2.22% / 2.09%
routed wire                     607,107 um          607,085 um
cell area                       15,712 um2          15,686 um2
power (func, TT)                143.29 mW           143.45 mW
==============================  ==================  ==================

Every other check passed: DRC, LVS, routing, IR drop, equivalence, the
gate-level and RTL benches, coverage and mutants among them. Slack passes
in both modes at every corner, now with the ECO stage in the chain.

Of the 19 slew pins at SS, 18 are loads of one net (``net9215``, 33 loads
in a 9 x 5 um box, a BUFx6f that an INVx1 drives) and one is the end of a
60 um two-pin net along the south row (``net10220``, a BUFx3). The ECO's
slew repair left 11 pins over on its estimates, and the stage runs one
round; a second round on R28's swapped database (R29a, a scratch trial)
took the flow's count from 27 to 9 pins with setup kept.

Own checks (``make -k own-checks``):

==============================  ==================  ==================
Own check                       R27                 R28
==============================  ==================  ==================
end-of-life timing              FAIL (-3.1 ps,      PASS (func SS setup
                                11 endpoints)       +10.9 ps, FF hold
                                                    +9.7 ps)
clk skew, SS / TT / FF          57.0 / 46.4 /       44.9 / 35.6 /
                                42.6 ps             35.8 ps
clk port registers,             22.6 / 22.6 /       18.2 / 20.4 /
SS / TT / FF                    23.6 ps             21.9 ps
trunk nets off M6 and M7        30 of 143           36 of 165
leaf nets on M6                 19 of 781           16 of 781
scan shift, reset, targets,     pass                pass
ports, SDC read-back
==============================  ==================  ==================

The clock report fails on the layers alone. The twins add 22 trunk nets,
and the twin net ``clock_twin_net_a_0_5`` has 12.7 um of M5 beside the
south row. Skew at SS is under the 50 ps aim for the first time.

3. Cells added after synthesis
==============================

Synthesis gives 85,262 cells. The final database holds 110,857 cells
besides taps, fill and macros, 5,930 of them SLVT (5.35%); the difference
is the scan_en tree and port buffers, the clock tree with its 22 twins, the
repairs of placement, tree and global-route stages with their hold cells,
and the ECO stage's net 492 cells.
