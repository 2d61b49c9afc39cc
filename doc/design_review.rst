============================
CANBY-MINV Design Review
============================

1 Findings
==========

Before design work, the plan was reviewed against the requirements by working
concrete cases through it and recomputing its budgets. Only faults that could
be shown with a failing case were reported. The findings are listed below with
their severity, the fix now in the plan or the reason for none, and the test or
run that covers each. Bench runs are the runs of ``tb/canby_minv_tb.sv`` named
in ``design.json``, and case sets are those of ``tests/cases/``. A cover marked
(not yet run) rests on a stage or check that has not been run on this design.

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
     - RTL assertion in ``minv_xbar`` (one access a bank a cycle), active in
       every bench run and the engine bench, workload run
   * - D2
     - An exponent set at the first write of a row of R cannot hold a larger
       element written at a later diagonal, and row 0 of an inverse with
       x00 = 2^-4 and x0,15 = 1/4 overflows by two bits.
     - Serious
     - The exponents of R are fixed before the inversion from the bound
       abs(R_ij) <= sqrt(d_i / s), and an output pass sets each output row's
       exponent from all 16 elements before rounding.
     - edges run (largest element of a row last), ``model/accuracy.py``
       against double precision
   * - D3
     - The cycle table used the average column load and an 8-cycle drain,
       while with rows dealt r mod 4 the busiest column and the 12-cycle
       pipeline give about 1,016 cycles.
     - Serious
     - Rows are dealt in folded order, the next diagonal issues as soon as its
       operands are written, and the budget is recounted on the busiest
       column with the full depth (942 cycles in the specification).
     - workload run (``inversion_cycles`` of 1,037 against the stated figure
       and the 1,100-cycle limit)
   * - D4
     - A column of about 9,400 cells makes C = 3 the count nearest 50,000,
       which runs 1,170 to 1,300 cycles against a 1,100-cycle limit.
     - Serious
     - The rule stays, because the requirements accept 3 to 5 columns with
       their own cycle figures. The limit follows the chosen C and is
       re-locked if C is not 4, and the design is parametric in C.
     - synthesis at C = 3, 4 and 5 in R01 and R03, recorded in runs/
   * - D5
     - A sample stage gated by the input valid repeats a sample when valid
       falls, and a 10-cycle core reset drops about 12 beats of a stream
       that has no ready.
     - Serious
     - The sample pipeline has no reset and no clock gate, and its output
       equals its input two cycles earlier in every cycle.
     - sample checker of every bench run, core_reset and axi_reset runs
       (resets in mid-traffic)
   * - D6
     - Two identical users with s = 2^-4 give a pivot that rounds to 0 or
       below and makes the Newton-Raphson step diverge, and a power-of-two
       pivot gives a reciprocal of 1.0 that wraps to -1.
     - Serious
     - A pivot below the larger of s and one LSB is clamped, with a sticky
       bit, a counter and ``inv_err``, and the round stage renormalizes 1.0
       to 0.5 with the exponent raised by one.
     - edges and nosigma runs, reciprocal unit bench
       (``tests/recip/run.sh``) over every seed-table entry
   * - D7
     - After a 10-cycle core reset at Gram beat 20 the source resumes with
       beat 21, which the loader takes as beat 0, so every later matrix is
       misframed.
     - Serious
     - The input frames by ``gram_last`` and its beat count, drops a frame
       whose ``gram_last`` is not on beat 64 and sets a sticky framing error,
       and the sink frames the output by ``inv_last``.
     - core_reset and framing runs
   * - D8
     - An AXI reset with two matrices queued returns s to its default and the
       queued matrices are inverted with it unmarked, and a one-cycle core
       event on a ``clk`` edge that ``axi_clk`` does not see is lost.
     - Serious
     - An AXI reset clears ENABLE, so no matrix starts until software enables
       it again, and only levels cross between the domains.
     - axi_reset, status_phase and axi_meet runs
   * - D9
     - Reserving M6 over the whole 42 um south macro row leaves the south
       sinks reachable only by M7 verticals, and a trunk net with pins at
       several x positions cannot be routed on M7 alone.
     - Serious
     - The sample band is about 26 um at the bottom of the south row, the
       clock's M6 trunks use the rest, and repeaters sit in the channels
       between the south-row macros.
     - ``scripts/own/clock_report.py`` trunk layers on the routed design,
       sign-off routing check (not yet run)
   * - D10
     - Sign-off holds port registers to 30 ps of the mean clock arrival, and
       the plan put 514 sample registers behind two gates at the far ends of
       the tree under only the 80 ps skew target.
     - Serious
     - The sample stages are ungated, and the clock plan holds port
       registers to 25 ps of the mean arrival.
     - sign-off clocks check in both modes, ``scripts/own/clock_report.py``
       skew and port-register arrival (not yet run)
   * - D11
     - One 128x64 SRAM a slot needs two writes for each 128-bit beat, so
       ``gram_ready`` falls every other cycle and the load takes 128 cycles.
     - Minor
     - Each beat is split across the two SRAMs of its side with the slot
       chosen by the top address bit, and the loader reorders the elements so
       that each bank takes one a cycle.
     - workload run (the first two matrices enter in 128 cycles),
       backpressure run
   * - D12
     - A 128x64 macro's 5.7 mA on four 0.12 um M5 straps, with M8 crossings
       every 33.6 um, drops 23 mV (3.3%) before the chip grid adds its share.
     - Minor
     - The grid is built with an M8 pitch of 10.8 um for each net. The block
       misses its 2% design share, and the integration notes give the chip
       grid what the block leaves on each rail.
     - sign-off ir check at the workload's power: VDD 2.23%, VSS 2.10% (R34)
   * - D13
     - The cell ceiling of 100,000 with the size ratio of 1.5 passes a
       netlist of 150,000 cells, three times the plan.
     - Minor
     - Not changed. The ceiling is set at twice the estimate because
       synthesis settings alone move the count by half, and the planned size
       is held by the first synthesis and the choice of C.
     - R01 and R03 cell counts in runs/, sign-off size check (not yet run)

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
but their covers run on the design as built. The choice of C = 4 departs from
the rule kept in D4.

