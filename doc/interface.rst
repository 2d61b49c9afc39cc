========================
CANBY-MINV Interface
========================

1 Design
========

CANBY-MINV (top module ``canby_minv``) inverts the regularized 16x16 complex
Gram matrix A = G + sI used in MMSE detection. Gram matrices arrive on a
128-bit valid/ready stream, and their inverses leave on a second stream in the
same element order, with a block exponent for each row. An AXI4-Lite slave
holds the regularization value s, an enable bit and the status. A 256-bit
sample bus passes through the block unchanged, two cycles late.

The parameter ``COLUMNS`` (C) sets the number of multiply-accumulate columns.
It is 4 by default, and 3 to 5 are legal. The function and its internal timing
are given in the specification, and the number formats and rounding in the
arithmetic specification.

2 Ports
=======

2.1 Clocks and resets
---------------------

The block has two clocks and one reset for each clock domain.

=============  =====  =====  ========  ==========================================
Name           Width  Dir    Clock     Meaning
=============  =====  =====  ========  ==========================================
``clk``        1      in               core clock, period 0.943 ns (1.06 GHz)
``rst_n``      1      in     async     core domain reset, active low
``axi_clk``    1      in               AXI4-Lite clock, period 1.886 ns
``axi_rst_n``  1      in     async     AXI domain reset, active low
=============  =====  =====  ========  ==========================================

``axi_clk`` is ``clk`` divided by two outside the block, and each of its rising
edges falls on a rising edge of ``clk``. The two domains are timed as
synchronous, and data cross between them without synchronizers. A testbench
must therefore produce both clock edges in the same time step from one
process. Deriving ``axi_clk`` from a flip-flop clocked by ``clk`` moves its
edge one delta cycle late, and the AXI registers then sample core values from
after the edge.

2.2 Gram input stream
---------------------

The Gram input stream carries one matrix per 64 beats.

==============  =====  =====  =====  ==========================================
Name            Width  Dir    Clock  Meaning
==============  =====  =====  =====  ==========================================
``gram_data``   128    in     clk    four elements of a row (section 3.1)
``gram_last``   1      in     clk    final beat of a frame
``gram_valid``  1      in     clk    a beat is offered
``gram_ready``  1      out    clk    the block can take a beat
==============  =====  =====  =====  ==========================================

2.3 Inverse output stream
-------------------------

The inverse output stream uses the same beat order as the input.

=============  =====  =====  =====  ===========================================
Name           Width  Dir    Clock  Meaning
=============  =====  =====  =====  ===========================================
``inv_data``   128    out    clk    four elements of a row of the inverse
``inv_exp``    8      out    clk    exponent of the row, two's complement
``inv_err``    1      out    clk    a clamped pivot or a saturation in this
                                    matrix
``inv_last``   1      out    clk    beat 64 of a matrix
``inv_valid``  1      out    clk    a beat is offered
``inv_ready``  1      in     clk    the sink can take a beat
=============  =====  =====  =====  ===========================================

2.4 Sample bus
--------------

The sample bus is a pipeline of two registers in the ``clk`` domain.

=================  =====  =====  =====  =======================================
Name               Width  Dir    Clock  Meaning
=================  =====  =====  =====  =======================================
``smp_in_data``    256    in     clk    antenna samples from the west
``smp_in_valid``   1      in     clk    samples valid
``smp_out_data``   256    out    clk    ``smp_in_data`` two cycles earlier
``smp_out_valid``  1      out    clk    ``smp_in_valid`` two cycles earlier
=================  =====  =====  =====  =======================================

2.5 AXI4-Lite slave
-------------------

The AXI4-Lite slave has a 12-bit address and 32-bit data, and no protection
signals.

