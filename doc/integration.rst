==========================
CANBY-MINV Integration
==========================

1 Design
========

CANBY-MINV (``canby_minv``) is a hardened block that inverts the regularized
16x16 complex Gram matrix for MMSE detection. The chip carries eight of them,
each independent, and each is timed for ten years of life at 1.06 GHz. The
block also carries the 256-bit sample bus from the FFT block to channel
estimation through two pipeline registers. The ports and their behaviour are
given in the interface specification, and the design in the specification.

2 Clocks
========

The block takes two clocks, listed below.

=============  ========  =========================================================
Port           Period    Source
=============  ========  =========================================================
``clk``        0.943 ns  chip core clock
``axi_clk``    1.886 ns  ``clk`` divided by two at chip level, each rising edge
                         aligned with a rising edge of ``clk``
=============  ========  =========================================================

Paths between the two domains are timed as synchronous over one core period,
without synchronizers, so the phase of ``axi_clk`` is part of the interface.
The divider must sit outside the block, and the two clocks must reach the
block's clock ports with their rising edges aligned. Inside, both trees are
built to the same insertion delay, so the chip tree balances the two ports
to each other as it would two leaves of one clock, and each to the neighbours
of its interfaces. The Liberty views hold the block's own insertion delay in
their port arcs, and their source latency is zero.

The two ports may arrive at most 25 ps apart, in either direction, at every
corner and in both modes. The block's constraints add those 25 ps to the
setup and hold uncertainty of every path between ``clk`` and ``axi_clk`` in
both directions (55 ps setup into ``clk``, 75 ps setup into ``axi_clk``,
33 ps hold either way), so a chip that keeps the ports within this window
keeps every crossing path's sign-off slack. A larger skew is not covered by
the block's timing.

In scan shift both ports take the 100 MHz test clock (10 ns), again with
aligned rising edges (section 7).

3 Resets
========

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
active low and asynchronous at the port, and each can be applied alone. Inside
the block each passes through two flip-flops without reset pins and resets
its domain synchronously, so both clocks must run while a reset is held. The
effect of each reset and its timing are given in the interface
specification, section 6.

Two consequences concern the chip. A core reset alone drops the matrices in
flight, and a partly sent inverse is never completed. The block has no port
that marks the cut, so the sink of the inverse stream must take the block's
core reset (``rst_n``, or the chip reset that drives it) and discard an
unfinished inverse on it. Framing by ``inv_last`` alone would join the beats
taken before the reset to the next inverse. An AXI reset alone clears
CTRL.ENABLE, so software must write SIGMA and CTRL again before the engine
takes further matrices. Neither reset touches the sample bus, which has no
reset.

4 Data rates and status
=======================

The data rates at the ports are listed below.

============================  ================================================
Interface                     Rate
============================  ================================================
Gram input stream             64 beats a matrix, up to one beat a cycle
inverse output stream         64 beats a matrix, up to one beat a cycle
sustained inversions          one per 1,100 ``clk`` cycles or fewer at C = 4,
                              at least 0.96 million a second (1,037 cycles
                              measured on the workload)
sample bus                    one beat a cycle, passed through with a latency
                              of two ``clk`` cycles
============================  ================================================

The input holds two matrices and the output two, so a source can send the
next two matrices while one is being inverted. A sink that holds
``inv_ready`` low stalls the engine once both output slots are full, and the
stall then reaches ``gram_ready``. The sample bus has no ready. Its latency
is fixed at two cycles whatever the engine does and through either reset, and
the chip must count those two cycles in the path from the FFT block to
channel estimation. At 32 bits a sample, 64 antennas at 122.88 Msps fill
about 93% of the cycles at 1.06 GHz.

``inv_err`` marks an inverse that is not accurate, because a pivot was
clamped, a loaded diagonal saturated or a value saturated in the elimination
or the product (interface specification, section 3.3). The detector that
takes the inverse must read ``inv_err`` with each matrix. CLAMP_COUNT and
STATUS.CLAMP give software the same events. No loaded diagonal saturates
while SIGMA is at most 0x80007FFF, which covers s up to 32,768 input LSB.

5 Outline and pins
==================

The block is long east-west. Its die is 231.66 um by 146.34 um (33,901 um2),
a core of 227.34 um by 142.02 um with a margin of 2.16 um on each side, and
this outline is fixed for the frozen RTL (specification, section 8.1). The
block is placed with its pins facing their neighbours.

The pins are placed by the floorplan script as listed below. Every signal pin
lies on the die edge, and the pitch is the distance between neighbouring pins
of one group.

