=============================
R30 Closure run
=============================

R30 is R28's chain with two ECO rounds, the second keeping the unchanged
nets' wires, and the wider split of nets that the repair cannot mend. It
ran in a clean clone beside the project's other folders, with ``build/``
a link to an empty folder and an empty HOME: first ``make route`` at
commit ca5148f, then ``make final`` at commit 4cb7dcb, which holds the two
rounds; 4cb7dcb changes only ``flow/eco.tcl``, ``flow/backend.mk`` and
``flow/config.mk``, which no stage before the ECO stage reads. The stage
inputs are hashed by content, so the final database is the one that a
clean clone of 4cb7dcb builds. Commit 5e1f474 (records, documents and the
removal of the electrical pending row) was pulled before sign-off. It was
judged by the whole ``signoff run`` with ``--record`` and by
``make -k own-checks``. Commit 019425e later gave the ECO stage one parser
of the violator report in place of two and took the slew limit from the
graded limit; its first round's repair session, rerun on R30's routed
database, gives R30's ``eco_grt.odb`` byte for byte and the same log lines.
The later sessions and stages were not rerun with it.

1. Stages
=========

``place.odb`` and ``route.odb`` equal R28's byte for byte, and ``eco.odb``,
``eco2.odb`` and ``final.odb`` equal those of the scratch trial S30
(``runs/s30_two_eco_rounds.rst``), which ran the same stage on R28's
routed database.

==============================  ==================  ==================
Figure (flow)                   R28                 R30
==============================  ==================  ==================
ECO round 1, on the extracted   -3.7 / -6.6 ps,     -3.7 / -6.6 ps,
wires (setup / hold / slew      659 pins            659 pins
pins)
nets split, round 1             3                   7
round 1 after the repairs       +6.5 / +6.6 ps,     +6.5 / +6.6 ps,
(estimates for changed nets)    11 pins             11 pins (8 of them
                                                    SRAM clock pins)
round 1 route (every wire off)  29 min 24 s,        23 min 18 s,
                                0 violations        0 violations
ECO round 2, on the extracted   not run             -13.3 / +7.4 ps,
wires                                               54 pins
round 2 after the repairs       not run             +5.8 / +7.4 ps,
                                                    9 pins (8 SRAM clock
                                                    pins, 1 SE pin on a
                                                    net just split)
round 2 route (276 nets,        not run             8 min 2 s,
111,684 wires kept)                                 0 violations
swap stage (setup, slew pins)   +5.8 ps, 27 pins    +12.5 ps, 8 pins
                                (fresh read)        (the SRAM clock pins
                                                    at SS)
cells swapped to SLVT           48                  4
==============================  ==================  ==================

The flow counts the SRAM clock pins against the 40 ps clock limit at SS
(47.2 to 47.6 ps); sign-off judges clock-pin slew at TT, where its worst
is 36.4 ps, and its data-slew items at every corner have no miss.

2. Sign-off and own checks
==========================

The whole ``signoff run`` (8 jobs, 17 minutes, with ``--record``) ended::

    SIGNOFF PASS canby_minv: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

``--record`` wrote the run's figures to ``runs/signoff.csv`` in place of
comparing them, so the record check reads not applicable in this run; the
file is committed with R30's figures (``runs/r30/signoff_excerpt.txt``).
A second whole run on the same final database, without ``--record``, in
the clone at commit cf851fb, which holds that file (6 jobs, 24 minutes,
beside a scratch route), compared the figures and ended
(``runs/r30/signoff_check_excerpt.txt``)::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS canby_minv: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

==============================  ==================  ==================
Check (sign-off)                R28                 R30
==============================  ==================  ==================
verdict                         OPEN (electrical)   PASS
setup, func SS                  +8.6 ps             +6.7 ps
                                                    (``smp_in_data[184]``)
setup, func TT / FF             +164.4 / +232.7 ps  +164.5 / +231.2 ps
setup, shift SS                 +874.9 ps           +874.9 ps
hold, FF / TT / SS              +9.7 / +17.9 /      +11.3 / +18.6 /
                                +22.7 ps            +25.6 ps
