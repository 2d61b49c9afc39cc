=============================
R24 Second closure run
=============================

The second closure run was started as the release run: ``make signoff``
from a clean clone with ``build/`` empty. It did not get there in one
piece. Each attempt below started from a clean clone of the commit named,
except R24d, which went on in R24c's build folder after a fix, with every
stage before the tree stage reused unchanged (their inputs' hashes did not
change). Threads are the flow's own (8 for placement, 6 for the tree and
reports, 10 for routing). No v1.0 release run was made.

1. Fixes put into the run
=========================

Each fix answers a cause found in R18 or in the trials R21 to R23.

=====================================  ============================================
Fix                                    Cause
=====================================  ============================================
a tie cell for each constant pin       one tie net reached 64 register-file pins
(placement)                            at 2.04 ns of slew (R18 electrical check)
slew and capacitance repaired with     routed nets read over 75 ps at 10,430 pins
20% in hand at placement and in the    at SS where placement had repaired them on
tree stage                             estimates (R18)
hold cells and input-port buffers      the tree stage's hold chains sat outside
join the fence of their loads before   the fenced sample registers, 415 port
every legalization                     paths missed setup (R18)
setup and hold repaired on             the ECO's detailed route crashes (R18,
global-route parasitics, in two        R21); global route read -157.8 ps (R18)
rounds, before detailed routing
M8 straps every 7.2 um (R24a, R24b     static drop 3.28% (R18, R20); withdrawn,
only)                                  see below
delivered-SDC slack comparison as an   the view check stopped ``make views`` and
own check, worst over all path groups  compared the first path group only
=====================================  ============================================

2. Attempts
===========

R24a, commit df90084, M8 pitch 7.2 um. The sample band skips the tracks
under M8 straps, so it and the sample fences grew to 37 um in height.
Global placement diverged in the west fence::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
    increasing relative to minimum, and the HPWL has significantly worsened.

R24b, commit 4846a68, the same with the placer's step factor at 1.03: the
same divergence, at iteration 420. The grid went back to 14.4 um (commit
d3a715a); the drop stays open.

R24c, started at commit d3a715a; commits c0c918e and bdae72b (the
global-route repair; no stage before global route reads them) were pulled
into the clone before its global-route stage began. Placement added 13 TIELO
and 256 TIEHI cells and 7,071 buffers in 3,376 nets for the slew margin.
The tree stage joined 2,518 buffers to fences at its first legalization:
the join took every data buffer whose loads lay in one fence, chains
included, and so drew the sample bus's repeater chains into the 14 um east
fence. Global route then overflowed there (5,680 in all; 508 congested
tiles, 485 of them at x 200 to 230 um, y 0 to 40 um) and the stage
stopped::

    M4   785141  263313  33.54%   26 /  1 / 1424
    M6   617308   89461  14.49%   21 /  1 / 1539
    Total                          64 / 49 / 5680
    [ERROR GRT-0116] Global routing finished with congestion.

R24d, commit 828e2f1: fence joining takes hold cells and input-port
buffers only (257 and 586 at the first two legalizations).

3. R24d through global route
============================

=========================================  ==================================
Stage (estimates at SS and FF)             Figure
=========================================  ==================================
placement: ties, slew-margin repair        13 TIELO, 256 TIEHI; 4,019 slew
                                           misses at 80% of the limit, 7,071
                                           buffers in 3,376 nets
tree: slew-margin repair                   117 nets, 277 buffers
tree: fence joins                          257 input buffers, then 586 hold
                                           cells
tree: clk port registers from the mean     0.0 to 51.2 ps as built, 0.0 to
                                           46.0 ps after repair (R18's tree:
                                           0.0 to 53.0 ps)
tree: worst slack                          setup +5.1 ps, hold +5.3 ps
shift hold                                 90 endpoints, 46 cells, hold
                                           -46.2 to +10.0 ps
global route                               824,718 um, no overflow (M2
                                           49.8%, M6 19.9%, M7 2.3%)
after global route                         setup -192.3 ps, hold -2.6 ps
repair round 1                             866 failing endpoints, 86
                                           repaired, 783 cells resized, 221
                                           cells added; setup +4.7 ps, hold
                                           +8.6 ps
repair round 2 (hold)                      nothing to repair
global-route report, clk skew              35.3 ps SS, 32.0 ps FF
global-route report, worst slack           setup +4.7 ps SS; hold +21.9 ps SS,
                                           +9.5 ps FF
=========================================  ==================================

4. R24d routed and finished
===========================

