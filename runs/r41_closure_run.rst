==========================================================================
R41 Clock-net slew: every pin of the clock nets within 40 ps
==========================================================================

R41 is ``make final`` of commit a1aab2e in a clean clone. Its build folder
held a copy of trial S60's synthesis, scan and placement, which are those of
the current commit (none of their inputs changed), so the make started at
the tree stage and redid every stage from there: tree, shift-mode hold,
global route, detailed route, clock ports, three ECO rounds, tree layers,
threshold swap, finish, GDS and views. It ran from 12:57 to 17:00 UTC
(4 h 3 min), the stages at the thread counts that the flow pins. The whole ``signoff run`` (8 jobs,
with ``--record``) and ``make -k own-checks`` then judged the result.

1. What changed
===============

The requirements hold clock nets to 40 ps, and the SDC sets
``set_max_transition -clock_path 40``. A run of commit 714502f from a clean
checkout read 267 pins over it at SS in ``func`` (worst 59.6 ps at
``clkbuf_leaf_226_clk_regs/A``), 32 at TT and 30 at FF, all on clock paths,
while the sign-off run passed and the own clock report judged only the
register and SRAM clock pins. Two causes:

- the tree stage sized trunks to 50 ps (``TRUNK_SLEW_PS``), a margin under
  the 75 ps data limit, not the clock limit;
- the timer applies the SDC's clock limit to no pin in the flow's
  sessions: on R41's clock-port database, extracted, with that limit set
  to 25 ps, ``report_check_types -max_slew`` listed data pins only (1,010
  of them, against 75 ps). The register and SRAM clock pins are held to
  40 ps by the graded Liberty views, which give every Liberty clock pin
  that limit, but a tree cell's input is a data pin to Liberty, judged
  against 75 ps. The threshold swap's slew rounds, which read that check,
  therefore never saw a slow trunk, and the whole sign-off run passed on
  R40.

