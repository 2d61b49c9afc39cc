============================
CANBY-MINV Specification
============================

1 Design
========

CANBY-MINV inverts the regularized 16x16 complex Gram matrix A = G + sI for
MMSE detection in a 64T64R base-station baseband. It is one flat block
(``canby_minv``) on ASAP7 at 1.06 GHz, planned at about 50,000 standard cells
and 12 SRAM macros, and it sustains one inversion per 1,100 cycles with four
grid columns.

A is Hermitian positive definite, so it is factored without row exchanges as
A = L D L^H, where L is unit lower triangular and D is real and positive. The
rows of U = D L^H are the pivot rows of Gaussian elimination. The engine then
forms R = L^-1 diagonal by diagonal and returns A^-1 = R^H D^-1 R. With
T = D^-1 R the two later phases are

* inversion: R_ij = -sum over m of conj(U_mi) T_mj, for i > j,
* product: (A^-1)_ij = sum over m of conj(R_mi) T_mj, for i >= j.

This is the three-phase dataflow of "A matrix inversion algorithm based on a
dynamically reconfigurable array" (sections 1.1 and 1.2), with the array
organization of its sections 2.1 and 2.2, specialized to a Hermitian matrix.
Only one triangular factor is inverted, and only the lower half of the product
is computed. The ports, stream formats and registers are given in
doc/interface.rst.

2 Units
=======

The engine is built from the units below. Cell counts are planned figures for
C = 4 and will be replaced by the first synthesis.

=====================  ====================================================  ======
Unit                   Role                                                  Cells
=====================  ====================================================  ======
``minv_gram_in``       input skid buffer, two matrix slots in two 128x64     2,500
                       1R1W SRAMs, loader that adds s to the diagonal
``minv_seq``           phase sequencer, bank addresses, row exponents,       3,000
                       pivot-loop control
``minv_xbar``          crossbar from the 8 bank read ports to the C column   2,000
                       operand ports, write-back to the owner bank
``minv_mac_col`` x C   17-bit complex multiply-accumulate, 40-bit            5,500
                       accumulators, normalize and round                     each
``minv_recip``         pivot-row buffer, reciprocal (seed table and one      4,000
                       Newton-Raphson step), broadcast to the columns
``minv_addtree``       pipelined complex adder tree over the C partial sums  1,600
``minv_inv_out``       result writer, two matrix slots in two 128x64 1R1W    2,500
                       SRAMs, output skid buffer
``minv_axil``          AXI4-Lite slave and registers                         1,000
``minv_sample_pipe``   two-stage 257-bit sample pipeline                     800
=====================  ====================================================  ======

The units come to about 39,400 cells. Scan flip-flops, the clock tree,
repeaters and hold buffers are expected to bring the block near 50,000. The
SRAMs, clock gates and reset synchronizers sit behind the wrappers
``minv_sram_1r1w_128x64``, ``minv_sram_sp_256x34``, ``minv_clock_gate`` and
``minv_reset_sync``.

The column count C is set once, at the first synthesis, to the value in 3 to 5
whose cell count comes nearest 50,000. The RTL, floorplan and scripts are
parametric in C, and the throughput limit follows the count chosen
(doc/interface.rst, section 3.6).

3 Data flow
===========

3.1 Row order
-------------

Rows are dealt to columns in folded order. For row r, the group is g = r / C
and the position p = r mod C. The row goes to column p when g is even and to
column C-1-p when g is odd, and its local index in that column is g. At C = 4,
rows 0 to 3 go to columns 0 to 3, rows 4 to 7 to columns 3 to 0, and so on,
which gives every column one row from each group of four.

3.2 Banks
---------

Each column owns a pair of 256x34 single-port banks, bank A at the north edge
and bank B at the south edge. A word holds one complex element, I in bits
[33:17] and Q in bits [16:0], each in 17-bit two's complement. The placement
of each row's data in the pair is given below.