Detailed routing converged to no violation (28,341 at the first
iteration), 644,731 um of wire and 1,104,122 vias. The routed sample bus
keeps 25.5% of its wire on M6 in its band (22,266 of 87,384 um).

The stage report on ``final.odb`` (``make .../final_report_func.txt``,
extraction written and read back for SS and FF, SDC read after it):

=========  ======  ===========  ===========  ==========  ==========
clock      corner  setup WNS    setup TNS    hold WNS    skew
=========  ======  ===========  ===========  ==========  ==========
clk        SS      -13.5 ps     -13.5 ps     +22.1 ps    35.5 ps
clk        FF      +213.4 ps    0            +5.6 ps     35.1 ps
axi_clk    SS      +256.0 ps    0            +32.2 ps    11.2 ps
axi_clk    FF      +536.8 ps    0            +6.1 ps     10.4 ps
=========  ======  ===========  ===========  ==========  ==========

The skew figures count flip-flop sinks only. The one failing endpoint::

    engine.out_pass.issue_row[0][8]$_DFF_P_/CLK      310.5 (launch clock)
    ... eight buffers of the row-register fan-out ...
    _145816_/Y (AO21x1_ASAP7_75t_R)   12.4 fF  197.3 ps slew  115.4 ps
    engine.out_pass.element_data[0][28]$_DFFE_PP_/D   1154.0 arrival
    capture clock 253.7, uncertainty 30.0, setup 26.3   1140.4 required
    slack -13.5 ps

The AO21x1 drives a routed wire that global route estimated shorter; a
post-route repair would upsize it or swap its threshold flavour, which
needs no new wire. The whole ``signoff run`` on R24d was started from
``make signoff``; its result is not in this record.

5. R24d sign-off and own checks
===============================

``make signoff`` went on from the views to the whole ``signoff run`` (both
modes, SS, TT and FF, 8 jobs, 44 minutes) and ``make -k own-checks``, the
latter started beside it. In the clone that ran it the sign-off command
found no locked copy to compare against, so the lock check read N/A; the
locked limits file is unchanged. Verdict::

    SIGNOFF FAIL canby_minv (not signed off): 23 passed; failed: clocks,
    record; open: ir, slack, electrical; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults

=====================  ==================================================
Check                  R24d
=====================  ==================================================
slack                  35 of 36 items: setup/func/SS -13.5 ps at 1 of
                       28,946 endpoints; every hold item passes
                       (hold_slack +8.6 ps)
electrical             slew over 75 ps at 1,302 pins SS, 356 TT, 254 FF
                       (R18: 10,430, 2,781); worst wire25558/A 314 ps SS
clocks                 16 of 17 items: every tree, port-skew and clock-slew
                       item passes; the pending row had nothing under it
ir                     VDD 3.278% (22.9 mV), VSS 3.090% (21.6 mV)
drc, lvs, routing      pass
record                 figures differ from R18's recorded ones: cell area
                       15,643 um2, setup -0.0135 ns, hold +0.0086 ns, wire
                       644,730 um
others                 size, structure, placement, design, crossings,
                       equiv, bench, grid, coverage, macros, parasitics,
                       corners, power (143.96 mW), gatesim, mutants, rtl,
                       exceptions, constrained, sdc, goals pass
=====================  ==================================================

Own checks: scan shift simulation, reset check, design targets and port
check pass. The clock report fails on layers only (33 of 141 trunk nets
with wire off M6 and M7, leaf nets with up to 34.1 um on M6); its skew
(49.0 ps SS, 42.7 TT, 40.5 FF with SRAM pins) and port registers (within
18.0, 19.5 and 22.0 ps) pass (excerpt in ``runs/r24d/``). The end-of-life
timing report fails on the one setup endpoint (``runs/r24d/eol_timing.txt``,
written whole by ``scripts/own/eol_timing_report.py``). The new read-back
check fails: delivered SDCs read back up to 4.8 ps from the project SDC's
worst port slacks in func at SS, TT and FF and in shift at SS.

The pending list was rewritten from this run (commit f984340): the clocks
row removed, the others with R24d's figures.

A second whole run on the same database with the rewritten list and
``--record`` (47 minutes) ended::

    SIGNOFF OPEN canby_minv (not signed off): 24 passed; open: ir, slack,
    electrical; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record

and wrote ``runs/signoff.csv`` (cell area 15,643.3 um2, setup -0.013548 ns,
hold +0.008562 ns, power 143.958 mW, wire 644,732 um).