===================  =====  =====  ========  ==================================
Name                 Width  Dir    Clock     Meaning
===================  =====  =====  ========  ==================================
``s_axil_awaddr``    12     in     axi_clk   write address
``s_axil_awvalid``   1      in     axi_clk   write address valid
``s_axil_awready``   1      out    axi_clk   write address ready
``s_axil_wdata``     32     in     axi_clk   write data
``s_axil_wstrb``     4      in     axi_clk   byte strobes
``s_axil_wvalid``    1      in     axi_clk   write data valid
``s_axil_wready``    1      out    axi_clk   write data ready
``s_axil_bresp``     2      out    axi_clk   write response
``s_axil_bvalid``    1      out    axi_clk   write response valid
``s_axil_bready``    1      in     axi_clk   write response ready
``s_axil_araddr``    12     in     axi_clk   read address
``s_axil_arvalid``   1      in     axi_clk   read address valid
``s_axil_arready``   1      out    axi_clk   read address ready
``s_axil_rdata``     32     out    axi_clk   read data
``s_axil_rresp``     2      out    axi_clk   read response
``s_axil_rvalid``    1      out    axi_clk   read data valid
``s_axil_rready``    1      in     axi_clk   read data ready
===================  =====  =====  ========  ==================================

2.6 Scan
--------

The scan ports serve the eight scan chains. In functional operation
``scan_en`` and ``scan_in`` are held at 0. In the RTL ``scan_out`` is tied
to 0, and the chains exist only in the scan-inserted netlist.

============  =====  =====  ==============  ===================================
Name          Width  Dir    Clock           Meaning
============  =====  =====  ==============  ===================================
``scan_en``   1      in     clk             shift enable, 1 in scan shift
``scan_in``   8      in     clk, axi_clk    chain inputs
``scan_out``  8      out    clk, axi_clk    chain outputs
============  =====  =====  ==============  ===================================

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Chain 7 is clocked by
``axi_clk`` and chains 0 to 6 by ``clk``. ``scan_en`` is active high and
reaches every scan flip-flop and clock gate of both domains, and it is timed
against ``clk`` in scan shift.

2.7 Transfers
-------------

A stream beat or an AXI4-Lite handshake takes place on a rising edge of its
clock at which valid and ready are both 1. Every output of the block is driven
from a register, so no ready or valid depends on an input in the same cycle.
The block does not require a source to hold valid until it is taken, and a
testbench may withdraw an offered beat.

The valid, ready, last, error and response outputs have defined values once
their domain's reset has reached its registers (section 6.1). The data outputs
(``inv_data``, ``inv_exp`` and ``s_axil_rdata``) are defined only in a cycle
in which their valid is 1, and they are unknown in a four-state simulation
until the first transfer.

3 Streams
=========

3.1 Beats and elements
----------------------

A matrix is sent as 64 beats in row-major order. Beat b (0 to 63) holds row
b/4, rounded down, and the elements 4(b mod 4) to 4(b mod 4)+3 of that row.
Element n of a beat (n = 0 to 3) is placed in the bits below, each part in
16-bit two's complement.

=================  ==============================================
Bits               Field
=================  ==============================================
[32n+31:32n+16]    real part (I) of element n
[32n+15:32n]       imaginary part (Q) of element n
=================  ==============================================

For example, beat 5 holds elements 4 to 7 of row 1, and element 7 occupies
``gram_data[127:96]``. The inverse uses the same order and packing on
``inv_data``.

3.2 Input values
----------------

A Gram element is an integer g in units of the input LSB. SIGMA (section 4)
gives the regularization s = SIGMA * 2^-16 input LSB, which the block adds to
the diagonal. The block reads only the upper triangle (column at least row)
and the real part of the diagonal, because it takes the matrix to be
Hermitian. The lower triangle and the imaginary part of the diagonal must
still be sent, but their values do not affect the result.

3.3 Output values
-----------------

An element of the inverse has the value m * 2^(inv_exp - 15) in units of
1/(input LSB), where m is its 16-bit I or Q part. ``inv_exp`` is the exponent
of the row, the same on its four beats, and every element of the row is below
2^inv_exp in magnitude. For example, m = 0x4000 with inv_exp = -4 is
2^-5 per input LSB.