=====================  =====  ================  ======  ========  ============================
Interface              Pins   Edge              Layer   Pitch     Position
=====================  =====  ================  ======  ========  ============================
clocks, resets         4      north             M5, M7  0.64 um   west of the Gram pins
Gram input stream      131    north             M5      0.096 um  centred on the die
AXI4-Lite slave        106    north, east half  M5      0.096 um  centred on the widest stretch
                                                                  of edge free of macros
scan                   17     north, west half  M5      0.384 um  centred on the widest stretch
                                                                  of edge free of macros
inverse output stream  140    south             M5      0.096 um  centred on the die
sample bus in          257    west              M6      0.064 um  band at the bottom
sample bus out         257    east              M6      0.064 um  band at the bottom
=====================  =====  ================  ======  ========  ============================

From west to east the clock and reset pins run ``clk``, ``rst_n``,
``axi_clk``, ``axi_rst_n``, with the clocks on M7 and the resets on M5, and
the last of them lies about 1 um west of the Gram pins. The sample bus pins
sit on the M6 tracks at the bottom of the block, skipping the tracks under
the M8 supply straps, where via stacks cross M6. Each input pin and the output pin of the same bit lie at the same height,
so a chip placement that puts the FFT block and channel estimation level with
the band keeps the bus straight through the block. The LEF abstract gives the
exact pin shapes.

The external delays of each interface are the specification's budgets and
assume adjacent neighbours. They are counted from the mean clock arrival at
the block's registers.

=======================  ==================  ==================
Interface                Input delay         Output delay
=======================  ==================  ==================
Gram input stream        425 ps              425 ps
inverse output stream    380 ps              380 ps
sample bus               520 ps              470 ps
AXI4-Lite slave          850 ps              850 ps
scan                     30% of the period   30% of the period
=======================  ==================  ==================

Each input is budgeted with a ``BUFx4_ASAP7_75t_R`` driver and each output
with a 5 fF load.

6 Power
=======

The block's supply pins are its top straps, horizontal on M8 and vertical on
M9, for both ``VDD`` and ``VSS``. They cross the whole block, and the chip
grid connects to them from above. Signals inside the block use M1 to M7, and
M8 and M9 carry only power, so chip signals must not be routed across the
block.

The specification's static drop limit is 3% a rail at the workload's power.
Because the drops of the block and the chip grid add, the limit is shared
between the two levels. The block's grid is designed for 2% at its pins and
measures more than that on the final layout (R41), so the chip grid takes
what the block leaves on each rail, as listed below.

=================================  ===============  ===============
Level                              VDD              VSS
=================================  ===============  ===============
block grid, to its supply pins     2.23%, 15.6 mV   2.13%, 14.9 mV
chip grid, to the block's pins     0.77%, 5.4 mV    0.87%, 6.1 mV
total                              3%, 21 mV        3%, 21 mV
=================================  ===============  ===============

The chip grid must hold its own drop to the block's pins within its share on
each rail. The macros alone take 40 mW (8 x 3 mW and 4 x 4 mW).

7 Scan
======

The block holds 8 scan chains of swapped ``SDFH*`` flip-flops, stitched by
location. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Chain 7 holds
the ``axi_clk`` domain and chains 0 to 6 the ``clk`` domain, so no chain
mixes clocks and no lockup latch is needed. The reset synchronizer stages are
in no chain. The scan flip-flop has only a QN output, so a chain inverts at
each stage, and a pattern must allow for the parity of its chain's length.

``scan_en`` is active high. In functional operation the chip must hold it at
0, which the functional constraints assume by case analysis. In scan shift
it is 1, and it is timed there as an ordinary input against ``clk``. The
flow buffers it into a tree at placement, so the port sees the load of one
buffer. Every clock gate takes ``scan_en`` on its test enable and is open
while it is 1.

The shift mode is the only scan mode that the block's constraints cover.
Both clocks take the test clock there with aligned rising edges, within the
25 ps window of section 2, and every port is budgeted at 30% of the 10 ns
period.

8 Hand-off views
================

The hand-off views are built from the final database of the routed block.
``make views`` writes them into ``build/views``, ``make final`` builds the
GDS and the views, and ``make signoff`` rebuilds every stage from a clean
checkout before it runs the sign-off. The views are listed below.

====================  ============================  ===============================================
View                  File                          Content
====================  ============================  ===============================================
GDS                   ``canby_minv.gds``            the layout with filler cells in every row gap
LEF                   ``canby_minv.lef``            abstract with the outline, the signal pins,
                                                    the M8 and M9 supply pins and obstructions
                                                    over every used layer
Liberty               ``canby_minv_SS.lib``         timing model of the ports at SS (0.63 V,
                                                    100 C) with the end-of-life derate
