=====================
R09 RTL freeze checks
=====================

The RTL is frozen at commit 665757b. From here it changes only for a reason
from a report, a review or a failing test. The function checks of the
sign-off command were run on that commit with
``signoff run signoff/canby_minv.toml --only lock,design,bench,coverage,mutants``
from a separate checkout (the lock comparison had no locked folder there and
printed N/A; CI compares it).

=========  ======================================================  ========
Check      Result                                                  Bar
=========  ======================================================  ========
design     14 of 14 items                                          all
bench      9 of 9 runs, ``bench_inversion_cycles`` 1,037           1,100
coverage   lines 99.4% (1,763 of 1,773), branches 98.4% (778/791)  90%
mutants    28 of 30 caught, control 18 of 20 caught                26, 14
=========  ======================================================  ========

Four mutants survive. Each is listed with what was tried.

``minv_inv_out.sv`` line 224, the core reset of the output buffer's flags
inverted. The core reset run holds a clamped inverse's last beat at the
output when the reset comes and checks ``inv_valid``, ``inv_last`` and
``inv_err`` low for 40 cycles after it, and it still passes. The flags of an
emptied entry do not seem to reach the ports, so the mutant may change no
output. No proof was run.

``minv_multiplier.sv`` line 88, one Booth digit window of a column multiplier
stuck at 1. The multiplier's own bench (``tests/multiplier``, every pair of
9-bit and 8-bit operands) catches such faults, but the top-level vectors do
not reach that digit pattern in column 2.

``minv_seq.sv`` line 634, an element test in the sequencer's issue logic
stuck at 0. The new number-range sets (all-zero, near-singular, full-scale
diagonal, SIGMA = 1) did not reach it.

``minv_mac_col.sv`` line 427, the reset of a column's first valid stage stuck
at 1. The reset holds that stage's input low as well, so the stage clears
itself one cycle later. No run resets the core while a column command is in
that stage.
