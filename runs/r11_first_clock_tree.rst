==================================================
R11 First clock tree: balancing, hold and legality
==================================================

The clock-tree stage (``flow/cts.tcl``) ran twice on the full design, at
6 threads, outside make in ``build/backend``. The first run started from the
placement of 01:33 (the R06 netlist and floorplan), the second from the
timing-driven placement of R08. Neither reached global routing in time, so
this record covers the tree and its repair only.

1. Balancing axi_clk
====================

The tree builder gives axi_clk (135 registers) about a third of clk's
insertion delay, so the stage adds BUFx12f buffers at the axi_clk root. The
first version sized the whole chain from one buffer, which reads 12.5 ps
alone and 16.2 ps in a chain, and overshot::

    cts: mean arrival at SS before balancing: clk 318.9 ps, axi_clk 119.2 ps
    cts: 16 root buffers on axi_clk at 12.5 ps each, mean arrival at SS: clk 318.9 ps, axi_clk 378.7 ps

Removing buffers by name failed, because ``insert_buffer`` does not keep the
name that it is given. The chain now grows in rounds, each adding 70% of the
estimate from the average stage delay so far. The second run gave::

    cts: 13 root buffers on axi_clk at 16.2 ps each, mean arrival at SS: clk 323.1 ps, axi_clk 330.7 ps

2. Legalization after repair
============================

In the first run, setup repair on the worst endpoints took WNS from
-354.7 ps (the enable of a column's clock gate) to -2.1 ps, and hold repair
inserted 8,716 buffers (+4.6% area) for 5,047 endpoints. The final
``detailed_placement`` then stopped::

    Total Placement Failures:        218
    [ERROR DPL-0036] Detailed placement failed.

The window was widened to 2,000 sites by 400 rows, and a failure now writes
``cts_failed.odb`` before the stage stops. In the second run every cell was
placed, with a largest move of 38.1 um and 7% more wire length.

3. Result of the second run
===========================

The table below gives the figures from ``flow/backend_report.tcl`` on
``cts.odb`` (estimated parasitics, propagated clocks). The stage took 15.5
minutes.

=====================================  ==========  ==========
Figure                                 SS          FF
=====================================  ==========  ==========
clk mean insertion delay (ps)          323.5       194.9
clk skew at the registers (ps)         66.1        54.3
axi_clk mean insertion delay (ps)      331.1       200.3
axi_clk skew at the registers (ps)     12.3        10.6
func setup WNS, clk (ps)               -223.2      +107.7
func setup TNS, clk (ns)               -4.67       0
func setup WNS, axi_clk (ps)           +221.9      +536.0
func hold WNS, clk (ps)                +18.5       +2.9
func hold WNS, axi_clk (ps)            +31.3       +10.2
shift setup WNS, clk (ps)              +6349.9     +6660.2
shift hold WNS, clk (ps)               +18.5       +2.9
=====================================  ==========  ==========

Setup met before hold repair. The repair log shows WNS at +5.0 ps with no
failing endpoint, and then 7,173 hold buffers (+4.7% area) for 4,788
endpoints, the worst at an SRAM data input (-107.8 ps). After legalization
the worst path runs from ``smp_in_data[88]`` to the west sample stage::

    360.4  360.4   clock network delay (propagated)
    520.0  880.4 ^ input external delay
    ...    8 hold buffers (BUFx2), slews up to 88 ps
          1419.9   data arrival time
          1196.7   data required time
          -223.2   slack (VIOLATED)

Cause. The input budget is counted from the mean-arrival register, whose
latency carries the late derate (360.4 ps), while the west stage is
captured early (313.6 ps). Hold on these ports therefore needs data delay
of its own, and a BUFx2 gives about 35 ps, so this input took eight of
them. Legalization moved cells up to 38 um, and the wires between these
buffers give slews up to 88 ps, which turned a met setup into -223 ps.

4. Next
=======

The delay cells HB1xp67 to HB4xp67 are barred with the other ``*xp*``
cells. Freeing them for hold repair alone should cut the buffers on these
ports to one or two each. Setup repair should also run once more after the
last legalization. Neither change has been run yet.

Not run: global and detailed routing, fill, GDS, the views and the layout
sign-off groups on this design. A global-route trial on the second
``cts.odb`` at 3 threads was still in pin access after 20 minutes and was
stopped. ``flow/finish.tcl``, ``flow/stream_gds.py``
and ``flow/views.tcl`` were run only on an unrouted copy of the placed
database, which found the missing filler flavours (DPL-0050), gave 453,504
fillers, a GDS of 178 cells with both SRAMs as black boxes, the LEF abstract
and the SS Liberty view. The sample bus report and the route stage have not
run at all.
