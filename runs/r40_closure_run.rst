==========================================================================
R40 Tree-layer escalation and port-register swap on R39's ECO database
==========================================================================

R40 is ``make final`` of commit 2f604e2 in a clean clone whose ``build/``
is a copy of R39's build folder. Only the tree-layer stage's and the
threshold swap's inputs changed after R39, so the make redid the
tree-layer stage on R39's third ECO round's database (the same
``eco3.odb``) and every stage after it: swap, finish, GDS and views. It ran
from 09:02 to 10:30 UTC, the tree-layer stage on 8 threads as the flow pins it. The whole
``signoff run`` (8 jobs, with ``--record``) and ``make -k own-checks``
then judged the result. The layout is therefore R39's up to the ECO stage
(85,747 cells synthesized, the same tree, route and ECO rounds; R39's
record gives them) and new from the tree-layer stage on.

1. What changed in the flow
===========================

R39 left 5 of 168 clock trunk nets off M6 and M7 and clk's port registers
25.2 ps from the mean at FF. Reading those nets' wires and guides gave
three causes (``flow/tree_layers.py``, "Escalation"): a trunk whose own
global route runs on M4 and M5 (``clknet_5_16_0_clk_regs``, east of a
34-row bank), a trunk under a stretch of M6 crowded with signal nets (the
grid column 0 clock gate's root, 32 nets on M6 over 2.5 um), and trunks
whose loads a few microns apart the router joins on M2 or M3, which the
stage did not bar. The stage now escalates a trunk that a round leaves off
its layers: its long guides on M2 to M5 are lifted to M6 and M7, M2 to M5
are barred within 1 um of its pieces, and the signal nets on its M6 and M7
guides lose their wires and are routed again in the same round. It runs
three rounds.

The west sample stage's registers are clocked by leaves at the die's
south-west corner and arrived last. The threshold swap now reads clk's
arrival at every register clock pin at FF and gives the nearest buffer
above each port register more than 20 ps after the mean its SLVT twin, in
up to three rounds ahead of the setup rounds, with the hold guard reading
every register below a swapped buffer (``flow/vt_swap.tcl``).

2. Trials that decided the stage (scratch, on R40's first round)
================================================================

Each ran the escalated round alone on the database of the stage's first
round (six trunks off their layers), at 6 threads; none is in the flow.

=====  ============================================  ==========================================
Trial  Escalation                                    Result
=====  ============================================  ==========================================
S51    M2 to M5 barred within 4 um of every pin of   1,432 violations after the first pass,
       the six trunks, M6/M7 signal wires off, no    414 after the sixth, most end-of-line
       guide lifted                                  keep-outs against bars; stopped by hand
S52    S51's bars, guides lifted, no signal wire     the router stopped at once (DRT-0229, a
       taken off                                     cell-sized M4 guide left without its
                                                     long neighbour)
S53    S51 with the guides lifted and each pin       1,918 violations after the first pass;
       given a guide stack M1 to M7                  stopped by hand
S54    S53 with M2 to M5 barred within 1 um of the   every trunk on M6 and M7; two leaves
       pieces only                                   newly on M6 and two end-of-line
                                                     violations against M2 bars; not taken
S55    S54 with M2 and M3 also barred between pins   38 violations after the fourth pass;
       under 6 um apart                              stopped by hand
=====  ============================================  ==========================================

S54 decided commit 2f604e2: its bars, and a second route without the bars
where a round's only violations are against them. Two earlier makes of
R40 stopped in the stage's second round and were redone: at d4cb1a6 the
bars on M2 read one track pattern where M2 has seven (a Python error), and
at df34009 the lifted guides stopped the router with DRT-0229 (S52's
cause); each kept the first round, which is the same in every make.

3. Tree-layer stage
===================

::

    before:  28 tree nets off their layers, 57 pieces, 53.9 um
    round 1: 28 nets routed again; 0 violations, 6 tree nets off their layers
    round 2: 6 trunks escalated, 286 signal nets lose their wires,
             1 trunk's guides lifted; 0 violations, 4 tree nets off their layers
    round 3: 6 trunks escalated, 269 signal nets lose their wires;
             0 violations, 4 tree nets off their layers (62 pieces, against 50 in round 2)
    kept: round 3

The first round equals R39's (the same 6 nets and bars). The escalation
brought ``clknet_5_16_0_clk_regs`` and ``clknet_1_0_0_clk_regs`` onto
their layers. Four trunks stay off, all in the grid column 0 and
reciprocal clock gates' trees at x = 46 to 90 um, y = 72 to 96 um
(``runs/r40/tree_layers_report.txt``)::

    clknet_0_engine.grid[0].mac_col.datapath_gate.gated_clk    30 pieces, 29.8 um, longest M5 3.84 um
    clknet_3_1_0_engine.recip.datapath_gate.gated_clk           9 pieces, 13.1 um, longest M3 4.85 um
    clknet_3_6__leaf_engine.grid[0].mac_col.datapath_gate.gated_clk  1 piece, M3 2.66 um
    clknet_3_7__leaf_engine.grid[0].mac_col.datapath_gate.gated_clk  22 pieces, 20.6 um, longest M5 3.46 um

``clknet_3_6``'s M3 piece (x = 49.58 um, y = 72.58 to 75.26 um, from one
leaf buffer's input stack to the next) came back at the same place in
every round, though the bars of S54's form, recomputed on the first
round's database, cover its track from y = 73.69 to 74.83 um; in S54,
with the six trunks alone rerouted, the same net left its layers nowhere.
Why the flow's round routes it there was not found.

4. Threshold swap
=================

::

    vt: routed   setup -3.6 ps, hold 3.5 ps, 11 pins over the slew limit
    vt: port registers round 1, mean 198.0 ps at FF, latest port register 25.4 ps after it (sample_west_data[48]), 4 buffers over 20 ps
    vt: port registers round 1, 4 swapped, 0 swapped back
    vt: port registers round 2, latest 23.1 ps, 2 buffers; 1 swapped, 1 swapped back
    vt: port registers round 3, latest 23.2 ps, 1 buffer; 0 swapped
    vt: setup 1  setup 10.3 ps, hold 5.6 ps, 11 pins over the slew limit
    vt: slew 1   setup 10.3 ps, hold 5.6 ps, 0 pins over the slew limit
    vt: 227 cells swapped to SLVT; SLVT share 5.9% (6598 of 111947 cells)

The four leaf drivers of the west sample stage's latest registers took
SLVT. ``clkbuf_5_1_0_clk_regs`` above them was swapped back by the hold
guard in round 2 and refused in round 3. The stage's line after the first
port round repeats the routed figures, while the same four swaps read
-6.3 ps of setup in a session of their own on R39's tree-layer database;
the next line does show them. Why the timer lagged there was not found,
and the hold guard's reading after that round may lag in the same way;
sign-off's hold check passes on the result.

Trials on R39's databases (scratch, not in the flow):

- S57: ``clkbuf_5_1_0_clk_regs`` and the four leaf drivers set to SLVT
  by hand on R39's final database; the own clock report on R39's SPEF
  read the port registers within 20.8 ps at FF, 17.1 at SS and 15.8 at
  TT. It set the target of the swap's rounds.
- S56: the swap stage of commit 0bf29ae on R39's tree-layer database,
  then the own clock report on its extraction: 23.1 ps at FF, 19.7 at TT,
  17.2 at SS, as R40 then gave.

5. Sign-off and own checks
==========================

The whole ``signoff run`` (``runs/r40/signoff_excerpt.txt``) ended::

    SIGNOFF PASS canby_minv: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

==============================  ==================  ==================
Check                           R39                 R40
==============================  ==================  ==================
sign-off verdict                PASS, 28 passed     PASS, 28 passed
setup (sign-off, worst)         +10.6 ps            +10.7 ps
hold (sign-off, worst)          +10.3 ps            +9.9 ps
data-net slew, worst            67.6 ps SS, 63.4    69.1 ps SS, 63.4 TT,
                                TT, 65.9 FF         65.9 FF
static IR drop, VDD and VSS     2.23%, 2.10%        2.23%, 2.10%
routed wire                     6.3411e5 um         6.3416e5 um
cell area                       15,772 um2          15,772 um2
power (workload, func, TT)      144.07 mW           144.1 mW
SLVT share                      5.9% (191 swaps)    5.9% (227 swaps)
==============================  ==================  ==================

``make -k own-checks`` (``runs/r40/own_checks_excerpt.txt``) ran every
check; all pass but the clock report, which fails on one item: 4 of 168
trunk nets keep wire off M6 and M7. The clock report passes skew (clk
61.7 ps at SS, 47.6 at TT, 46.0 at FF), clk's port registers (within
17.2 ps of the mean at SS, 19.7 at TT, 23.1 at FF; R39 missed at FF with
25.2 ps), clock-pin slew at every corner in both modes (worst 39.6 ps at
SS, 37.7 at TT, 38.5 at FF) and every leaf net on M2 to M5. Scan shift,
reset, design targets, end-of-life timing (func SS setup +10.0 ps, FF
hold +9.8 ps), ports and the views' read-back (6 of 6 mode and corner
files within 1 ps) pass.