slew over 75 ps, SS / TT / FF   19 / 4 / 6          0 / 0 / 0
worst slew, SS / TT / FF        82.2 / 75.6 /       74.0 / 65.0 /
                                76.1 ps             67.1 ps
clk port registers, SS / TT /   18.2 / 19.3 / -     17.8 / 18.8 /
FF (47.2 ps allowed)                                19.9 ps
clock-pin slew at TT            35.4 ps             36.4 ps
static IR drop, VDD / VSS       2.22% / 2.09%       2.22% / 2.09%
routed wire                     607,085 um          607,040 um
cell area                       15,686 um2          15,699 um2
power (func, TT)                143.45 mW           143.47 mW
==============================  ==================  ==================

The worst data slew at SS, 74.0 ps at a clock gate's SE pin, is 1 ps
under the limit. DRC ran on the 72 of the die's 360 windows that the
command draws.

Own checks (``make -k own-checks``):

==============================  ==================  ==================
Own check                       R28                 R30
==============================  ==================  ==================
end-of-life timing              PASS (+10.9 ps,     PASS (func SS setup
                                +9.7 ps)            +11.8 ps, FF hold
                                                    +11.3 ps)
clk skew, SS / TT / FF          44.9 / 35.6 /       45.3 / 35.9 /
                                35.8 ps             35.4 ps
clk port registers,             18.2 / 20.4 /       17.6 / 19.8 /
SS / TT / FF                    21.9 ps             21.3 ps
trunk nets off M6 and M7        36 of 165           34 of 165
leaf nets on M6                 16 of 781           15 of 781
scan shift, reset, targets,     pass                pass
ports, SDC read-back
sample bus in its M6 band       54.1%               54.1%
==============================  ==================  ==================

The clock report fails on the layers alone (``runs/r30/clock_report_
excerpt.txt``); the sample-bus check, made at the route stage, keeps
54.1%. Both stay in ``signoff/pending``.

3. Cells added after synthesis
==============================

Synthesis gives 85,262 cells. The final database holds 110,970 cells
besides taps, fill and macros, 5,906 of them SLVT (5.32%), against R28's
110,857: the first ECO round adds a net 496 cells (R28: 492) and the
second 109.

4. Clock layers: the cause at global route
==========================================

Of the 180 um of trunk wire off M6 and M7 on S30's final database (the
same as R30's), 135 um in 123 of 140 segments lies under the 1.6 um M8
straps, which cover 30% of the die. Under each strap the grid's M5-to-M8
via stacks draw an M6 piece 0.054 um wide and 0.534 um tall at every M5
strap of the same net, every 4.32 um, and each piece cuts the horizontal
M6 tracks that it spans. The global router's two-dimensional stage sees
the capacity of all layers together, sends a trunk along such a row where
its pins lie, and the layer assignment then finds no M6 there and puts
the segment on M4 or M5 (R28's ``grt.odb``: a 16.5 um M4 guide of
``clknet_2_1_0_engine.grid[3]...`` in the row under the VSS strap at
y = 69.76 to 71.36 um, with M6 pieces at x = 128.5, 132.8, 137.1, 141.5
and 145.8 um). Trial S31 (scratch) held the stacks to three rows of cuts
instead of seven and rebuilt the block: 0 of 165 trunk nets have guides
off M6 and M7 at global route, against 6 of 165 on R30's ``grt.odb``, and
after detailed route 21 of 165 trunk nets keep 18.4 um of off-layer wire
in jogs of up to 4 um, against 35 nets and 178.6 um on R30's
``route.odb`` (``runs/s31_via_stack_rows.rst``). Its static VDD drop,
however, rose to 3.10% against the 3% limit (R30: 2.22%), so that cure is
not taken; a stack that keeps its cut area and leaves the M6 tracks open
is the next attempt. The leaf nets on M6 (15) are a separate cause.