=========================  =================================================
Data of row m              Bank
=========================  =================================================
row of A after the load    bank A
working row, step k        read from one bank and written to the other, the
                           two swapping at each step
pivot row U_m              the bank to which elimination last wrote row m
row R_m                    the same bank as U_m
row T_m = R_m / d_m        the other bank of the pair
=========================  =================================================

Because U_m and R_m share a bank and T_m lies in the other, every
multiply-accumulate of the inversion (conj(U_mi) T_mj) and of the product
(conj(R_mi) T_mj) reads one operand from each bank of the pair, and a
single-port bank gives one word a cycle. New elements of R and T are written
in cycles that the sequencer keeps free of reads. The pivot row for the next
step is captured into the pivot-row buffer of ``minv_recip`` as it is written,
and broadcast from there, so that no bank serves its own column and a
broadcast in the same cycle.

A column owns at most 4 rows at C = 4 (6 at C = 3), so one image of its rows
takes 64 words (96 at C = 3). A 256-word bank holds the two images that any
phase needs with room to spare. U is upper triangular and R unit lower
triangular, so both share one image.

3.3 Streams and slots
---------------------

The input and the output each have two matrix slots. Each 128-bit beat is
split across the two 128x64 SRAMs of its side, elements 0 and 1 in one and
elements 2 and 3 in the other, and the slot is chosen by the top address bit.
A beat is therefore written and read in one cycle, and the stream runs at one
beat a cycle. The loader reorders the upper triangle so that each column's
bank takes one element a cycle.

The output pass forms each output row from its lower half and the conjugates
of the column above it, sets the row exponent from all 16 elements, rounds to
16 bits and writes the row to an output slot in order.

4 Phases and cycle budget
=========================

The phases run in sequence for one matrix, while the input and output slots
take the next matrix and return the last one. The budget is counted in complex
multiply-accumulates on the busiest column, with the full pipeline depth of
about 12 cycles from bank read to write-back. The work of each phase follows
from the 16x16 triangles:

* elimination: sum over the 15 steps k of sum over rows i > k of (16 - i),
  which is 680,
* inversion: sum over the diagonals d = 1 to 15 of d(16 - d), which is 680,
* product: sum over rows i of (i + 1)(16 - i), which is 816.

With folded rows at C = 4, the busiest column does 218 of the 816 product
terms, against 260 with rows dealt r mod 4. In elimination a step whose work on
the busiest column is below 16 cycles waits for the pivot loop (section 5).
Steps 0 to 6 carry 34, 34, 34, 21, 20, 19 and 18 cycles of work and steps 7 to
14 are loop-bound, so elimination takes 180 + 8 x 16 = 308 cycles. The
inversion is bound by its dependency chain of about 216 cycles rather than by
its work, which is 190 cycles on the busiest column. The resulting budget is
given below.

================================  ===============================  =========
Phase                             Basis                            Cycles
================================  ===============================  =========
load, s added to the diagonal     256 elements, 4 a cycle          64
elimination, 15 pivots            7 work-bound, 8 loop-bound       308
triangular inversion              dependency chain                 240
product, lower half of A^-1       218 terms on the busiest column  220
output pass                       256 elements                     70
pipeline fill, phase changes                                       40
total                                                              942
================================  ===============================  =========

The total leaves 158 cycles, 14% of the 1,100-cycle limit, for write-back
conflicts and exponent realignment, which the cycle-level RTL will show.
Counted the same way, rows dealt r mod 4 give 303 cycles of elimination, so
the folded order gains its margin in the product, not in elimination. All
figures in this section are planned and will be replaced by the workload run's
``inversion_cycles`` figure.

At C = 3 the busiest column does 348 cycles of elimination and 372 product
terms, which puts the total near 1,140 against a limit of 1,300. At C = 5 the
folded order places rows 4, 5, 14 and 15 on column 4, which then does 292
product terms. The total of about 990 cycles would miss the 950-cycle limit
unless the row order changes.