``inv_err`` is 1 on all 64 beats of a matrix in which a pivot was clamped, a
loaded diagonal saturated or a value saturated in the elimination or the
product, and 0 on all beats of any other matrix. A pivot is clamped when it
falls below the larger of s and one LSB, where s is taken with its mantissa
truncated to 16 significant bits, for the compare and for the value. No
loaded diagonal saturates while SIGMA is at most 0x80007FFF. A saturation
means that the input is not positive definite or that its smallest
eigenvalue lies far below the larger of s and one LSB. The rounding, the
choice of exponent, the clamp and saturation rules and the accuracy are
defined in the arithmetic specification. The testbench compares each beat
bit for bit, ``inv_exp`` and ``inv_err`` included, with the reference
model's vectors.

3.4 Framing
-----------

The input counts the beats it takes since the last frame ended, starting at
beat 1. A frame ends at the beat that carries ``gram_last``. A frame of 64
beats is kept and inverted, and any other frame is dropped whole. The cases
are listed below.

=====================================  ========================================
Case                                   Outcome
=====================================  ========================================
``gram_last`` on beat 64               matrix kept and inverted
``gram_last`` on beat n < 64           n beats dropped
no ``gram_last`` on beat 64            beats dropped up to and including the
                                       next ``gram_last``
core reset in mid-frame                beats taken before the reset are
                                       discarded and not counted, and the count
                                       restarts at beat 1 after the reset
AXI reset in mid-frame                 no effect on framing
=====================================  ========================================

A dropped frame adds one to FRAME_ERRORS, sets STATUS.FRAME_ERROR and gives
no output. Its beats are taken at the normal rate. Because the beat after
every ``gram_last`` is beat 1 of a new frame, the input regains framing at the
first frame of 64 beats.

3.5 Flow control and order
--------------------------

The input holds two matrix slots and a short skid buffer. It takes beats back
to back while a slot is free or being filled. Outside reset, ``gram_ready``
falls only when both slots hold complete matrices that the engine has not
finished loading, and it rises again after the engine has loaded the older
one. The output holds two matrix slots. The engine starts the output of a
matrix only into a free slot, and waits for one otherwise.

Inverses leave in the order in which their frames were kept, one inverse for
each kept frame. ``inv_last`` is 1 on beat 64 of each inverse. ``inv_valid``
may fall between the beats of a matrix. Once ``inv_valid`` is 1, it and
``inv_data``, ``inv_exp``, ``inv_err`` and ``inv_last`` hold until the beat is
taken, except through a core reset (section 6). No latency from input to
output is fixed.

3.6 Throughput
--------------

The sustained rate is measured with the matrices of the workload set offered
back to back and ``inv_ready`` held at 1. The figure is the largest interval,
in ``clk`` cycles, between the ``inv_last`` beats of consecutive matrices. The
limits for each column count are given below.

=======  ===============================
C        Largest interval (clk cycles)
=======  ===============================
3        1,300
4        1,100
5        950
=======  ===============================

4 Registers
===========

4.1 Register map
----------------

The registers are word aligned and 32 bits wide. Address bits [1:0] are
ignored.

=======  ==============  =======  ============  =================================
Offset   Name            Access   Reset         Meaning
=======  ==============  =======  ============  =================================
0x000    ID              RO       0x4D494E56    block identifier ("MINV")
0x004    CTRL            RW       0x00000000    bit 0 ENABLE
0x008    SIGMA           RW       0x00010000    regularization, s = SIGMA * 2^-16
                                                input LSB
0x00C    STATUS          RO, W1C  0x00000000    sticky flags and BUSY
0x010    CLAMP_COUNT     RO       0x00000000    clamped pivots and saturations,
                                                bits [15:0]
0x014    FRAME_ERRORS    RO       0x00000000    dropped input frames, bits [15:0]
0x018    MATRIX_COUNT    RO       0x00000000    inversions completed, bits [31:0]
0x01C    COLUMNS         RO       C             number of grid columns
=======  ==============  =======  ============  =================================

The fields of CTRL and STATUS are listed below. Bits not listed read 0 and
ignore writes.

