=============================
R31 Closure run, split stacks
=============================

R31 judges the grid of commit 28fb5b9: the core grid's M5-to-M8 via stacks
keep three rows of cuts (``PDN_CORE_STACK_ROWS``) and the macro grid's keep
seven (``PDN_MACRO_STACK_ROWS``). Trial S31 had shown that three rows
everywhere clear the clock trunks' off-layer guides but raise the static
VDD drop at the register files to 3.10% (``runs/s31_via_stack_rows.rst``).
R31 ran in a clean clone beside the project's other folders, with
``build/`` a link to an empty folder and an empty HOME: ``make final`` at
commit b79b013, which adds only a run record to 28fb5b9. It was judged by
the whole ``signoff run`` (5 jobs, with ``--record``) and by
``make -k own-checks``.

1. Stages
=========

Detailed placement ends at an HPWL of 507,690.6 um, as on R30.

==============================  ==================  ==================
Figure (flow)                   R30                 R31
==============================  ==================  ==================
global route: setup / hold      -2.0 / +10.0 ps     -3.6 / +10.0 ps
after the repair rounds
(before: -138.5 ps)
trunk nets with guides off M6   6 of 165            0 of 165
and M7 (own clock report on
``grt.odb``)
sample bus in its M6 band       54.1%               55.0%
(global route)
detailed route                  0 violations        0 violations,
                                                    607,208 um,
                                                    20 min 26 s
ECO round 1 (routed / after     -3.7 / -6.6 ps,     -0.3 / -1.0 ps,
repairs, setup / hold, slew     659 pins;           740 pins;
pins)                           +6.5 / +6.6 ps,     +5.9 / +7.9 ps,
                                11 pins             11 pins
ECO round 1 route               23 min 18 s         21 min 29 s,
                                                    0 violations
ECO round 2 (routed / after     -13.3 / +7.4 ps,    -10.7 / +6.2 ps,
repairs)                        54 pins;            18 pins;
                                +5.8 / +7.4 ps      +5.4 / +6.8 ps,
                                                    9 pins
ECO round 2 route               8 min 2 s           7 min 56 s
                                                    (254 nets),
                                                    0 violations
swap stage                      +12.5 ps, 8 pins,   +9.4 ps, 8 pins,
                                4 cells to SLVT     25 cells to SLVT
==============================  ==================  ==================

The 8 pins that the flow counts after the swap are the SRAM clock pins
(47.2 to 48.0 ps against the 40 ps clock limit at SS); sign-off judges
clock-pin slew at TT.

2. Sign-off and own checks
==========================

The whole ``signoff run`` ended::

    SIGNOFF PASS canby_minv: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

==============================  ==================  ==================
Check (sign-off)                R30                 R31
==============================  ==================  ==================
setup, func SS                  +6.7 ps             +6.3 ps
                                                    (``smp_in_data[82]``)
setup, func TT / FF             +164.5 / +231.2 ps  +164.1 / +233.2 ps
setup, shift SS                 +874.9 ps           +879.2 ps
hold, FF / TT / SS              +11.3 / +18.6 /     +11.3 / +19.0 /
                                +25.6 ps            +21.5 ps
worst data slew, SS / TT / FF   74.0 / 65.0 /       70.8 / 59.7 /
(0 pins over 75 ps)             67.1 ps             60.2 ps
clk port registers, SS / TT /   17.8 / 18.8 /       17.6 / 19.0 /
FF (47.2 ps allowed)            19.9 ps             20.2 ps
clock-pin slew at TT            36.4 ps             34.0 ps
static IR drop, VDD / VSS       2.22% / 2.09%       2.23% / 2.10%
routed wire                     607,040 um          606,764 um
cell area                       15,699 um2          15,701 um2
power (func, TT)                143.47 mW           143.46 mW
==============================  ==================  ==================

The macro grid keeps its seven rows, and the drop stays where R30 had it.

==============================  ==================  ==================
Own check                       R30                 R31
==============================  ==================  ==================
end-of-life timing              PASS (+11.8 ps,     PASS (func SS setup
                                +11.3 ps)           +8.7 ps, FF hold
                                                    +11.3 ps)
clk skew, SS / TT / FF          45.3 / 35.9 /       44.9 / 35.4 /
                                35.4 ps             35.6 ps
clk port registers,             17.6 / 19.8 /       17.6 / 20.1 /
SS / TT / FF                    21.3 ps             21.8 ps
trunk nets off M6 and M7        34 of 165           15 of 165, 15.5 um,
                                                    longest 3.97 um
leaf nets on M6                 15 of 781           18 of 781, 167.4 um,
                                                    longest 16.0 um
scan shift, reset, targets,     pass                pass
ports, SDC read-back
==============================  ==================  ==================

The grid is kept (commit 28fb5b9): the off-layer trunk wire falls from
178.6 um on 35 nets (R30's ``route.odb``) to 15.5 um on 15 nets of the
final database, in jogs of 0.1 to 4 um, and the drop does not move. The
clock report still fails on those jogs and on the leaf nets.

3. Leaf nets on M6: the cause
=============================

On R31's ``route.odb`` each of the 15 leaf nets that reach M6 does so in one
horizontal segment over a register-file macro, 8.4 to 8.9 um long, the
width of a 256x34 macro: 132 of their 164 um of M6 and M7 wire lies over
macros. The macros' obstruction takes M1 to M4, so the only horizontal
layer left over them is M6, and the tree builder's sink clusters hold
registers on both sides of the macro. Moving the leaf guides below M6
(S32) cannot help: held to M2 to M5, with every other net held as
special wiring (scratch trial on R31's ``route.odb``), the detailed router
routed the 15 nets through the macros on M4, and its report after the
first pass lists 66 shorts on M4 where they cross the macros. On R31's tree 21 leaves straddle a
macro. The split that follows from this is judged by R32
(``runs/r32_closure_run.rst``).
