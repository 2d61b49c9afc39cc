============================
CANBY-MINV Design Review
============================

1 Findings
==========

Before design work, the plan was reviewed against the requirements by working
concrete cases through it and recomputing its budgets. Only faults that could
be shown with a failing case were reported. The findings are listed below with
their severity, the fix now in the plan or the reason for none, and the test or
run that covers each. Bench runs are named by their run name.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Cover
   * - D1
     - In the product phase both operands of conj(R_mi) d_m^-1 R_mj come from
       row m in one single-port bank, so the 816 terms need 1,360 reads, or
       340 cycles against the 204 planned.
     - Serious
     - U and R share one bank of each pair and T = D^-1 R lies in the other,
       so the inversion and the product each read one operand from each bank.
     - RTL assertion (no bank accessed twice in a cycle), workload
   * - D2
     - An exponent set at the first write of a row of R cannot hold a larger
       element written at a later diagonal, and row 0 of an inverse with
       x00 = 2^-4 and x0,15 = 1/4 overflows by two bits.
     - Serious
     - The exponents of R are fixed before the inversion from the bound
       abs(R_ij) <= sqrt(d_i / s), and an output pass sets each output row's
       exponent from all 16 elements before rounding.
     - edges (largest element of a row last), model accuracy test against
       double precision
   * - D3
     - The cycle table used the average column load and an 8-cycle drain,
       while with rows dealt r mod 4 the busiest column and the 12-cycle
       pipeline give about 1,016 cycles.
     - Serious
     - Rows are dealt in folded order, the next diagonal issues as soon as its
       operands are written, and the budget is recounted on the busiest
       column with the full depth (942 cycles in the specification).
     - workload (``inversion_cycles`` against the 1,100-cycle limit)
   * - D4
     - A column of about 9,400 cells makes C = 3 the count nearest 50,000,
       which runs 1,170 to 1,300 cycles against a 1,100-cycle limit.
     - Serious
     - The rule stays, because the requirements accept 3 to 5 columns with
       their own cycle figures. The limit follows the chosen C and is
       re-locked if C is not 4, and the design is parametric in C.
     - synthesis for each C tried, with cell counts recorded in runs/
   * - D5
     - A sample stage gated by the input valid repeats a sample when valid
       falls, and a 10-cycle core reset drops about 12 beats of a stream
       that has no ready.
     - Serious
     - The sample pipeline has no reset and no clock gate, and its output
       equals its input two cycles earlier in every cycle.
     - core_reset and axi_reset (sample outputs checked every cycle)
   * - D6
     - Two identical users with s = 2^-4 give a pivot that rounds to 0 or
       below and makes the Newton-Raphson step diverge, and a power-of-two
       pivot gives a reciprocal of 1.0 that wraps to -1.
     - Serious
     - A pivot below the larger of s and one LSB is clamped, with a sticky
       bit, a counter and ``inv_err``, and the round stage renormalizes 1.0
       to 0.5 with the exponent raised by one.
     - edges, nosigma, reciprocal unit test over every seed-table entry
   * - D7
     - After a 10-cycle core reset at Gram beat 20 the source resumes with
       beat 21, which the loader takes as beat 0, so every later matrix is
       misframed.
     - Serious
     - The input frames by ``gram_last`` and its beat count, drops a frame
       whose ``gram_last`` is not on beat 64 and sets a sticky framing error,
       and the sink frames the output by ``inv_last``.
     - core_reset, framing
   * - D8
     - An AXI reset with two matrices queued returns s to its default and the
       queued matrices are inverted with it unmarked, and a one-cycle core
       event on a ``clk`` edge that ``axi_clk`` does not see is lost.
     - Serious
     - An AXI reset clears ENABLE, so no matrix starts until software enables
       it again, and only levels cross between the domains.
     - axi_reset, status_phase, axi_meet
   * - D9
     - Reserving M6 over the whole 42 um south macro row leaves the south
       sinks reachable only by M7 verticals, and a trunk net with pins at
       several x positions cannot be routed on M7 alone.
     - Serious
     - The sample band is about 26 um at the bottom of the south row, the
       clock's M6 trunks use the rest, and repeaters sit in the channels
       between the south-row macros.
     - clock-routing report on the routed design, sign-off routing check
   * - D10
     - Sign-off holds port registers to 30 ps of the mean clock arrival, and
       the plan put 514 sample registers behind two gates at the far ends of
       the tree under only the 80 ps skew target.
     - Serious
     - The sample stages are ungated, and the clock plan holds port
       registers to 25 ps of the mean arrival.
     - sign-off clocks check in both modes, skew script
   * - D11
     - One 128x64 SRAM a slot needs two writes for each 128-bit beat, so
       ``gram_ready`` falls every other cycle and the load takes 128 cycles.
     - Minor
     - Each beat is split across the two SRAMs of its side with the slot
       chosen by the top address bit, and the loader reorders the elements so
       that each bank takes one a cycle.
     - workload (``gram_ready`` high while a slot is free), backpressure
   * - D12
     - A 128x64 macro's 5.7 mA on four 0.12 um M5 straps, with M8 crossings
       every 33.6 um, drops 23 mV (3.3%) before the chip grid adds its share.
     - Minor
     - The grid is designed for 2% at the block's pins with an M8 pitch of
       15 um or less over the macro rows, and the integration notes give the
       1% left to the chip grid.
     - sign-off ir check at the workload's power
   * - D13
     - The cell ceiling of 100,000 with the size ratio of 1.5 passes a
       netlist of 150,000 cells, three times the plan.
     - Minor
     - Not changed. The ceiling is set at twice the estimate because
       synthesis settings alone move the count by half, and the planned size
       is held by the first synthesis and the choice of C.
     - sign-off size check, first synthesis recorded in runs/