==========  =====  ===========  ==============================================
Register    Bit    Field        Meaning
==========  =====  ===========  ==============================================
CTRL        0      ENABLE       the engine starts a new matrix only while 1
STATUS      0      CLAMP        a pivot was clamped or a value saturated
                                (sticky, write 1 to clear)
STATUS      1      FRAME_ERROR  an input frame was dropped (sticky, write 1 to
                                clear)
STATUS      2      BUSY         the engine holds a matrix (live, read only)
==========  =====  ===========  ==============================================

ENABLE and SIGMA are sampled in one cycle, when the engine starts a matrix,
and the matrix keeps these values to its end. A matrix that waits complete
behind another starts when the output pass of the matrix ahead of it starts,
before that matrix's first output beat. Because ENABLE resets to 0, the
engine starts no matrix after reset until software writes CTRL. BUSY is 1
from the start of a matrix's load until its last result is written into an
output slot. A matrix waiting in an input slot or leaving from an output
slot does not set BUSY.

4.2 Accesses
------------

The responses are given below.

==================================  ==========================================
Access                              Response
==================================  ==========================================
read of a listed register           its value, OKAY (0b00)
write of CTRL or SIGMA              bytes with their strobe set are written,
                                    OKAY
write of STATUS                     a 1 in data bit 0 or 1 clears that
                                    bit, strobes ignored, OKAY
write of ID, a counter or COLUMNS   ignored, OKAY
read of any other address           0, SLVERR (0b10)
write of any other address          ignored, SLVERR
==================================  ==========================================

The slave takes at most one write and one read at a time. A write is accepted
on the edge of the later of its AW and W handshakes, and AW before W, W before
AW and both together give the same result. After the first of the two
handshakes, the slave takes no further write address or data until the B
response of that write has been taken, and after an AR handshake it takes no
further read address until the R response has been taken. No response latency
is fixed, and every accepted write gets one B response and every accepted read
one R response, except through an AXI reset.

4.3 Status updates
------------------

Counters wrap and are not cleared by W1C writes. Each count is read whole in
one access. Every event is counted once, whichever phase of ``axi_clk`` it
falls on. No latency from an event to the register is fixed, but a read
accepted after the point given below always includes the event.

================================  ==============================  ==================================
Event                             Registers                       Included in any read accepted after
================================  ==============================  ==================================
pivot clamped                     CLAMP_COUNT +1, STATUS.CLAMP    the ``inv_last`` beat of its matrix
loaded diagonal saturated         CLAMP_COUNT +1, STATUS.CLAMP    the ``inv_last`` beat of its matrix
saturation in a matrix            CLAMP_COUNT +1, STATUS.CLAMP    the ``inv_last`` beat of the matrix
matrix completed                  MATRIX_COUNT +1                 the ``inv_last`` beat of the matrix
input frame dropped               FRAME_ERRORS +1,                the ``inv_last`` beat of any later
                                  STATUS.FRAME_ERROR              kept frame
================================  ==============================  ==================================

A matrix with ``inv_err`` set adds at least one to CLAMP_COUNT, and a matrix
without it adds none. Each clamped pivot and each saturated diagonal counts
once, and any number of saturations in one matrix count once together. The
reference model gives the count of each matrix, and every case set gives the
total of its matrices.

5 Sample bus
============

``smp_out_data`` and ``smp_out_valid`` equal ``smp_in_data`` and
``smp_in_valid`` of exactly two ``clk`` cycles earlier, in every cycle. The
pipeline has no reset and no clock gate, and neither reset nor the engine's
activity affects it. Its outputs are unknown for the first two cycles after
the clock starts, because the pipeline registers are not reset.

6 Resets
========

6.1 Reset timing
----------------

Each reset port passes through a synchronizer of two flip-flops without reset
pins, and the registers behind it are reset synchronously. A change at the
port therefore reaches the domain's registers on the third rising edge of the
domain's clock after the change, in both directions. No transfer of the domain
takes place on any edge from the fourth after the port falls to the third
after it rises. Transfers on the first three edges after the port falls may be
lost. A reset must be held low across at least two rising edges of its
domain's clock, with the clock running. At power-up both resets must be
applied.

