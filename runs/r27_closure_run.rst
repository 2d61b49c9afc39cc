=============================
R27 Closure run
=============================

R27 is ``make final`` from a clean clone with ``build/`` empty (a link to an
empty folder) and an empty HOME, followed by the whole ``signoff run`` (at 4
jobs) and ``make -k own-checks``. It is the first whole run with M6 and M7
whole at global route (R27b) and with the ECO stage in the chain again
(R27a, R27d). Its tree is R26's: the trunk twins of the tree stage came
after it (R28).

1. Commits
==========

The clone started at commit ad672de, which holds the global-route change.
The ECO stage was written while the clone ran its first stages, and these
commits were pulled into it, each before the first stage that reads what it
changed; the stage inputs are hashed by content, so the final database is
the one that a clean clone of 1428c72 builds.

=========  ==============================================  ==================
Commit     Change                                          Pulled
=========  ==============================================  ==================
5f122b3    route stage: a comment only                     before global
                                                           route
c4a505b    ECO stage in the chain, route along kept        after detailed
           guides, setup repair with buffer removal        route
2dad55b    ECO: estimates read again after trunk twins     after the ECO
                                                           repair stopped
b1bfc11    ECO: trunk twins off (``ECO_TRUNK_TWINS``)      after the ECO
                                                           repair stopped
1428c72    ECO: repairs with no global route open,         after the ECO
           changed nets routed globally alone              repair stopped
=========  ==============================================  ==================

The first ``make final`` was stopped as its swap stage began, because make
had read ``ECO_STAGE = 0`` when it started; the next one ran the ECO stage.
That stage's repair session stopped three times before it ran through, and
each stop decided a change (section 3).

2. Stages up to the routed database
===================================

Placement and the tree stage equal R26's byte for byte (``place.odb``, the
tree stage's log). Global route equals trial R27b:

==============================  ==================
Figure                          R27
==============================  ==================
global-route wire               781,715 um, no overflow
setup after the repair rounds   -13.6 ps (flow)
hold after the repair rounds    +10.0 ps (flow)
detailed route                  0 violations after 7 iterations,
                                18 min 29 s at 10 threads
routed wire and vias            607,163 um, 1,088,146
sample bus in its M6 band       54.1% of 63,342 um (routed)
==============================  ==================

3. ECO stage
============

The repair session stopped three times:

- with the ECO's trunk twins (R27f), the slew repair stopped with EST-0104
  (inconsistent parasitics state): the twins were made in the database,
  which the timer's parasitics do not follow;
- with the estimates and the extraction read again after the twins, and
  then with the twins switched off, the first setup round stopped in its
  first buffer removal with GRT-0703 (no route segment reaches a pin
  position), with the router's incremental session open around the
  repairs.

It ran through once the repairs ran with no global route open and the
changed nets were routed globally alone after them::

    eco: routed   setup      0.6 ps, hold      0.6 ps
    eco: routed   735 pins over their slew limit
    eco: design   setup    -34.8 ps, hold    -13.4 ps
    eco: 1 detoured nets split
    eco: setup    setup      1.7 ps, hold    -13.4 ps
    eco: 523 cells added, 655 movable, 110505 held in place
    eco: repaired setup      1.7 ps, hold     10.0 ps
    eco: repaired 52 pins over their slew limit
    eco: 1262 nets changed or new lose their wires and guides

The global route of the 1,262 nets came to 18,951 um. The route session
took the wires off 110,888 signal nets and routed them along the kept
guides in 27 min 46 s at 8 threads (violations 27,872, 3,421, 1,975, 61,
2, 2, 0; 607,107 um, 1,092,209 vias). The swap stage then read::

    vt: routed   setup -0.1 ps, hold 6.6 ps, 65 pins over the slew limit
    vt: 79 cells swapped to SLVT
    vt: swapped  setup -0.1 ps, hold 6.6 ps, 41 pins over the slew limit

against R26's +10.0 ps and 693 pins after its swap. The repair could not
bring the sequencer's worst path (into
``engine.seq.decode[0].row_exponent_sum[7]``) to its 5 ps margin; every cell
on it is SLVT, and it pays 57 ps of the tree's skew between its launch and
capture leaves (R26c's path report).

The flow's own slew count after the swap lists nine nets: four clock trunks
(``clknet_4_8``, ``4_13``, ``4_10`` and ``4_12`` of ``clk_regs``, 75.5 to
84.7 ps at SS), four SRAM clock nets at 48 ps, and one branch of the scan
enable (``net22460``, 19 loads over 147 um, 96.2 ps at a clock gate's SE
pin), which the slew repair leaves because the func mode holds it constant.
The first are the cause of the tree twins (R28, design review F16), the last
of the wider split of commit 8e2e305.

4. Sign-off and own checks
==========================

The whole ``signoff run`` (4 jobs, 40 minutes) ended::

    SIGNOFF FAIL canby_minv (not signed off): 26 passed; failed: slack, record; open: electrical

==============================  ==================  ==================
Check (sign-off)                R26                 R27
==============================  ==================  ==================
setup, func SS                  +6.0 ps             -0.1 ps (one
                                                    endpoint, the
                                                    sequencer path)
setup, func TT / FF             +165.8 / +231.9 ps  +164.5 / +229.7 ps
setup, shift SS                 +874.4 ps           +841.8 ps
hold, FF / TT / SS              +2.5 / +14.3 /      +9.1 / +17.9 /
                                +15.1 ps            +17.8 ps
slew over 75 ps, SS / TT / FF   685 / 215 / 174     33 / 11 / 16
worst slew                      175 ps              96 ps (a clock
                                                    gate's SE pin)
routed wire                     636,450 um          607,107 um
cell area                       15,653 um2          15,712 um2
power (func, TT)                143.58 mW           143.29 mW
==============================  ==================  ==================

Every other check passed, DRC, LVS, routing and IR drop among them. The
record check failed on the wire length alone: 607,107 um against the
644,730 um of ``runs/signoff.csv``, more than 2% away, since M6 whole and
the ECO's route shortened the wire; the file is renewed from the next whole
run with ``--record``.

Own checks (``make -k own-checks``): scan shift, reset, design targets,
ports and the SDC read-back (6 of 6 files within 1 ps) pass. The clock
report fails on layers alone: 30 of 143 trunk nets with wire off M6 and M7
(R26: 37) and 19 of 781 leaf nets on M6 (R26: 16). Its timing figures pass
at every corner: skew 57.0, 46.4 and 42.6 ps at SS, TT and FF (R26: 54.6,
44.7, 44.9) and the clk port registers within 22.6, 22.6 and 23.6 ps of the
mean (R26: 24.2, 27.4, 29.1), so the shorter trunks beside the south row
brought the output registers back inside 25 ps. The end-of-life timing
report fails at func SS: -3.1 ps, 11 endpoints (one register to register,
ten ports).