2 Architecture change
=====================

The engine as built differs from the reviewed plan in its middle phase. The
plan formed R = L^-1 diagonal by diagonal in a phase of its own after the
elimination. The RTL instead folds the triangular inversion into the
elimination, applying each step's row operations also to the lower part of
every working row, so that the rows of R are complete when elimination ends
and the product follows at once (doc/specification.rst, sections 1 and 3).
The change brings a copy of the odd rows of R from bank B to bank A, a product
that reads only bank A and writes only bank B, a cache of T = D^-1 R in the
columns in place of stored rows of T, exponents of R fixed at the load from
sqrt(a_ii / s), and 1,037 cycles an inversion as measured at C = 4. The fixes
recorded above for D1, D2 and D3 describe the plan rather than this design,
and the choice of C = 4 departs from the rule kept in D4.

The change was reviewed in the same way as the plan, against the
requirements, the specification and the arithmetic. Its findings are listed
below with their severity, the proposed fix and the test or run that should
cover each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Proposed fix
     - Cover
   * - A1
     - For 0 < SIGMA < 0x8000 the loader adds (SIGMA + 2^15) >> 16 = 0 to the
       diagonal, but t = floor(log2 s) is taken from the unrounded s. With
       SIGMA = 1 (t = -16) and g00 = g11 = 16384, g01 = 8192, e_R(1) = 1 and
       R_10 = -0.5 rounds to 0, so the output gives 0 at (1,0) and 6.10e-5 at
       (0,0) against -4.07e-5 and 8.14e-5, with ``inv_err`` low, while
       SIGMA = 0 gives e_R(1) = -7 and an exact R_10.
     - Serious
     - Take t from the integer that the loader adds, floor(log2((SIGMA +
       2^15) >> 16)), and use t = 0 when that integer is 0, so that 2^t never
       exceeds the regularization actually in A.
     - edges (this pair at SIGMA = 1 and 0x1000), model accuracy test with
       s below 0.5 LSB against double precision
   * - A2
     - The R bound and the product reference -t - 32 assume that every
       eigenvalue of A is at least 2^t, but the clamp only holds each pivot
       at or above the larger of s and one LSB. The positive definite block
       a00 = 1, a11 = a22 = 32762, a01 = a12 = 181 at SIGMA = 0 has pivots 1,
       1 and 1 (none clamped) and a smallest eigenvalue of 9.3e-10, so
       R_20 = 32761 saturates at 512 (e_R(2) = -7) and every product term at
       8, against (A^-1)_00 = 1.07e9, with ``inv_err`` low.
     - Serious
     - Raise ``inv_err`` and count a clamp whenever an R element, an aligned
       product term or a product element saturates, and state this in
       doc/interface.rst. The same flag catches an input that is not
       positive semidefinite, such as this block less I at the default SIGMA
       of 0x00010000, which also passes with unit pivots.
     - edges (the block at SIGMA = 0, and less I at 0x00010000, expecting
       ``inv_err``), model check that no matrix of any set saturates with
       ``inv_err`` low
   * - A3
     - The loaded diagonal saturates at 2^16 - 1 without a flag. With
       G = 32767 I and SIGMA = 0xFFFF0000 (s = 65535 LSB) every a_ii is 65535
       instead of 98302, no pivot falls below s_trunc = 65535, and every
       output diagonal is 1/65535 against 1/98302 (50% high) with ``inv_err``
       low.
     - Minor
     - Count a saturated diagonal as a clamp (``inv_err``, CLAMP_COUNT), and
       state in doc/interface.rst that no diagonal can saturate while SIGMA
       is at most 0x80007FFF.
     - edges (32767 I at SIGMA = 0xFFFF0000, expecting ``inv_err``)
   * - A4
     - At C = 5 folded order puts rows 4, 5, 14 and 15 on column 4, which
       paces the early steps and the product, so C = 5 takes 1,079 cycles
       against the requirements' figure of about 950. C = 3 takes 1,391
       against about 1,300.
     - Minor
     - At C = 3 and C = 5 deal row 0, which is never updated, to column 0
       and fold rows 1 to 15 over the columns, in the loader and the
       sequencer alike. Counted as in the specification this gives 385 entry
       cycles and 34 + 224 product slots at C = 5 (about 935 cycles in all),
       and 543 and 51 + 321 at C = 3 (about 1,287). C = 4 keeps folded order,
       which is better there (449 entry cycles against 465).
     - engine bench on workload at C = 3 and C = 5 against 1,300 and 950
       cycles
   * - A5
     - The only stated copy of SIGMA is the latch behind ``load_sigma``,
       which takes the next matrix's value at that matrix's ``load_start``
       (the start of this matrix's output pass) and follows SIGMA while the
       engine is idle. An output pass that forms e_P(x) = -t - 32 + n(x) from it gives
       every inv_exp of a matrix 8 too low when SIGMA goes from 0x00010000
       (t = 0) to 0x01000000 (t = 8) before the next matrix starts, and an
       AXI reset during the output pass shifts it the same way.
     - Minor
     - Hold the 16 values of e_P for the output pass from the end of the
       product, apart from the latch used by the load and the reciprocal
       core, and state this in the specification.
     - a bench run that writes a new SIGMA during the last matrix's output
       pass and expects its output unchanged, and axi_reset at the same
       point

The recount at C = 4 (449 entry cycles, 126 cycles between steps and 1 for
the last reciprocal, 36 + 14 for the copy, 40 + 260 + 13 for the product and
1,037 in all), the bank use of the load, the steps, the copy, the product and
the output pass, the 16-cycle pivot loop against steps of at least 24 cycles,
the number ranges for SIGMA of 0x8000 or more with a positive semidefinite
input, and a reset of either domain in mid-matrix were checked and found
sound.
