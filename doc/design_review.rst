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

This change needs the same review as the plan, by reviewers who had no part
in the design and who work concrete cases through it against the requirements
and the specification. Its findings will be added to the table of section 1,
each with its failing case, severity, fix and cover, when that review is done.