The flow now reads every input pin of the CLOCK nets directly
(``clock_net_slews``, ``flow/backend_common.tcl``) and prints a line on
them after each step of the tree stage, after the clock-port stage and in
the threshold swap. The tree stage's trunk target is 32 ps, the clock
limit less a fifth. A slow trunk is mended one step a round, up to twelve
rounds a call and three calls (after the build, before the last hold
repair, after the leaf sizing): its driver's next size up (BUFx12f,
BUFx16f, BUFx24; ICGx1 to ICGx5, ICGx6p67DC, ICGx8DC for a clock gate),
else a twin for the far half of its loads, else a move towards its loads,
else a twin for the half beyond the loads' median; no point on a macro, a
twin under a clock gate beside its driver, none under a port. A clock port
over the target gets a BUFx24 chain from its pin, in the tree stage before
axi_clk is balanced against clk. The threshold swap gives the driver of a
clock net with a pin over 40 ps at SS its SLVT twin. The own clock report
judges the worst slew at every input pin of each tree net ("clock-net
slew") in both modes at SS, TT and FF.

2. Trials on the current placement (scratch)
============================================

S60 is ``make final`` of commit 7d65cb4 (the 32 ps target and the checks
above, with 7d65cb4's trunk twins only) from an empty build folder. Its
synthesis, scan and placement took 18 minutes, and R41 reuses them. Its
tree stage wrote a tree with 113 clock-net pins over 40 ps on its
estimate (worst 182.8 ps, at the out_pass clock gate's output, an ICGx1
loaded by three twins of its root), because the builder drives many trunks
from a BUFx16f, some trunks have every load far from the driver so that no
far-half twin splits them, and no twin may load a clock gate. Its route
was extracted (a session of its own, 7d65cb4's route database): of 825
tree-cell input pins, the extracted slew was 0.95 of the placement
estimate on average and 1.40 at most, and no pin at or under 32 ps on the
estimate read over 40 ps extracted. Its clock-port stage stopped on a
fault of its own (the tool adds a count to a buffer's given name, which
the stage then looked up); 49e9672 finds a new buffer by connectivity.

S61 ran the tree stage alone on S60's placement, as written at each step
(clock-net pins over 40 ps on the stage's estimate as it wrote its
database):

=====  ==========================================================  ===========
Trial  Tree stage                                                  Over 40 ps
=====  ==========================================================  ===========
S61a   sizes, far-half twins and moves (stopped by hand after the  33 after the
       first call: loads beyond a macro, trunks under clock        first call
       gates)
S61b   as S61a with median splits and no point on a macro          14, worst
                                                                   62.0 ps
S61c   as S61b, no twin under a clock gate                         25, worst
                                                                   54.6 ps
S61d   as S61b, a twin under a clock gate beside its driver        9, worst
       (49e9672)                                                   48.9 ps
S61e   S61d's database with its four ICGx5 gates as ICGx8DC        gate loads
       (a timing session, no stage)                                24.1 to
                                                                   33.1 ps
S61f   066d65f (ICGx6p67DC and ICGx8DC), six rounds a call;        3, worst
       R41's first start, stopped after the tree stage             56.5 ps
=====  ==========================================================  ===========

In S61f the last round of the third call twinned the net that feeds three
clock gates' CLK pins across the die, and no round was left to read the
twin's own net. a1aab2e allows twelve rounds a call.

3. R41 stages
=============

Tree stage (clock-net pins on its estimate at SS)::

    built tree           674 pins over 32 ps, 395 over 40 ps, worst 101.7 ps (clk's port net)
    clock ports          clk 101.7 ps: BUFx24 at its pin, its net 50.9 ps, a second BUFx24;
                         axi_clk 55.8 ps: BUFx24 at its pin
    after the first call 6 over 32 ps, 2 over 40 ps, worst 43.8 ps (12 rounds: 74, 38, ... 2 nets)
    written              10 over 32 ps, 0 over 40 ps, worst 34.4 ps (an SRAM clock pin)

The stage ended at -24.9 ps setup and -13.0 ps hold on its estimate, and
clk's port registers 0 to 66.0 ps after the mean at SS. Global route: no
overflow, -2.4 ps setup and +10.0 ps hold after its repair. The clock-port
stage found clk's and axi_clk's port nets at 21.8 and 22.5 ps and left
them. On the first ECO round's extraction of the clock-port database, 2
clock-net pins read over 40 ps at SS (43.1 ps at ``clock_twin_a_10_1/A``,
41.7 ps at ``clock_leaf_twin_10/A``) and 4 over 36 ps.

ECO rounds (each round's repair log; ``routed`` is the round's input on
its extraction)::

    round 1  routed 1,010 pins over, setup +5.0 ps; 711 cells added, 156 join a fence;
             repaired setup +10.9 ps, hold +1.2 ps, 0 over
    round 2  routed 59 pins over, setup -6.8 ps; 142 cells added;
             repaired setup +5.2 ps, hold +2.0 ps, 13 over
    round 3  routed 16 pins over, setup -0.5 ps; repaired setup +5.6 ps,
             hold +2.4 ps, 13 over

The 13 pins left are clock pins of the west sample leaf
``clknet_leaf_3_clk_regs`` (BUFx16f), up to 41.4 ps, against the 40 ps
that the graded Liberty gives every register clock pin, as on R39. Every
route of the stage ended with 0 violations.

Tree-layer stage (``runs/r41/tree_layers_report.txt``)::

    before:  31 tree nets off their layers, 57 pieces, 29.6 um
    round 1: 31 nets routed again; 0 routing violations left, 2 tree nets off their layers
    round 2: 2 trunks escalated; 0 routing violations left, 2 tree nets off their layers
    round 3: 2 trunks escalated; 0 routing violations left, 2 tree nets off their layers
    kept: round 3

The two left are trunks with one M3 piece each (2.66 um on
``clknet_5_14_0_clk_regs``, 2.34 um on ``clock_twin_net_a_2_2``).

Threshold swap::

    vt: routed   setup -10.7 ps, hold 1.3 ps, 13 pins over the slew limit
    vt: port registers, three rounds: latest port register 29.6, 27.9, 25.8 ps after the mean at FF; 40 swaps kept
    vt: setup 1  setup 10.4 ps, hold 2.9 ps, 0 pins over the slew limit
    vt: before the slew rounds: clock nets 1 pin over 40 ps, worst 43.9 ps on clock_twin_a_10_1/A
    vt: slew round 1, 1 swapped
    vt: after the slew rounds: clock nets 1 pin over 40 ps, worst 41.8 ps on clock_twin_a_10_1/A
    vt: 101 cells swapped to SLVT; SLVT share 6.1% (6893 of 113491 cells)

4. Sign-off and own checks
==========================

The whole ``signoff run`` ended ``SIGNOFF PASS canby_minv: 28 passed``
(``runs/r41/signoff_excerpt.txt``): setup +11.2 ps and hold +11.3 ps
worst, data-net slew 67.6, 63.3 and 65.3 ps at SS, TT and FF, static drop
2.23% on VDD and 2.13% on VSS, 146.5 mW, 6.3997e5 um of wire and
15,982 um2 of cells.

``make -k own-checks`` (``runs/r41/own_checks_excerpt.txt``): scan shift,
reset, design targets (SLVT 6.07%), end-of-life timing (func SS setup
+10.0 ps, FF hold +11.3 ps), ports and views read-back pass. The clock
report fails on four lines, three items:

- clock-net slew at SS in ``func`` and in ``shift``: 1 of 1,120 tree nets
  over 40 ps, 41.8 ps at ``clock_twin_a_10_1/A`` on
  ``clock_twin_net_b_4_0``; at TT 37.9 ps and at FF 38.5 ps, both within;
- clk's skew at SS, 91.4 ps against 80 ps (TT 72.9 ps, FF 65.7 ps): the
  earliest clock pin is in the out_pass clock gate's tree (285.6 ps), the
  latest the gram_input low register file's read clock (377.0 ps), mean
  330.5 ps. R40 read 61.7 ps at SS. The tree stage sized the out_pass,
  reciprocal and grid column 1 gates from ICGx1 to ICGx8DC and grid
  column 0's to ICGx6p67DC after the builder had balanced the tree, and
  moved and twinned trunks; it does not balance the arrivals again. The
  cause of the two ends was not traced further;
- 2 of 301 trunk nets off M6 and M7, as above.

Clock-pin slew (39.6, 37.7 and 38.5 ps at SS, TT and FF) and clk's port
registers (24.1, 23.8 and 24.5 ps from the mean) pass.

5. What R41 decided
===================

The clock-net slew at SS went from 267 pins over 40 ps (714502f) to one
at 41.8 ps, and TT and FF are within the limit. The tree stage's changes
cost clk's skew at SS 29.7 ps, past the 80 ps target, which the flow did
not guard; it stands open with the trunk layers and the one pin.