5 Pivot loop
============

Each elimination step needs the reciprocal of its pivot before any row can be
updated, and the next pivot is the first element that the step updates. The
loop from one pivot leaving the grid to the next pivot entering it must take
16 cycles or fewer, and it paces elimination. Its planned stages are listed
below.

=====================================================  ======
Stage                                                  Cycles
=====================================================  ======
pivot from the grid to the reciprocal row              1
normalize, seed look-up, Newton-Raphson step, round    7
broadcast to the C columns                             2
next pivot updated in the grid                         5
total                                                  15
=====================================================  ======

One cycle is in hand. The squared magnitude of the next pivot's multiplier is
formed earlier in the step, so the update of the next pivot is a single
multiply and subtract. An RTL assertion checks the 16-cycle bound in every
step. The reciprocal latency of 7 cycles is fixed and fully pipelined.

Every pivot of A is at least s. A pivot below the larger of s and one LSB
after rounding is clamped to that value, which sets STATUS.CLAMP, adds one to
CLAMP_COUNT and raises ``inv_err`` for that matrix. The reciprocal of an exact
power of two is 1.0, which the round stage renormalizes to 0.5 with the
exponent raised by one.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The two clocks are listed below.

=============  ==========  =========  ======================================
Clock          Period      Frequency  Source
=============  ==========  =========  ======================================
``clk``        0.943 ns    1.06 GHz   port, core domain
``axi_clk``    1.886 ns    530 MHz    ``clk`` divided by two outside the
                                      block, rising edges aligned
=============  ==========  =========  ======================================

Both clocks are created on their ports with a common origin, so paths between
them are timed as synchronous over one core period. Both trees are built to
the same insertion delay, because every crossing otherwise loses the
difference to setup or hold. No single-cycle pulse crosses between the
domains. Status crosses as levels (sticky bits and counters), and
configuration as register values sampled at a matrix start. The clear of a
sticky bit is held for one ``axi_clk`` cycle, so the core sees it for two
``clk`` cycles.

6.2 Resets
----------

Each reset is asynchronous at its port and enters its domain through
``minv_reset_sync``, two plain D flip-flops with the raw reset as data.
Registers behind it are reset synchronously, because the kit's scan
flip-flops have no asynchronous reset, and only control state is reset. The
sample pipeline has no reset and no clock gate. What a reset of each domain
alone does is given in doc/interface.rst, section 6.

6.3 Modes
---------

The block has a functional mode (``func``) and a scan shift mode (``shift``).
In ``shift`` both clocks run at 10 ns and ``scan_en`` is 1. Flip-flops are
swapped to ``SDFH*`` cells and stitched by location by the project's OpenDB
script into the 8 chains below.

=========  =============  ==========================================
Chain      Clock          Contents
=========  =============  ==========================================
0 to 6     ``clk``        core-domain flip-flops, balanced in length
7          ``axi_clk``    AXI-domain flip-flops
=========  =============  ==========================================

No chain mixes clocks, so no lockup latch is needed. Synchronizer stages are
in no chain. Every clock gate (``minv_clock_gate`` around
``ICGx1_ASAP7_75t_R``) takes ``scan_en`` on its test enable. The kit's scan
flip-flop has only a QN output, so a chain inverts at each stage, and the
shift simulation allows for it. The scan ports stand in the RTL with
``scan_out`` tied low.

7 Floorplan
===========

7.1 Size
--------

The core is sized from the cell and macro area at 52% utilization with an
aspect ratio of 1.6:1, long east-west. The macro areas follow from their
abstracts.

==================  ==============  =====  ===========
Macro               Size (um)       Count  Area (um2)
==================  ==============  =====  ===========
fakeram7_256x34     8.93 x 42.0     8      3,000.5
fakeregfile_128x64  8.36 x 33.6     4      1,123.6
total                               12     4,124.1
==================  ==============  =====  ===========

