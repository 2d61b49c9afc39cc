=================================
R12 Setup repair after placement
=================================

R10 left the frozen RTL's placed setup at -74.3 ps on ``clk``, 27 ps short of
the 5% target. The placement stage ran only ``repair_design``, so no cell had
been sized for setup. A trial on R10's database with
``repair_timing -setup -repair_tns 20`` took 17 seconds and gave -2.5 ps, so
the stage now runs it after ``repair_design`` (commit of this record).

.. code-block:: text

   [INFO RSZ-0094] Found 67 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 13 out of 67 (20.00%) violating endpoints...
   [INFO RSZ-0051] Resized 69 instances: 18 up, 0 up match, 0 down, 51 VT

The whole placement stage was run again on R10's stitched database. Timing is
at SS with the end-of-life derate, the SRAM derate, uncertainty and ideal
clocks.

=======================  ======  ======
Figure                   R10     R12
=======================  ======  ======
func clk WNS (ps)        -74.3   -4.7
func clk TNS (ns)        -1.56   -0.016
func axi_clk WNS (ps)    +329.9  +329.9
shift clk WNS (ps)       +6523   +6523
hold, ideal clocks (ps)  -6.9    -6.9
=======================  ======  ======

The placed design is within 5% of the period (-47 ps). The worst paths left
are a column's accumulator after its command decode and the sequencer's row
exponent sums, at 20 to 28 cells. Hold is left to the clock-tree stage.
