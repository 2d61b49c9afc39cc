==================================================
R37 Current RTL and flow, from an empty build folder
==================================================

R37 is ``make final`` of the current RTL (the column aligner's left range
of 19, commit e677271) and flow in a clean clone, with ``build/`` a link to
an empty folder and an empty HOME. It started at commit f57ddf8 and took
two commits while it ran, each before the first stage that reads what it
changed:

=========  ============================================  ====================
Commit     Change                                        Taken
=========  ============================================  ====================
df1b780    the tree stage moves a leaf buffer whose      before the tree
           clock pins all lie beyond a macro, and looks  stage (which was
           at a leaf again after each split              stopped and rerun)
08c2ba0    the tree-layer stage's leaf guide box and     before the
           the violation mend                            tree-layer stage
=========  ============================================  ====================

The clone's flow is that of commit 3c7d67c except the tree-layer stage,
whose mend 3c7d67c drops. R37's round routes left no violation, so the mend
never ran and the stage did what 3c7d67c's does; only its report lines
differ. The whole ``signoff run`` (8 jobs, with ``--record``) and
``make -k own-checks`` judged the result.

1. Stages
=========

The tree stage moved the buffer of the axi_clk leaf that R36 kept across
a 256x34 bank, then split the leaf at the input register file::

    cts: leaf clknet_4_1__leaf_axi_clk crosses engine.banks\[4\].sram.macro,
      its buffer clkbuf_4_1__f_axi_clk moves to its 4 clock pins
    cts: leaf clknet_4_1__leaf_axi_clk crosses gram_input.slot_memory_high.macro,
      2 of 4 clock pins to clock_leaf_twin_25
    cts: 27 leaves split or moved at a macro

The stages up to the ECO stage gave R36's figures within a few units:

==============================  ==================  ==================
Figure (flow)                   R36                 R37
==============================  ==================  ==================
cells synthesized               85,747              85,747
global route overflow           0                   0
sample bus in its M6 band       49.6% / 49.6%       49.6% / 49.6%
(global route / routed)
detailed route                  635,482 um, 0       635,385 um, 0
                                violations          violations
clk port net (clock-port        101.6 ps, 43.8 ps   101.6 ps, 43.8 ps
stage), before / after buffer
second ECO round, after repair  setup +5.8 ps,      setup +5.0 ps,
                                hold +0.4 ps        hold +0.5 ps
==============================  ==================  ==================

The first ECO round's route kept one M6 spacing to a VDD via pad at
(107.60, 21.66) from its 10th pass to its 40th, the box that R36's routes
could not clear (``runs/r36_closure_run.rst``), and ended with none. The
second round's route ended with none.

The tree-layer stage found 29 tree nets off their layers (61 pieces,
50.1 um) and routed them again in two rounds, each with no routing
violation left, but 8 trunk nets kept wire off M6 and M7::

    tree_layers: round 1: 0 routing violations left, 8 tree nets off their layers, 89 pieces
    tree_layers: round 2: 0 routing violations left, 8 tree nets off their layers, 92 pieces

Every one of the eight has pieces on M3, and six on M2 as well, which the
stage does not bar for a trunk (it bars M4 and M5). On R33's database one
round had left none (S37, R34).

The threshold swap::

    vt: routed   setup -11.2 ps, hold 5.4 ps, 126 pins over the slew limit, 0 over the capacitance limit
    vt: swapped  setup 10.0 ps, hold 5.4 ps, 118 pins over the slew limit, 0 over the capacitance limit
    vt: 362 cells swapped to SLVT; left as they were: hold 2 kind 235

2. Sign-off and own checks
==========================

The whole ``signoff run`` (``runs/r37/signoff_excerpt.txt``) ended::

    FAIL  electrical   11 of 13 items passed, 496 s
        fail slew/func/SS: 118 pins over; worst load_slew36311/A 0.1021 ns (at most 0.075), ...
        fail slew/shift/SS: 118 pins over; ...
    SIGNOFF FAIL canby_minv (not signed off): 27 passed; failed: electrical; not
      applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, routing, DRC, LVS, IR drop and the clock checks
among them. ``--record`` wrote ``runs/signoff.csv``.

==============================  ==================  ==================
Check                           R34 (old RTL)       R37
==============================  ==================  ==================
sign-off verdict                PASS, 28 passed     FAIL, 27 passed,
                                                    electrical failed
setup (sign-off, worst)         +9.7 ps (func SS)   +10.1 ps (func SS;
                                                    TT +175.9, FF
                                                    +241.0; shift SS
                                                    +897.9)
hold (sign-off, worst)          +10.6 ps (FF)       +9.6 ps (FF; TT
                                                    +18.8, SS +28.2)
data-net slew at SS             0 pins over, worst  118 pins over, worst
                                74.9 ps             102.1 ps (TT 68.3,
                                                    FF 64.6, none over)
static IR drop, VDD             2.23%               2.23% (15.6 mV)
routed wire; router markers     607,583 um; 0       636,128 um; 0
cell area; placed cells         15,718.5 um2;       15,784.1 um2;
                                111,084             112,106
power (workload, func, TT)      143.73 mW           144.20 mW
clk skew (sign-off)             not kept            54.1 ps
==============================  ==================  ==================

Clock-pin slew, the subject of the clock item of the issue on the
alignment shifts, is met at every corner in both modes (own clock report)::

    clock_report: pass  clock-pin slew in func at SS at most 40 ps (0 of 819 leaf and
      mixed nets above, worst 38.4 ps on sample_pipe.sample_west_data\[100\]$_DFF_P_/CLK)
    clock_report: pass  clock-pin slew in func at TT at most 40 ps (... worst 36.4 ps ...)
    clock_report: pass  clock-pin slew in func at FF at most 40 ps (... worst 37.1 ps ...)

and the same in shift. The eight 256x34 clock pins read 20.2 to 21.0 ps at
SS (R30 to R32: 47.2 to 48.0 ps), the four register-file pins 34.1 to
35.2 ps.

The data-net slew misses, all at SS, are on the west sample stage: 43 of its flops'
QN outputs, the scan inputs of 23 flops on the same nets, and 51 wire,
load and hold buffers on them, with the SE pin of the output stage's clock
gate. The flops are SDFHx1, the kit's only scan flop, which the swap does
not take. The second ECO round's repair read 4 pins over on its estimate
before its route, and the routed extraction 126.

The own clock report fails on the 8 trunk nets above, and on clk's port
registers at FF: 25.4 ps from the mean against 25 ps, 10 of 1,201 beyond,
the worst at a west sample flop (22.3 ps at SS, 23.8 ps at TT). Scan shift,
reset, design targets, end-of-life timing (func SS setup +10.1 ps, FF hold
+9.6 ps), ports and views read-back pass.

3. What was not done
====================

A third ECO round for the sample stage's slew, and a tree-layer bar on M2
and M3 for trunks, were not run: the session landed first. R37 is not
signed off.
