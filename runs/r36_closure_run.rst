==============================================================
R36 Aligner range, clock-pin slew at SS and clk's port buffer
==============================================================

R36 is the first layout of the RTL with the column aligner's left range
raised from 15 to 19 (commit e677271), and of the flow changes that hold
every clock pin to the 40 ps clock limit at SS as well as at TT. It ran in a
clean clone beside the project's other folders, with ``build/`` a link to
an empty folder and an empty HOME: ``make final`` from commit 8d73b27.
While it ran, two faults were found in its ECO stage's lines, and the clone
took three commits, each before the first stage that reads what it changed:

=========  ============================================  ==========================
Commit     Change                                        Taken
=========  ============================================  ==========================
49bfcb0,   clock-port stage (``flow/clock_ports.tcl``)   in the second ECO round's
fcb2dd7    after the detailed route, ahead of the ECO    route; ``make final`` was
           stage                                         stopped and started again
109f9da    threshold swap takes the driver of a leaf     during the second ECO
           over the 40 ps clock limit                    round, before the swap
=========  ============================================  ==========================

The content stamps kept every stage of the first pass through the detailed
route (synthesis to ``route.odb``, made at 8d73b27, whose stages the later
commits do not change), and the second pass ran the clock-port stage, both
ECO rounds and the tree-layer stage at fcb2dd7's flow. 109f9da changes only
the threshold swap, which R36 had not reached at landing.

1. RTL
======

The bench test ``wideshift`` (case sets ``wideshift`` and
``wideshiftzero``) fails on the RTL before the fix, at the beat and element
that the model predicts::

    BENCH FAIL wideshift at cycle 1306: wideshift matrix 0 beat 59: err 0 exp fe
      data a5000000206100000000000000000000, expected err 0 exp fe data
      a500000040ba00000000000000000000
    BENCH FAIL wideshift at cycle 1306: wideshift element (14,14): mantissa 8289
      at inv_exp -2, exact value 8285 / 65536

and passes on the fixed RTL, as do the edges, nosigma, rbound, coupled and
workload tests (Verilator, this testbench). The engine bench passes both new
sets and edges (inversion 1,037 cycles). The error-limit review over every
case set gives at most 0.374 of the limit. The surviving-mutant proofs
(``tests/mutants/run.sh``) end as expected on the fixed RTL, and CI passed at
3061900 and at fcb2dd7 (9 passed, 0 failed each).

The wider aligner adds 485 cells: synthesis gives 85,747 cells (R34's
netlist 85,262), and the starting utilization is 51.99% in the same outline.

2. Stages
=========

The first pass ran to the second ECO round at 8d73b27. Its stage lines up
to the detailed route are R36's, and are compared with R33's (whose tree
and route R34 keeps) below.

==============================  ==================  ==================
Figure (flow)                   R33                 R36
==============================  ==================  ==================
cells synthesized               85,262              85,747
leaves resized for slew at SS   (target 50 ps)      0 (target 36 ps)
root buffers on axi_clk         12; 16.5 ps each    11; 16.4 ps each
sample bus in its M6 band       54.8% / 54.6%       49.6% / 49.6%
(global route / routed)
global route, after repair      not recorded        setup -4.6 ps,
                                                    hold +10.0 ps
detailed route                  607,858 um,         635,482 um,
                                0 violations        0 violations
==============================  ==================  ==================

The first ECO round of the first pass reported clk's port net over its
limit after the repair, and the second round again::

    eco: repaired over clkbuf_0_clk/A 76.94 ps (limit 75.00) net clk CLOCK, 1 loads, driver -
    eco: repaired over clkbuf_0_clk/A 77.04 ps (limit 75.00) net clk CLOCK, 1 loads, driver -

The port net runs 88 um from the pin on the north edge to the tree's root
buffer and the builder's delay buffer for the macro sinks (two BUFx24), and
the SDC drives it from a BUFx4. repair_design does not buffer a net that a
port drives, so no repair round takes it up. The clock-port stage gives such
a port a BUFx24 at its pin. On R36's route.odb (trial S40) it read clk at
101.6 ps on the placement estimate and 43.8 ps after the buffer, left
axi_clk (57.6 ps, under the 60 ps target), and routed the two changed nets
with 0 violations. The buffer moves clk's arrival against axi_clk's: on the
same database with placement estimates, axi_clk to clk hold at FF went from
+0.6 to -6.9 ps. With the stage after the ECO rounds nothing would have
repaired that, so it was moved ahead of them (fcb2dd7), and the first pass
was stopped in its second ECO round.