Liberty               ``canby_minv_TT.lib``         timing model of the ports at TT
Liberty               ``canby_minv_FF.lib``         timing model of the ports at FF
netlist               ``canby_minv.v``              the scan-inserted netlist, without physical
                                                    cells
SPEF                  ``canby_minv_SS.spef``,       parasitics extracted from the routed layout
                      ``_TT``, ``_FF``
SDC                   ``canby_minv_func_SS.sdc``,   constraints of the functional mode, one file
                      ``_TT``, ``_FF``              for each corner
SDC                   ``canby_minv_shift_SS.sdc``,  constraints of the scan shift mode, one file
                      ``_TT``, ``_FF``              for each corner
scan description      ``canby_minv_scan.txt``       each chain's ports, clock, length, parity and
                                                    order, the scan_en polarity and the shift
                                                    timing
====================  ============================  ===============================================

The Liberty views are written from the functional constraints, one corner in
each session. The GDS holds filler cells but no metal density fill.

The kit has one set of extraction rules, and the sign-off extracts every
corner with it, so the three SPEF files hold the final extraction and differ
only in a comment line that names the corner.

The project's constraints count each port budget from the register nearest
the mean clock arrival, which a helper script finds while the constraints
are read. Each delivered SDC holds that register's early and late clock
arrival instead, as numbers measured on the final database at its corner,
with a comment that says so, and it reads no other file. Each is read back
from the hand-off netlist and parasitics alone; any warning while the set
is read fails the view, and the own check ``views_read.py`` (``make
own-views``) requires every worst port slack to match the project
constraints' within 1 ps.

The abstract obstructs M1 to M9 everywhere except at each pin and one
spacing around it, and the supply pins are pin shapes on M8 and M9.

9 SRAM models
=============

The kit's SRAM macros (``fakeram7_256x34`` and ``fakeregfile_128x64``) have a
single timing view at typical conditions, and no layout. Every corner uses
that view, with 10% OCV in place of 5% (a late derate of 1.177 at SS, which
includes the end-of-life factor, and 1.10 at FF, with 0.90 early). Setup and
hold of every path to and from the 12 macros therefore rest on the typical
view at both corners and are estimates.

No port path passes through a macro, because every input and output of the
block is registered, so the port timing of the Liberty views does not rest on
the SRAM view. The static drop near the macros rests on the fixed power of
3 mW for each 256x34 macro and 4 mW for each 128x64 macro, not on a model. The
GDS holds the 12 macros as empty cells, which the chip must fill with the
memories' own layout.

10 Open items
=============

The layout of the current RTL is R41. The whole sign-off run passes every
one of its checks on it, but the block is not signed off: the project's own
clock report fails on one clock-net pin over 40 ps at SS, on clk's skew at
SS and on the trunk layers. The items below are open, each with its figure
and the run that measured it.

=======================  =============================================  =====
Item                     Figure                                         Run
=======================  =============================================  =====
clock-net slew           one pin at 41.8 ps at SS in both modes,        R41
                         ``clock_twin_a_10_1/A`` (own clock report)
clock skew               clk 91.4 ps at SS against 80 ps (own clock     R41
                         report; 72.9 ps at TT, 65.7 ps at FF)
clock trunk layers       2 of 301 trunk nets keep wire off M6 and M7    R41
                         (5.0 um; own clock report)
sample bus band          48.8% of the bus wire on M6 in its band, at    R41
                         the route stage
cell count               85,747 cells synthesized and 113,491 in the    R41
                         final database, against about 50,000
                         (specification, section 6.1)
=======================  =============================================  =====

The clock wire that the layer item leaves on other layers is part of the
extracted layout, so the timing and slew figures below and the Liberty
views include it. Every leaf net has its wire on M2 to M5.

Setup is met in both modes at every corner (+11.2 ps worst), and hold in
both modes at SS, TT and FF (+11.3 ps worst). No data pin is over the
75 ps slew limit at any corner (worst 67.6 ps at SS). No register or SRAM
clock pin is over the 40 ps clock limit (worst 39.6 ps at SS), and one
input of a clock tree cell is, at SS only (41.8 ps; 37.9 ps at TT). The
clk port registers lie within 24.1 ps (SS), 23.8 ps (TT) and 24.5 ps (FF)
of the mean by the own clock report, against the specification's 25 ps.
The static drop is within the 3% limit, with the shares of section 6. The
delivered SDCs read back within 1 ps of the project SDC's worst port
slacks in every mode and corner. Every figure in this section is from R41.

The Liberty views carry the port timing of a block that meets its own
setup, hold and data-slew limits at every corner, so no port arc is timed
through a slew above the limit.
