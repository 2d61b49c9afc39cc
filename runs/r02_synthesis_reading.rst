============================================
R02 RTL as synthesized read only one column
============================================

The first mutant run on the passing bench stopped before drawing a mutant.

.. code-block:: text

   ERROR mutants  0 of 1 items passed, 178 s
     error run: with no mutant on, run test=workload of canby_minv_tb does not
     pass on the RTL as Yosys reads it: BENCH FAIL workload at cycle 1230:
     workload matrix 0 beat 0: err 0 exp f3 data 00040068006cfee8fe2efeba67260000,
     expected err 0 exp f3 data ff94057e0414ea40de56e7e667260000

Element 0 of each beat was right and the other three were wrong, so the
netlist would have failed in the same way. Each engine module was read by the
synthesis front end alone and simulated in place of its RTL in the engine
bench. Only ``minv_out_pass`` failed. A side-by-side simulation of both
readings of that module with random inputs then showed the fault at once:
``read_address`` differed in every byte but the first.

Cause. The output pass wrote each column's bank address with a non-blocking
assignment through a computed part-select inside a loop over the four
elements of a beat. The synthesis front end kept only one of these writes.

Fix (commit 15cddae). Each column's enable and address are now assigned under
a constant column index, with the element loop inside. The same side-by-side
simulation gave 0 mismatches, the engine bench stayed bit-exact at C = 3 and
C = 4, and the next mutant run passed.

=============================  =======================  ======================
Run                            Before (commit 35c4a04)  After (commit 15cddae)
=============================  =======================  ======================
bench on the RTL               9 of 9 runs pass         9 of 9 runs pass
bench on the synthesized RTL   0 of 9 runs pass         9 of 9 runs pass
mutants caught                 could not run            27 of 30, 18 of 20
=============================  =======================  ======================

The passing mutant run (commit 15cddae) left five survivors, which the bench
does not yet catch: an inverted core reset on the output buffer's flags
(``minv_inv_out.sv`` line 224), an inverted match in the sequencer's entry
slots (``minv_seq.sv`` line 432), a stuck carry-propagate term in a column's
prefix adder (``minv_mac_col.sv`` line 115), a stuck element test in the
sequencer's issue logic (``minv_seq.sv`` line 529) and bit 4 of the clamp
counter's increment (``minv_seq.sv`` line 229, no run clamps 16 pivots).

The other RTL modules were checked only through the same whole-design
reading that the mutant run makes; no other computed part-select on the left
of an assignment was found by a search of the RTL.