The second pass::

    clock_ports: axi_clk  net at  57.6 ps, left
    clock_ports: clk      net at 101.6 ps, buffered at its pin by clk_port_buffer35502 (114912 140670), 43.8 ps after it
    eco: repaired setup      6.5 ps, hold     -0.2 ps     (first round)
    eco: repaired setup      5.8 ps, hold      0.4 ps     (second round)
    eco: repaired over sample_pipe.sample_west_data[100]$_DFF_P_/CLK 40.84 ps (limit 40.00)
      net clknet_leaf_3_clk_regs CLOCK, 27 loads, driver clkbuf_leaf_3_clk_regs BUFx16f_ASAP7_75t_L

The ECO stage's hold figure is the flow's stricter one (FF with the slow
role's derates). After the second round ten clock pins of one leaf of 27
sample registers read 40.1 to 40.8 ps at SS, against 36 ps or less on the
tree stage's estimate; no clk port net is over its limit. The threshold swap
now takes the driver of such a leaf among the drivers of slew misses: in
trial S41, the func session of the swap on the first ECO database, the
leaf's BUFx16f took its SLVT twin and the ten pins left the violator list,
with setup and hold as before the slew rounds (+10.4 and +0.8 ps by the
flow). That change (109f9da) reached the clone before its swap stage.

The second round's detailed route ended with one violation, a metal
spacing on M6 between VDD and ``eco2_split_net_136283`` at (107.60, 21.66),
in the sample band. The tree-layer stage then took the wires off the 26
tree nets that the routes had taken off their layers and routed them
again; its detailed route fell from 366 violations to 3 and stayed at 3 or
4 from its 13th iteration on.
After 45 iterations the count still moved between 2 and 11. The last
report written (iteration 50) held two::

    violation type: Metal Spacing
        srcs: net:VDD net:eco2_split_net_136283
        bbox = (107.6010, 21.6640) - (107.6550, 21.6930) on Layer M6
    violation type: Short
        srcs: net:net20490 net:clknet_4_1__leaf_axi_clk
        bbox = (158.7250, 140.3520) - (162.3710, 140.3840) on Layer M6

The short lies over the north register file at x = 156.8 to 165.7 um,
where M1 to M4 are blocked; the axi_clk leaf net is barred from M6 there by
the stage, which leaves the signal nets and the leaf fewer tracks than on
R33's block. The spacing is the second ECO round's, which the stage's
route did not mend.

3. Tree-layer stage, later passes
=================================

The clone was stopped at landing in the tree-layer stage. In the next
session it ran that stage again from ``eco2.odb`` five times, each with
the stage as a later commit wrote it (taken into the clone on a branch, with
every other flow file as at 109f9da):

=========  ==========================================  =====================
Commit     Stage change                                Result
=========  ==========================================  =====================
9ee18fe    a barred leaf routes in one guide box over  the axi_clk leaf's
           its pins on M1 to M5; violations mended by  short gone; 1
           routing the named nets again                violation by pass 5
                                                       (stopped for the next)
9f42834    the mend bars the violation's box; routes   1 violation; after
           stop after 20 passes                        the first mend 2, at
                                                       both ends of one pad
e9e9936    the mend's bar two tracks wide, nets under  2 after the first
           it rerouted too; 10 passes                  mend (stopped)
08c2ba0    the mend widens the named nets' guides by   2, then 3 after two
           1.5 um on M1 to M7                          mends; 6 trunk nets
                                                       off their layers
3c7d67c    mend dropped                                stopped after 15 min
                                                       for R37
=========  ==========================================  =====================

Every violation that remained was an M6 spacing beside one VDD via pad::

    violation type: Metal Spacing
        srcs: net:VDD net:eco2_split_net_136283
        bbox = (107.6010, 21.6640) - (107.6550, 21.6930) on Layer M6

The pad is the M6 part of the grid's M5-to-M8 via stack at x = 107.6 um,
0.054 um wide and 0.534 um tall, over the east edge of the south input
register file (x = 99.5 to 107.8 um), where a net that crosses the macro in
the sample band has no horizontal layer but M6. The router put a wire on the
track beside the pad's end in every pass, whatever was barred or however
wide its guides, and its check then reported the spacing. R37's first ECO
route kept a violation at the same box from its 10th pass to its 40th and
ended with none after its last. The cause inside the router was not found, and the mend
that was tried is not kept.

4. What was not run
===================

R36 went no further than the tree-layer stage, and was given up for R37,
which reached the stage with the current flow. The threshold swap, the
finish, GDS, the hand-off views, the whole ``signoff run`` and
``make -k own-checks`` were not run on it.
