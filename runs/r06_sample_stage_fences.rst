================================
R06 Sample stages at their edges
================================

In R05 both stages of the sample pipeline were placed at the east end (the
257 west-stage flops between x = 154 and 225 um), because the placer sees the
same wire length for any position of the stages along the bus. The input
wire from the west pins then crossed the whole die inside one cycle, against
the plan's west stage beside its pins and the M6 crossing between the stages.

Fix. The floorplan fences each stage into a 14 um wide region at its end of
the M6 band (``SAMPLE_STAGE_WIDTH_UM``), and ``scripts/check_floorplan.py``
fails when a stage flop lies outside it. The run used the same RTL and
netlist as R05 (commit 27c5f45), so the table below compares the two directly.

=====================  ==========  ==========
Figure                 R05         R06
=====================  ==========  ==========
func clk WNS (ps)      -356.2      -318.5
func clk TNS (ns)      -74.0       -26.0
func axi_clk WNS (ps)  +204.4      +235.3
shift clk WNS (ps)     +6587.7     +6561.6
hold WNS (ps), ideal   -0.9        -6.9
repair buffers         13,758      14,285
placed cell area       13,863 um2  13,920 um2
=====================  ==========  ==========

The worst path now runs from ``gram_input.regularization[5]`` to
``gram_input.load_data[95]``: 16 logic cells (608 ps, a MAJ carry chain and
the saturation) and 17 repair buffers (520 ps). The single regularization
register feeds the load lanes of every column across the die, so the RTL fix
is a copy of it beside each lane and a prefix adder for the sum. The matrix
counter of R05 follows at -303.2 ps.

``check_floorplan.py`` passes on this database and failed on the R05
database with a west-stage flop outside its region, as it must.

Not checked: timing of the sample path into the west stage in isolation (no
sample path is among the 40 worst), clock trees and routing.