With about 7,000 um2 of cells (planned), the core area is
(7,000 + 4,124) / 0.52 = 21,390 um2. At 1.6:1 this gives a width of
sqrt(21,390 x 1.6) = 185 um and a height of 116 um, which is 430 rows of
0.27 um. The planned core is therefore about 186 um by 116 um. The first
synthesized area replaces the cell figure.

7.2 Placement
-------------

The floorplan follows the data flow from north to south. Each column occupies
a vertical strip, with bank A flush with the north core edge and bank B flush
with the south edge. The input SRAMs sit at the north centre beside the Gram
pins, and the output SRAMs at the south centre beside the inverse pins. The
reciprocal row, adder tree and sequencer lie in a band across the centre, from
which the broadcast reaches every column within about 70 um.

::

               clk, resets, scan        gram_*            s_axil_*
     +---------------------------------------------------------------------+
     |   [A0]          [A1]        [IN0][IN1]         [A2]          [A3]   |
     |  column 0     column 1    loader, AXI regs   column 2     column 3  |
   W |  smp stage 1     ...   recip row, sequencer, adder tree  smp stage 2| E
     |                                 result writer                       |
     |   [B0]          [B1]        [OUT0][OUT1]       [B2]          [B3]   |
     |   ===== sample bus on M6, over the south macro row =====            |
     +---------------------------------------------------------------------+
                                     inv_*

Macros are placed in R0 or MY only. Their signal pins are on M4 along one
42 um or 33.6 um edge, and each macro is turned so that this edge faces the
logic that it serves. The two macro rows take 42 um of the 116 um height each,
leaving a 32 um band between them, and they take 52.4 um of the 186 um width.

The channel on the pin edge of each macro is sized for five hold buffers on
every input. A 128x64 macro has 80 inputs that can need hold buffers (its
write mask is tied high), so 400 buffers lie along 124 rows, about 3.2 a row.
At 0.27 um a buffer and 50% density in the channel this takes 1.7 um, and the
channel is planned at 2.7 um (50 sites) to leave room for the routes to the
pins. A 256x34 macro has 44 inputs and needs less, and it gets the same
channel.

7.3 Pins
--------

The pins are placed by interface as listed below.

==========================  =====  ==========================
Interface                   Pins   Edge
==========================  =====  ==========================
clocks, resets              4      north, centre
Gram input stream           131    north, centre
AXI4-Lite slave             106    north, east half
scan                        17     north, west half
inverse output stream       140    south, centre
sample bus in               257    west, in the sample band
sample bus out              257    east, in the sample band
==========================  =====  ==========================

Each port register sits within a few microns of its pin.

7.4 Sample band
---------------

The sample bus crosses from west to east on M6 in a band at the bottom of the
south macro row. Its 257 bits at the M6 pitch of 64 nm take 16.4 um. The M8
straps over the south row cross the band, and their via stacks block M6 at
each crossing, so the band is planned at about 26 um. The first pipeline stage
sits at the west end and the second at the east end. Between them the wires
run over the macros, where M1 to M4 are blocked and no cell competes for
tracks, and repeaters sit in the channels between the south-row macros. The
clock's horizontal M6 trunks use the rest of the die, including the upper part
of the south row, and its M7 verticals cross the band at right angles.

8 Power grid
============

The grid uses the layers below.

=============  ===========  ==================================================
Layer          Direction    Use
=============  ===========  ==================================================
M1, M2         horizontal   followpins on the standard-cell rows
M5             vertical     straps over cells and macros, which catch the
                            macros' M4 supply pins
M6, M7                      via stacks from M5 to M8 only
M8             horizontal   top straps, block supply pins
M9             vertical     top straps, block supply pins
=============  ===========  ==================================================

M6 and M7 carry no straps, so they stay free for the clock trunks and the
sample bus.