6.2 Reset of one domain
-----------------------

Each domain can be reset alone. The effect of each reset is listed below.

==============  ================================  ===============================
Item            Core reset (``rst_n``)            AXI reset (``axi_rst_n``)
==============  ================================  ===============================
engine          stops, matrix in flight dropped   finishes its matrix with the
                                                  values sampled at its start
input slots     emptied, beat count to 0          kept
output slots    emptied, partial inverse never    kept, streaming continues
                completed
``gram_ready``  0 during reset                    not affected
``inv_valid``,  0 during reset and until the       not affected
``inv_last``,   first beat of a new inverse
``inv_err``
CTRL, SIGMA     kept                              reset (ENABLE to 0)
STATUS,         reset to 0, read as 0 during      kept, and counting continues
counters        reset
AXI ports       not affected                      every ready and valid 0 during
                                                  reset
sample bus      not affected                      not affected
==============  ================================  ===============================

After a core reset, the first output beat is beat 1 of a new inverse, and
the rest of an inverse cut by the reset is never sent. No port marks the cut,
so framing by ``inv_last`` alone would join the beats taken before the reset
to the next inverse. The sink must therefore be reset with the core domain,
by ``rst_n`` itself or by the chip reset that drives it, and discard the
beats of an unfinished inverse when that reset is applied. Only frames that
end after the core domain leaves reset are inverted.

After an AXI reset, matrices waiting in the input slots stay there until
software writes CTRL.ENABLE again. They are then inverted with the SIGMA value
in force at their start, so none is inverted with a default value that
software did not choose. An AXI transfer in progress when the reset is applied
gets no response.

7 Concurrent requests
=====================

The outcome of each case in which requests meet on one register or resource is
given below. Where the table says that the order is free, a testbench must
accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - read and write of one register accepted on the same edge
     - The read returns the value before the write.
   * - read accepted after a write is accepted and before its B response is
       taken
     - The order is free. The read returns the old or the new value.
   * - read accepted after the B response of a write is taken
     - The read returns the written value. For STATUS it returns the cleared
       bits, unless a new event has set them again.
   * - write address and write data in either order or together
     - The same write. One B response follows the later handshake.
   * - second write or read offered while one is outstanding
     - It waits, ready held at 0, until the response of the first is taken.
   * - SIGMA or CTRL written while a matrix is in the engine
     - The matrix keeps the values sampled at its start. A matrix that starts
       after the B response is taken uses the new values. The start of a
       matrix between acceptance and response may use either. A BUSY read of
       1 with one matrix in the block shows that its load has started.
   * - ENABLE cleared while a matrix is in the engine
     - The matrix completes and leaves. No new matrix starts, and the input
       keeps taking beats until both slots are full.
   * - W1C write to STATUS and a new event on the same bit
     - An event on or before the edge that accepts the write is cleared. An
       event after the edge on which the B response is taken leaves the bit
       set. Between the two the order is free. The counter counts the event
       in all cases. A dropped frame whose last beat is taken while both
       input slots hold complete matrices is counted, and sets FRAME_ERROR,
       when a slot frees. A W1C write accepted before then does not clear it.
   * - input slots full (ENABLE 0, or the output blocked)
     - At least two complete matrices are taken, and a few beats of the next
       may enter the skid buffer. Then ``gram_ready`` falls. No beat is lost
       or taken twice.
   * - output slots full (``inv_ready`` held at 0)
     - The output slots fill, and the engine holds its finished matrix
       until a slot frees. The back-pressure then reaches ``gram_ready``.
       Order and data are kept.
   * - core reset during AXI traffic
     - AXI transfers complete normally. STATUS and the counters read 0 while
       the core is in reset, a W1C write has no effect, and writes of CTRL
       and SIGMA are kept.
   * - AXI reset while the engine is busy
     - As in section 6.2. The matrix in the engine and the inverses in the
       output slots leave normally, and their events are counted.
   * - both resets together
     - Each domain leaves reset on its own edge. The order of release is
       free.