6. Trial S58: one remaining trunk alone
=======================================

On R40's tree-layer database, ``clknet_3_6__leaf`` of the grid column 0
gate was given the escalated bars of its piece (1,265 bars on M2 to M5)
and routed again alone, every other wire kept: 0 violations, and the net
left its layers nowhere. In the stage's second and third rounds the same
net, routed with 28 other tree nets and the signal nets freed from the
trunks' top guides, came back with the same M3 piece. Trial S59 (below)
routed the four left alone.

7. Trial S59: a fourth round with the trunks alone
==================================================

After S58, a fourth round was added to the stage that routes only the nets
still off their layers, each with every bar it has gathered, with every
other wire kept (``runs/s59/tree_layers_alone_round.patch``, which applies
to commit 2f604e2). ``make final`` of that form ran in a clone whose build
folder was a copy of R40's; its first three rounds repeated R40's line for
line, and the fourth routed the four trunks alone::

    round 4: 4 nets routed again alone, bars M2 5338, M3 6114, M4 5763, M5 10108
    round 4: 0 routing violations left, 4 tree nets off their layers, 57 pieces

The same four trunks stayed off, ``clknet_3_6`` with the same M3 piece. S58
had cleared it with only the bars of its current piece and the net routed
alone; the fourth round had the bars gathered over the earlier rounds (the
M4 and M5 bars along its guides among them) and routed four nets. Which
difference keeps it off was not found. The make was stopped after the
stage, and the fourth round is not in the flow.

8. Verdict
==========

R40 is the layout of the current commit. The whole sign-off run passes,
and clk's port registers now meet 25 ps at every corner, but the block is
not signed off: the own clock report fails on 4 trunk nets off M6 and M7
after four attempts at that item (R39's stage, trial S51's escalation,
R40's escalation and trial S59's fourth round). It stands in
``signoff/pending`` with its figure and what is known of its cause.