The change was reviewed in the same way as the plan, against the
requirements, the specification and the arithmetic. Its findings are listed
below with their severity, what was done about each, and the test or run that
now covers it. The engine bench is ``tests/engine/run.sh``, which runs every
case set through ``minv_engine`` alone.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 33 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Cover
   * - A1
     - For 0 < SIGMA < 0x8000 the loader adds (SIGMA + 2^15) >> 16 = 0 to the
       diagonal, but t = floor(log2 s) is taken from the unrounded s. With
       SIGMA = 1 (t = -16) and g00 = g11 = 16384, g01 = 8192, e_R(1) = 1 and
       R_10 = -0.5 rounds to 0, so the output gives 0 at (1,0) and 6.10e-5 at
       (0,0) against -4.07e-5 and 8.14e-5, with ``inv_err`` low, while
       SIGMA = 0 gives e_R(1) = -7 and an exact R_10.
     - Serious
     - Fixed in commit 27c5f45. The sequencer takes t = floor(log2 S) from
       S = (SIGMA + 2^15) >> 16, the integer that the loader adds, one cycle
       after the matrix start, and uses t = 0 when S is 0. At s = 1/16 LSB
       the median error against double precision fell from 3.67e-02 to
       9.90e-03.
     - edges run with the tinysigma set (this pair at SIGMA = 1) and the
       edges set (the pair at 0x1000), engine bench on both sets,
       ``model/accuracy.py`` at s = 1/16 LSB
   * - A2
     - The R bound and the product reference -t - 32 assume that every
       eigenvalue of A is at least 2^t, but the clamp only holds each pivot
       at or above the larger of s and one LSB. The positive definite block
       a00 = 1, a11 = a22 = 32762, a01 = a12 = 181 at SIGMA = 0 has pivots 1,
       1 and 1 (none clamped) and a smallest eigenvalue of 9.3e-10, so
       R_20 = 32761 saturates at 512 (e_R(2) = -7) and every product term at
       8, against (A^-1)_00 = 1.07e9, with ``inv_err`` low.
     - Serious
     - Fixed in commit 27c5f45. Each column flags an aligned term outside 36
       bits and a written result outside 17 bits, and the adder tree flags a
       product element outside 17 bits after rounding. Any such flag raises
       ``inv_err`` and adds one to CLAMP_COUNT for the matrix, as
       doc/interface.rst (section 3.3) and doc/arithmetic.rst (section 5)
       state. The same flag catches an input that is not positive
       semidefinite.
     - nosigma run (the block at SIGMA = 0), edges run with the unitsigma
       set (the block less I at 0x00010000), both expecting ``inv_err`` and
       the exact CLAMP_COUNT of each set, engine bench on both sets
   * - A3
     - The loaded diagonal saturates at 2^16 - 1 without a flag. With
       G = 32767 I and SIGMA = 0xFFFF0000 (s = 65535 LSB) every a_ii is 65535
       instead of 98302, no pivot falls below s_trunc = 65535, and every
       output diagonal is 1/65535 against 1/98302 (50% high) with ``inv_err``
       low.
     - Minor
     - Fixed in commit 27c5f45. A loaded diagonal equal to 2^16 - 1 while S
       is above 2^15 counts as one clamp (``inv_err``, CLAMP_COUNT), and
       doc/interface.rst (section 3.3) states that no diagonal saturates
       while SIGMA is at most 0x80007FFF.
     - edges run with the fullsigma set (32767 I and the zero matrix at
       0xFFFF0000, 32 counts), engine bench on fullsigma
   * - A4
     - At C = 5 folded order puts rows 4, 5, 14 and 15 on column 4, which
       paces the early steps and the product, so C = 5 takes 1,079 cycles
       against the requirements' figure of about 950. C = 3 takes 1,391
       against about 1,300.
     - Minor
     - Not changed. The block is built at C = 4, where folded order is the
       better deal (449 entry cycles against 465), so the column count stays
       at 4 and folded order is kept at every count. C = 3 therefore misses
       its figure at 1,391 cycles against 1,300, and C = 5 at 1,079 against
       950 (doc/specification.rst, sections 4 and 6). The dealing proposed
       for them (about 1,287 and 935 cycles) was not built.
     - engine bench at C = 3 and C = 5 (1,391 and 1,079 cycles, R01 and
       R03). The workload run holds each count to its own figure and limit,
       but has been run at C = 4 only.
   * - A5
     - The only stated copy of SIGMA is the latch behind ``load_sigma``,
       which takes the next matrix's value at that matrix's ``load_start``
       (the start of this matrix's output pass) and follows SIGMA while the
       engine is idle. An output pass that forms e_P(x) = -t - 32 + n(x) from
       it gives every inv_exp of a matrix 8 too low when SIGMA goes from
       0x00010000 (t = 0) to 0x01000000 (t = 8) before the next matrix
       starts, and an AXI reset during the output pass shifts it the same
       way.
     - Minor
     - No RTL change was needed. The output pass already kept e_P of each
       row (``product_scale`` in ``minv_out_pass``), taken from the adder
       tree with the row's diagonal element, and its row exponents until
       the next product starts, and it never reads the latch. Commit 27c5f45
       states the hold in doc/arithmetic.rst (section 6) and adds the engine
       bench check, and doc/specification.rst states it in section 3.6.
     - engine bench (SIGMA changed during the last output pass of every
       set), axi_meet run (SIGMA written during the last inverse), axi_reset
       run (AXI reset during the last inverse)

The recount at C = 4 (449 entry cycles, 126 cycles between steps and 1 for
the last reciprocal, 36 + 14 for the copy, 40 + 260 + 13 for the product and
1,037 in all), the bank use of the load, the steps, the copy, the product and
the output pass, the 16-cycle pivot loop against steps of at least 24 cycles,
the number ranges for SIGMA of 0x8000 or more with a positive semidefinite
input, and a reset of either domain in mid-matrix were checked and found
sound.

3 Second review of the plan
===========================

A second review worked five more cases through the plan. Each case was then
tried on the design as built, with the test or run named in the last column,
and the findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 33 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Cover
   * - E1
     - With every diagonal at 0.9 of full scale, a pair (0,1) of 50 LSB and
       s = 1 LSB, the fixed exponent of R gives e_R = -7, so R_10 = -1.70e-3
       is stored as 0. Element (1,0) of the inverse is then 0 against
       -5.749e-8 in double precision, 30.9 output LSBs or 1.70e-3 of the
       row's largest element, and a bit-exact model hides the loss. s = 0
       gives the same.
     - Minor
     - Not changed. doc/arithmetic.rst (section 7.2) now states an element
       error limit derived from the roundings of R, T and the output, and
       the element lies within it (106.1 LSBs). The loss is recorded as a
       precision property (section 7.3). An exponent for each R row taken
       from the data would keep these bits.
     - rbound run (rbound and rboundzero sets, bit-exact on the RTL),
       ``tests/review/error_limit.py`` on every case set
   * - E2
     - The plan stores T in the other bank of each pair and leaves the
       write-back conflicts of single-port banks uncounted, which can take
       an inversion at C = 4 past 1,100 cycles.
     - Serious
     - Handled by the architecture change (section 2). T is never stored
       but formed in a cache of column registers, U and R share the rows
       of one bank, the product reads only bank A and writes only bank B,
       and no bank sees two accesses in one cycle.
     - workload run (every interval between ``inv_last`` beats of
       back-to-back matrices is 1,037 cycles against 1,100), RTL assertion
       in ``minv_xbar``
   * - E3
     - After a core reset in mid-inverse, a sink that frames by
       ``inv_last`` alone joins the beats taken before the reset to the
       next inverse, and hands the detector a wrong matrix.
     - Serious
     - The block never resumes a cut inverse, and no port is added.
       doc/interface.rst (section 6.2) and doc/integration.rst (section 3)
       now require the sink to take the block's core reset and discard an
       unfinished inverse on it.
     - core_reset run (reset with 20 beats of an inverse taken and beat 21
       offered, ``inv_valid`` low in reset, first beat after it beat 1 of
       the next kept frame, 64 beats with ``inv_last`` on beat 64 only,
       bit-exact)
   * - E4
     - The plan's unit estimates (17,400 cells and 5,500 a column) put
       C = 5 nearest 50,000 cells, and C = 5 misses its own figure of 950
       cycles while it would meet 1,100.
     - Serious
     - Not followed. The synthesized counts lie far above 50,000 at every
       count, the block is built at C = 4, and the departure from the rule
       is recorded as open (doc/specification.rst, section 6). C = 4 meets
       its 1,100 cycles at 1,037, and C = 5 takes 1,079 against 950 (A4).
     - R01 and R03 cell counts, engine bench at C = 5, workload run at C = 4
   * - E5
     - The plan times ``clk`` to ``axi_clk`` paths as synchronous with no
       allowance for skew between the two clock ports at chip level, so
       the chip's skew between the ports goes straight into the hold and
       setup of every crossing path, against a hold uncertainty of 8 ps.
     - Serious
     - Both SDCs add 25 ps of port skew to the inter-clock uncertainty in
       both directions (55 ps and 75 ps setup, 33 ps hold), and
       doc/integration.rst (section 2) states the 25 ps window.
     - inter-clock uncertainty in both SDCs, crossing paths in the func
       timing reports of the routed run (not yet run)

4 First closure pass
====================

The first closure pass (R18) found the faults below in the plan and the flow.
Each is listed with its fix and the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 33 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Cover
   * - F1
     - Both modes held ``scan_en`` constant, so no repair stage saw it and
       it drove 14,145 scan-enable pins from the port (816 ns of slew).
     - Serious
     - ``scan_en`` is an ordinary input in ``shift`` with its 30% budget,
       buffered by location at placement, and only ``func`` holds it at 0.
       Hold in ``shift`` is repaired by a stage of its own.
     - R18 placement (worst arrival 1,180 ps after the port), shift hold
       stage (41 endpoints repaired), sign-off electrical check
   * - F2
     - The grade signs hold unaged, but the SDC sets the 1.1235 late derate
       for the whole slow corner, which ages the capture clock of every hold
       check at SS.
     - Minor
     - Not changed. The timer picks a derate by early or late and by clock
       or data path, not by check, and sign-off times setup and hold of a
       mode at one corner in one session, so the end-of-life factor cannot
       be put on setup alone. The stricter figure is kept and stated in the
       specification, section 10.1.
     - hold items of the sign-off slack check at SS
   * - F3
     - The tree builder's dummy loads sit on leaf nets, and a rule that
       calls every net driving a buffer a trunk read 682 leaf nets as trunks
       below M6.
     - Minor
     - The tree is built without dummy loads, and the clock report counts
       a cell with an open output as a load.
     - R18 tree stage, own clock report
   * - F4
     - An SRAM clock pin hung on a register leaf loads it with several
       flops' worth of capacitance after the leaf was sized, and a net with
       only a register file's write clock is routed as a trunk.
     - Minor
     - Each macro gets one clock buffer for all its clock pins, driven
       from the net above the nearest leaf buffer.
     - R18 tree stage, own clock report (clock-pin slew at TT)
   * - F5
     - Timing on the routed database read no wire parasitics, because an
       extraction fills the database and not the timer, and the SDC picked
       its reference register before any parasitics were loaded.
     - Serious
     - The ECO stage and the stage reports write the extraction out and
       read it back for SS and FF, and read the SDC after it.
     - R18 route.odb: -9.9 ps unannotated against -204.8 ps extracted
   * - F6
     - The register files draw their current through M5 straps and the
       M5-to-M8 stacks of two M8 crossings of each net, which leaves the
       static drop above the 2% design share (R20: 21.8 mV at the south
       output register file).
     - Serious
     - An M8 pitch of 7.2 um for each net brings every point under 14 mV
       by the project's own analysis (R20), but it made the sample band and
       fences taller, and global placement diverged in the west fence at
       two step factors (R24a, R24b). The grid takes 10.8 um, which raises
       the band by 1.9 um only; sign-off reads VDD 2.22% and VSS 2.09%,
       inside the 3% limit and a little above the 2% share.
     - R20, R24a, R24b; sign-off drop check on R26
   * - F7
     - Hold repair in front of the fenced sample registers placed its
       delay cells outside the fence, where the legalizer keeps every cell
       that is not in the fence's group, and the wires back cost up to
       250 ps of setup at SS.
     - Serious
     - Every data buffer whose loads all lie in one fence joins the fence
       before each legalization, in the tree stage and in the global-route
       repair (2,518 buffers at the first legalization of R24's tree).
       Lifting the sample registers' leaves to bring their clock nearer
       the mean was tried and not used (R22).
     - R24 tree and global-route stages; sign-off slack check on R24
   * - F8
     - The ECO stage's detailed route stopped with a segmentation fault
       while it loaded the guides of the repaired block, at 7 and 10
       threads, in the repair session and in a fresh session on the
       written database.
     - Serious
     - The stage routes in a session of its own at a pinned 4 threads, at
       which the guides load (20 minutes) and the route converges on R25's
       block (R26a: 58 minutes, 0 violations). On R26's block the route
       stopped in its third iteration with DRT-1231 (no access point on an
       SI pin that the repair had not touched), so the chain swaps on the
       routed database (``ECO_STAGE = 0``). From R27 the route session
       routes every net along the kept guides at 8 threads, where the
       guides load and the route converges (R27a; F14).
     - R21 (crash), R26a (4 threads), R26 (DRT-1231), R27a
   * - F9
     - Synthesis maps every constant to one tie cell of each kind, and one
       tie net reached 64 register-file pins at 2.04 ns of slew.
     - Minor
     - Placement gives each constant pin a tie cell of its own beside it.
     - R24 placement (13 TIELO and 256 TIEHI cells), sign-off electrical
       check
   * - F10
     - Routed data nets read up to 314 ps of slew at SS (1,302 pins, R24d)
       where placement and the tree stage had repaired them with 20% in
       hand: nets of two to four pins whose global routes detour around the
       horizontal congestion of the south macro row, at a median 2.3 times
       their pins' half-perimeter, and the last setup miss sat on one.
     - Serious
     - A threshold swap on the routed database gives the drivers of slew
       misses and the cells of paths under +10 ps their SLVT twin, which
       has the same outline and pins, under a hold guard in both modes.
       Setup closes (+14.7 ps at SS); 700 pins stay over the limit, whose
       drivers have no faster twin, until an upsize can be routed.
     - R25 swap stage; sign-off slack and electrical checks on R25
   * - F11
     - A database written after an extraction in the same session lost the
       router's patches, and sign-off LVS found 17 M2 shapes of the
       database missing from the GDS.
     - Serious
     - No stage writes a database after an extraction: the swap stage
       writes the routed database as read, and its second session makes
       the listed swaps on it.
     - R25 validation build (LVS failed, then passed); sign-off LVS on R25
   * - F12
     - The delivered SDCs read back with port slacks up to 4.8 ps away from
       the project SDC's. The project session read the SDC before the
       parasitics, so the SDC picked its reference register (the one
       nearest the mean clock arrival) on unloaded wires, and that pick
       differed from the register whose arrivals the delivered file holds.
     - Minor
     - The project session reads the parasitics before the SDC and again
       after it, in sign-off's order. On R25's final database the slacks
       then agree within 0.1 ps (func TT max inputs 170.7 and 170.6 ps).
     - Trial on R25's final database; own SDC read-back check on R26
       (6 of 6 files within 1 ps)
   * - F13
     - Trunk wire below M6 comes mostly from the global router: on R26,
       300 um of the 322 um of routed off-layer trunk wire lies on 8 nets
       whose guides already leave M6 and M7, although each is typed CLOCK,
       has no register clock pin and is held to the clock layers. Four of
       them leave in the first global route and four more in the repair
       rounds' incremental routes. The detailed router adds 22 um on 29
       other nets, in jogs of up to 4 um.
     - Serious
     - Closed by R34 (see the end of this entry). The 0.25 capacity
       adjustment on M6 and M7 is part of the cause: without it, 2 of the 4 nets of the first global route keep
       off-layer guides (R26 scratch routes). Why the router leaves the
       layer range for those two was not found. The leaf nets that reach M6 do so because leaf nets have
       the signal layers M2 to M7. With M6 and M7 whole (R27b) five nets
       keep off-layer guides after the repair rounds, against eight; on the
       routed blocks 30 of 143 trunk nets (R27) and 36 of 165 with the
       twins (R28) have wire off M6 and M7; 34 of 165 on R30. Cause found
       (R30 record, section 4): 123 of the 140 off-layer segments lie under
       the M8 straps, where the grid's M5-to-M8 via stacks draw an M6
       piece 0.534 um tall at every M5 strap, which cuts the horizontal M6
       tracks; the router's two-dimensional stage does not see the clock
       nets' layer range, routes trunks along those rows and puts the
       segments on M4 and M5. Stacks of three rows of cuts instead of
       seven left no trunk guide off M6 and M7 at global route (trial
       S31, 0 of 165 against 6 of 165) and, routed, 18.4 um of off-layer
       trunk wire on 21 nets against 178.6 um on 35, but the static VDD
       drop rose to 3.10% against the 3% limit (R30: 2.22%), so it is not
       taken. Three rows in the core grid and seven in the macro grid
       (R31) keep the drop at 2.23% and leave 15.5 um of off-layer trunk
       wire on 15 nets, in jogs of up to 4 um; it is kept, and the trunk
       check stays open (R32: 16 of 172 nets, 15.7 um). Every leaf net on
       M6 crossed a register-file macro there, whose obstruction leaves M6
       the only horizontal layer over it (R31); from R32 the tree stage
       splits a leaf that straddles a macro, and no leaf net reaches M6.
       What was left on R33 (16 of 169 trunk nets, 17.3 um, and one leaf
       net with 0.5 um on M6) is the detailed router's own choice: routed
       alone on empty M6 and M7, the trunks still jog through M5 (S36).
       From R34 a tree-layer stage after the ECO stage routes those nets
       again with every other wire kept and the layers they must not use
       barred along their paths (``flow/tree_layers.py``): on R33's ECO
       database one round left none of the 17 nets off its layers and no
       routing violation (S37, and R34 in the chain).
     - R26 (own clock report on the guides of ``grt.odb``, on a global
       route without repair, and on ``route.odb``), R30, S31, R31, R32,
       S36, S37, R34
   * - F14
     - The ECO stage's detailed route on R26's block stopped in its third
       iteration with DRT-1231, no access point on the SI pin of a flop
       that the repair had not touched, nor any cell beside it. Skipping
       pin access (``-no_pin_access``) stops the router at once.
     - Serious
     - The route session takes the wire off every signal net and routes
       the block along the kept guides, which for the unchanged nets are
       the route stage's. On R26's repair database it converged in 26
       minutes at 8 threads and left 85 slew pins at SS after the swap
       (R27a), against 171 for a route from empty with a new global route
       (R26c). The stage is in the chain again (``ECO_STAGE = 1``, R27).
     - R26, R26c, R27a
   * - F15
     - The ECO's slew repair put two buffers in series on the sequencer's
       worst path (``load_slew35774``, ``load_slew35773``, 56.9 ps), and a
       setup repair that removes no buffer left it at -5.9 ps. With buffer
       removal allowed inside the router's incremental session, the first
       removal stopped the repair with GRT-0703 on R27's block.
     - Serious
     - The first setup round may remove buffers, slew and setup repair run
       again, and no global route is open during the repairs; the changed
       nets are routed globally alone afterwards (R27d: +6.9 ps after the
       repair on R26's block). Sign-off read -0.1 ps on R27, with R26's
       tree, and +8.6 ps on R28.
     - R26, R27d, R27, R28
   * - F16
     - Clock trunks break the 75 ps data slew limit at the leaf buffers:
       sign-off counted 33 leaf-buffer inputs at up to 88 ps on R26. The
       builder's last trunk level drives up to 27 leaf buffers from one
       BUFx24 over 50 to 80 um, with the SRAM buffers on the same nets,
       and the tree stage's own estimate already reads seven of them over
       the limit (up to 102.9 ps).
     - Serious
     - The tree stage gives each trunk over 50 ps on its estimate a twin of
       its driver for the far half of its loads (R28). A twin made on the
       extracted wires in the ECO stage moved the timer's parasitics out of
       step (EST-0104) and is off there; a buffer in front of the far loads
       added a level and lost 14 ps of setup and hold (R27e). On R28 no
       clock-tree pin is among sign-off's slew misses (R27: the four
       trunks read 75.5 to 84.7 ps at SS by the flow).
     - R26, R27e, R27f, R27, R28
   * - F17
     - The sample bus held 28.6% of its wire in its M6 band (R26). The
       global router's capacity adjustment of 0.25 on M6 and M7 sent the
       bus and the south row's repeater nets round the register files on
       M2 to M4.
     - Serious
     - M6 and M7 keep their whole capacity at global route: 54.1% of the
       bus in the band at global route, 4% less wire (R27b). A region
       adjustment on M2 and M4 over the band gave 42.6% and a misread
       capacity (R27c), and is not used. Routed, R27 and R28 hold 54.1%;
       the check stays open after these three attempts.
     - R27b, R27c, R27, R28
   * - F18
     - The ECO stage's detailed route lays every wire anew, so the slews
       that its repair read are not those that sign-off reads: on R28 a net
       of 33 loads went from 74 to 82 ps at its far end, and 19 pins at SS
       were over the 75 ps limit by sign-off. The split of nets that the
       repair cannot mend took only nets over the limit itself and of up
       to 24 loads, so that net was left.
     - Serious
     - A second ECO round reads the first's routed database and keeps the
       unchanged nets' wires in its detailed route (incremental, 0
       violations in 16 minutes on the trial); the split takes every net
       over the repair's target of 67.5 ps, of any load count. Trial S30
       on R28's routed database (the same as R30's): 8 pins over by the
       flow after the swap, all SRAM clock pins against the 40 ps clock
       limit at SS, which sign-off judges at TT; sign-off's electrical
       group passed on it, with setup +6.7 ps and hold +11.3 ps.
     - R28, S30, R30 (sign-off: every slew item passes, worst 74.0 ps at
       SS; SIGNOFF PASS)
   * - F19
     - The column aligner clamped left shifts at 15 and kept 15 bits of
       left headroom, while the exponent rules allow 19 in the product and
       16 in the elimination. Element (14,14) of a matrix with pivots
       16,384 and 4 under SIGMA 0x00020000 takes a product term at shift
       16 and came out at half its value (0.063240 against 0.126419) with
       ``inv_err`` 0. The reference model clamped the same way, so the
       bit-exact vectors agreed with the RTL.
     - Critical
     - The aligner covers left shifts up to 19 (a 54-bit move and a 19-bit
       overflow test), and the model shifts by any amount, as the
       arithmetic specification states (section 4.2 gives the bound). The
       pivot loop and the inversion keep their cycle counts (1,037).
     - Bench test ``wideshift`` (case sets ``wideshift`` and
       ``wideshiftzero``, element (14,14) against the exact 8,285 / 65,536),
       failing on the RTL before the fix; engine bench; error-limit review;
       R37 (sign-off bench and gate-level runs)
   * - F20
     - The eight 256x34 clock pins read 47.2 to 48.0 ps at SS against the
       40 ps clock limit (R30 to R32), because each 25 fF pin hung on a
       BUFx12f, and the clock report judged clock-pin slew at TT alone.
     - Serious
     - Each SRAM clock buffer is a BUFx24, the tree stage's leaf target is
       36 ps at SS, the threshold swap gives the driver of a leaf with a
       clock pin over 40 ps its SLVT twin, and the clock report judges every
       clock pin at SS, TT and FF in both modes.
     - Clock report (its fault case ``clock_slow_leaf_slew``); R37 (worst
       clock pin 38.4 ps at SS, the 256x34 pins 20.2 to 21.0 ps)
   * - F21
     - clk's port net ran 88 um from its pin to the tree's root buffer and
       the builder's delay buffer, driven by the SDC's BUFx4, and read
       76.9 ps at SS after the ECO rounds (R36, first pass), over the 75 ps
       limit; repair_design leaves a net that a port drives.
     - Serious
     - A clock-port stage after the detailed route gives such a port a
       BUFx24 at its pin. It runs ahead of the ECO stage, because the buffer
       moves clk's arrival about 7.5 ps against axi_clk's (axi_clk to clk
       hold at FF from +0.6 to -6.9 ps on the estimate, trial S40).
     - S40, R36, R37
   * - F22
     - The tree stage split a leaf that straddles a macro only where its
       clock pins lay on both sides, and only at the first such macro. On
       R36 the axi_clk leaf ``clknet_4_1__leaf_axi_clk`` kept a buffer east
       of a 256x34 bank for two registers west of it, so it crossed the
       bank on M6. The tree-layer stage barred M6 along it, the router kept
       to the leaf's guides, and a short with a signal net on M6 stayed
       through 45 passes. The second ECO round's route also left an M6 wire
       29 nm under the end of a VDD via pad, which the router's passes do
       not move.
     - Serious
     - The tree stage moves a leaf buffer whose clock pins all lie beyond a
       macro on the other side, and looks at a leaf again after each split
       or move. The tree-layer stage gives a barred leaf one guide box over
       its pins, and mends the violations left after its route by routing
       the named nets again with the violation's box barred and wider
       guides around it.
     - R36 (tree-layer stage), R37 (tree stage)
   * - F23
     - The 40 ps clock limit holds on every pin of a clock net, but the tree
       stage sized trunks to 50 ps, a margin under the data limit, and the
       timer judges a tree cell's input against the 75 ps data limit (the
       graded Liberty gives 40 ps to register and SRAM clock pins only, and
       the SDC's clock limit is applied to no pin). A run of commit 714502f
       from a clean checkout read 267 tree-cell inputs over 40 ps at SS
       (worst 59.6 ps), 32 at TT and 30 at FF, while the sign-off run and
       the own clock report passed them.
     - Serious
     - The flow reads every input pin of the clock nets directly. The tree
       stage mends each trunk over 32 ps at SS on its estimate in up to
       twelve rounds a call (driver sized up, to ICGx8DC for a clock gate;
       twin; move towards the loads; median split), buffers a slow clock
       port from its pin before axi_clk is balanced, and the threshold swap
       gives the driver of a clock net with a pin over 40 ps its SLVT twin.
       The own clock report judges clock-net slew at every corner in both
       modes. R41: one pin at 41.8 ps at SS, none at TT or FF; the sizing
       of four clock gates came with clk's skew at SS going from 61.7 ps to
       91.4 ps, over the 80 ps target, which stays open.
     - Clock report (its fault case ``clock_slow_trunk``); S60, S61a to
       S61f, R41