The static drop limit is 3% a rail at the workload's power, taking 3 mW for
each 256x34 macro and 4 mW for each 128x64 macro. Because the drops of the
block and the chip grid add, the block's grid is designed for 2% at its pins
(14 mV at 0.7 V), which leaves 1% to the chip grid above.

The M8 pitch over the macro rows follows from that share. A 128x64 macro draws
4 mW / 0.7 V = 5.7 mA, and with M5 alone between the macro and M8 its current
flows along four 0.12 um M5 straps to the nearest M8 crossing. With M8
crossings every 33.6 um the M5 drop is 23 mV (3.3%). The drop scales with the
square of the crossing pitch, so at 15 um it is 23 x (15 / 33.6)^2 = 4.6 mV,
about a third of the 14 mV share, and the rest is left to M8, M9 and the vias.
The M8 pitch over the macro rows is therefore 15 um or less for each net
(planned).

9 Timing
========

9.1 Corners and derates
-----------------------

Setup is signed at SS (0.63 V, 100 C) and hold at SS and FF. A grade script
applies the derates below to a run-time copy of the kit's views and to the
SDC. It only tightens the kit.

==============================  ========  ========
Item                            Late      Early
==============================  ========  ========
cell delay, SS                  1.1235    0.95
cell delay, FF                  1.05      0.95
net delay, both corners         1.05      0.95
SRAM macro delay, SS            1.177     0.90
SRAM macro delay, FF            1.10      0.90
==============================  ========  ========

The late derate of 1.1235 at SS is the 1.07 end-of-life factor on top of 5%
OCV. The SDC applies it to hold at SS as well, which only makes hold more
pessimistic.
The SRAM views are typical only, so they carry 10% OCV, and every figure that
rests on them is an estimate.

The uncertainty and transition limits are listed below.

=====================================  ========
Item                                   Value
=====================================  ========
setup uncertainty, ``clk``             30 ps
setup uncertainty, ``axi_clk``         50 ps
hold uncertainty                       8 ps
maximum transition, data nets          75 ps
maximum transition, clock nets         40 ps
skew                                   80 ps
port registers to mean arrival         25 ps
=====================================  ========

Sign-off holds every register on a port path to 30 ps of the mean clock
arrival, so the port-register target above keeps 5 ps in hand.

9.2 Port budgets
----------------

The external delays are counted from the mean clock arrival at the block's
registers. Each input is driven by ``BUFx4_ASAP7_75t_R`` and each output sees
5 fF. The internal budget left for each port path after the setup uncertainty
is given below.

=======================  ========  ==========  ================
Interface                Clock     External    Internal budget
=======================  ========  ==========  ================
Gram input stream        clk       425 ps      488 ps
inverse output stream    clk       380 ps      533 ps
sample bus in            clk       520 ps      393 ps
sample bus out           clk       470 ps      443 ps
AXI4-Lite slave          axi_clk   850 ps      986 ps
scan                     both      30%         70%, less
                                               uncertainty
=======================  ========  ==========  ================

The scan budgets are shares of the period of the chain's clock in each mode.

9.3 Closure targets
-------------------

Long paths are fixed in the RTL before layout, until the placed worst slack
at SS, with scan flip-flops, clock gates, OCV and uncertainty, is no more than
5% of the period below zero (47 ps on ``clk``). The 17x17 products take two
pipeline stages. The reciprocal broadcast and the crossbar are the widest
nets, so both are registered at each end. SLVT cells must stay at or below 32%
of the cells.

The clock enters on M7 at the north centre. Its nets from the root to the
last buffers above the leaf clusters are routed on M6 and M7 only, and leaf
nets use M2 to M5. The SRAM clock pins hang on the register tree, not on a
separate tree, to keep the macros' arrival near the flip-flops'.

10 Number formats
=================

The number formats, the regularization of the diagonal, the block exponents,
the reciprocal and the rounding are specified in doc/arithmetic.rst, and the
reference model under ``model/`` is bit-exact to it.
