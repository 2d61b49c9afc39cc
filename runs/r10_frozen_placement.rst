===================================
R10 Placement of the frozen RTL
===================================

The frozen RTL (commit 665757b, with the per-lane regularization and the
prefix matrix counter of e8e20dd) went through ``make place`` in
``build/flow`` with one timing-driven round, as in R08. Synthesis gave
85,262 cells (79,555 without buffers and ties), 14,141 flops and 9.4% SLVT.
The floorplan came out at 51.9% on a core of 227.3 by 142.0 um.
``repair_design`` reported::

    [INFO RSZ-0034] Found 3259 slew violations.
    [INFO RSZ-0038] Inserted 7637 buffers in 3253 nets.

Timing is at SS with the end-of-life derate and ideal clocks, as in R08. The
two paths that the RTL change aimed at are gone from the worst list, and the
worst path is now a column's accumulator.

.. code-block:: text

   clock        WNS (ps)   TNS (ps)  hold (ps)
   clk             -74.3    -1563.3       -6.9
   axi_clk         329.9        0.0       22.1
   -74.3  21  engine.grid[2].mac_col.command_c[53]  ->  engine.grid[2].mac_col.accumulator_imag[38]

The table below compares the two runs.

======================  ======  ======
Figure                  R08     R10
======================  ======  ======
func clk WNS (ps)       -83.6   -74.3
func clk TNS (ns)       -1.8    -1.6
shift clk WNS (ps)      +6414   +6523
slew repairs (nets)     \-      3,253
======================  ======  ======

The target of -47 ps (5% of the period) is still missed by 27 ps. The
remaining paths are a column's accumulator after its command decode and the
multiplier's second stage, 20 to 21 cells each. They were left to timing
repair after the clock tree, because the RTL is frozen.
