===========================================
R03 Register-to-register slack at synthesis
===========================================

The RTL of commit 15cddae was synthesized flat at C = 4 with
``flow/synth.tcl`` and timed in OpenSTA at the graded slow corner with the
functional SDC and ideal clocks. Every figure below is from that setup, with
the synthesized netlist and no wires. The aim was +100 ps on every
register-to-register path, to leave room for placement.

The first run missed the core clock by 420 ps over 1,207 endpoints.

.. code-block:: text

   engine.addtree.biased_imag[42]$_DFF_P_/D   897.2  1316.9  -419.7 (VIOLATED)
   tns max -174474.0
   wns max -419.7

Cause. Three things added up. The column products were 17x9 and 17x8
array multipliers, which map as chains of about 20 full adders. ABC's ``dc2``
rewrites the Sklansky and Kogge-Stone adders written in the RTL back into
ripple chains of OA21 and MAJ cells, so every wide sum (the 40-bit
accumulators, the adder tree and even the 32-bit matrix counter) came out
near -300 ps. Finally, ABC meets its own 750 ps target without the 1.1235
derate, so a path that ABC sees as met is still about 90 ps short in STA.

Fix. The RTL changes are listed below, each bit-exact with the model on all
four case sets at C = 3, 4 and 5.

* ``minv_multiplier`` forms a 17x17 signed product as radix-4 Booth partial
  products, a carry-save tree of 3:2 rows split across two registers after
  three levels, and a Kogge-Stone adder. The grid columns use four of them
  and the reciprocal row four (squares and scaled row).
* The sequencer reads the next entry's index and slot count from constant
  tables, and reads the exponents for the column commands one stage early.
  A reciprocal exponent written in that cycle is forwarded.
* The adder tree shifts a row sum before rounding it, so that the rounding
  increment is 17 bits wide instead of 44.
* The output pass forms the element magnitudes in a stage of their own and
  reads the row exponents for the rounding one stage early.

The recipe was also tried on a copy of ``flow/synth.tcl`` with ``dc2``
removed from ``flow/abc_delay.script`` and with a lower ABC target. Removing
``dc2`` alone took the original RTL from -420 ps to -33 ps. The target sets
only the sizing and threshold voltage there, since the cell count did not
change between 750, 650 and 600 ps.

The results at C = 4 are listed below (TNS and WNS on ``clk``, the worst
``axi_clk`` slack in the last column).

==================  ===============  =========  ============  ======  ======  ========
RTL                 Recipe           WNS (ps)   TNS (ps)      Cells   Flops   axi_clk
==================  ===============  =========  ============  ======  ======  ========
15cddae             project          -419.7     -174,474      92,252  13,302  +507.5
15cddae             no dc2, 750 ps   -33.4      -671          95,373  13,302  +503.3
this run            project          -310.2     -95,386       85,505  14,139  +552.6
this run            project, 600 ps  -310.2     -95,386       85,505  14,139  +552.6
this run            no dc2, 650 ps   +94.4      0             85,369  14,139  +554.6
this run            no dc2, 600 ps   +110.4     0             85,369  14,139  +554.6
==================  ===============  =========  ============  ======  ======  ========

The ten worst paths with ``dc2`` removed and a 600 ps target are listed below
(cells in the path after the start register). The register marked (a) is
bit 5 of the current slot, which the netlist names ``_149965_``.

========  =====  ============================  ==========================================
Slack     Cells  Start                         End
========  =====  ============================  ==========================================
+110.4    22     engine.seq.delayed[0][17]     engine.seq.decode[3].row_exponent_sum[7]
+112.9    22     engine.seq.delayed[0][17]     engine.seq.decode[2].row_exponent_sum[7]
+114.0    18     engine.seq.delayed[1][5] (a)  engine.seq.cmd_shift[30]
+120.9    21     engine.seq.delayed[0][17]     engine.seq.decode[3].row_exponent_sum[6]
+122.3    19     engine.seq.delayed[1][5] (a)  engine.seq.cmd_shift[31]
+125.5    22     engine.seq.delayed[0][17]     engine.seq.decode[0].row_exponent_sum[7]
+128.6    21     engine.seq.delayed[0][17]     engine.seq.decode[1].row_exponent_sum[7]
+130.0    19     gram_input.load_data[100]     engine.seq.exponent_r[5][2]
+130.1    20     engine.seq.delayed[0][17]     engine.seq.decode[3].row_exponent_sum[5]
+131.3    19     gram_input.load_data[100]     engine.seq.exponent_r[6][2]
========  =====  ============================  ==========================================

The counts at each column count, with ``dc2`` removed and a 600 ps target,
are listed below against those of R01. The cycle counts did not change, and
the top-level bench also gives 1,037 at C = 4.

=======  ========  ======  ======  ==========  ===========  ==========  ======
Columns  WNS (ps)  Cells   Flops   Cell area   R01 cells    R01 flops   Cycles
=======  ========  ======  ======  ==========  ===========  ==========  ======
3        +118.9    76,886  12,745  10,326 um2  81,825       12,052      1,391
4        +110.4    85,369  14,139  11,614 um2  92,252       13,302      1,037
5        +129.9    99,404  16,277  13,525 um2  108,194      15,301      1,079
=======  ========  ======  ======  ==========  ===========  ==========  ======

Not done. With the project's recipe as it stands the block still misses by
310 ps, all of it in the prefix adders that ``dc2`` turns into chains, and a
600 ps target alone does not move it, so the recipe change is needed before
placement. The message of commit 8ea38c8 gives -111 ps at the project's
recipe for the column command shift. That figure was not measured. The run
gave +2.8 ps there, and the new exponent sum register ahead of it then
limits at -225 ps. The flop count rose by 837 for the
multipliers' split registers. The mutant run was stopped once the bench had
passed on the RTL as the synthesis front end reads it, so no survivors were
judged. Placement has not been run on this netlist.
