==========================================
R27a to R27f Trials on R26's databases
==========================================

Six scratch trials on databases of R26 (clone at commit 25334c3, whose
stages up to the routed database a clean clone of this commit rebuilds
byte for byte: R27's ``place.odb`` and tree-stage log equal R26's). Each
decided one change of the flow for R27. The flow's figures below are its
own: extracted wires, SS with the end-of-life derate for setup, hold at SS
and FF with the slow corner's derates.

1. R27a: ECO route from empty wires along the kept guides
=========================================================

R26's ECO route stopped in its second optimization pass with DRT-1231, no
access point on the SI pin of a flop that the repair had not touched, while
the unchanged nets kept their wires (design review F14). R26c routed the
repaired block from empty with a new global route, which converged but
lost 15 ps of setup, since the repair had timed its fixes on the old
routes.

R27a read R26's repair database (``eco_grt.odb``), took the wire off every
signal net (110,513 nets) and kept every net's guides, which for the
unchanged nets are the route stage's, then ran ``detailed_route`` on 8
threads. It converged in 26 min 9 s without a stop::

    violations by iteration   28,584  3,331  ...  6  0
    Total number of vias = 1103616.

The swap stage then ran on the result:

==============================  ============  ============  ============
Figure (flow's timing)          R26 (no ECO)  R26c          R27a
==============================  ============  ============  ============
slew misses before the swap     1,304 pins    352 pins      155 pins
slew misses after the swap      693 pins      171 pins      85 pins
setup after the swap            +10.0 ps      -15.1 ps      -9.7 ps
hold                            -8.7 ps       -2.2 ps       -2.1 ps
==============================  ============  ============  ============

The route session of the ECO stage now does this. Two causes remain in the
result. The worst setup path, into
``engine.seq.decode[0].row_exponent_sum[7]``, carries two buffers in series
that the ECO's slew repair had put there (``load_slew35774``,
``load_slew35773``, 56.9 ps together), and the setup repair, which removed
no buffer, could not take them out (R27d). Of the 34 nets still over the
slew limit, 25 are repeater nets that the ECO added, placed on estimates and
routed round the south macro row, and four are clock trunks
(``clknet_4_2__leaf_clk_regs`` 88.0 ps, ``clknet_4_13`` 85.0 ps,
``clknet_4_10`` 82.6 ps, ``clknet_4_8`` 76.2 ps at SS), which sign-off
counts too (33 leaf-buffer inputs in R26's slew misses at SS).

2. R27b: M6 and M7 without a capacity adjustment
================================================

The route stage's global route on R26's tree database (``shift_hold.odb``),
with the adjustment of 0.25 kept on M2 to M5 and taken off M6 and M7, on 6
threads:

==============================  ===================  ==================
Figure at global route          R26 (0.25 on M2-M7)  R27b (0 on M6-M7)
==============================  ===================  ==================
wire                            813,648 um           781,715 um
M6 usage                        19.5%                16.0%
overflow                        0                    0
setup before repair             -176.4 ps            -138.5 ps
setup after the repair rounds   -13.8 ps             -13.6 ps
hold after the repair rounds    +7.6 ps              +10.0 ps
sample bus in its M6 band       28.5%                54.1%
sample bus wire                 77,571 um            63,483 um
trunk nets with guides off      8                    5
M6/M7
==============================  ===================  ==================

With M6 whole, the bus crosses the register files of the south row on M6
in place of going round them on M2 to M4. The guides of
``clknet_4_2__leaf_clk_regs``, a trunk across that row, shortened from
115.7 to 76.4 um. The route stage runs so from R27 (commit ad672de).

3. R27c: capacity taken from M2 and M4 in the band
==================================================

On top of R27b, ``set_global_routing_region_adjustment`` over the band
(the die's width, up to 29.2 um) with 0.6 on M2 and 0.8 on M4, to push the
bus's horizontal runs up to M6. The first global route held 42.6% of the
bus in the band, less than R27b, and its report gave M2 a resource of
6,676,449 against 741,426 without the region, so the command did not do
what was asked of it. The trial was stopped after the first route and the
change was not made. It is the third attempt on the band, after typing the
bus nets as clocks (28.1% at global route, in the pending list since the
R18 sign-off run) and R27b.

4. R27d: setup repair that may remove buffers
=============================================

The ECO's repair session on R26's routed database and extraction, with the
first setup round allowed to remove buffers, then slew repair and a second
setup round that removes none, then hold repair::

    eco: split    setup    -18.7 ps, hold    -13.8 ps
    eco: setup    setup      6.9 ps, hold    -13.8 ps
    eco: design2  setup    -26.0 ps, hold    -13.8 ps
    eco: setup2   setup      6.9 ps, hold    -13.8 ps
    eco: repaired setup      6.9 ps, hold      2.3 ps

against -5.9 ps of setup after the repair without removal (R26). Hold repair
added 72 cells in place of 228. The ECO stage repairs so from R27 (commit
c4a505b).

5. R27e and R27f: slow clock trunks
===================================

The repair session finds the trunk nets whose slew at a load exceeds 90% of
the 75 ps limit on the extracted wires (seven on R26's block, up to
90.0 ps on ``clknet_4_2__leaf_clk_regs``) and moves the loads in the far
half of each onto a new driver.

- R27e put a BUFx16f in front of the far loads. Setup went from -12.0 to
  -25.6 ps and hold from -8.7 to -22.4 ps at once, and to -54.3 ps after the
  slew repair, whose setup round had not ended after 10 minutes. Stopped;
  not used.
- R27f gave the trunk's driver a twin of the same size on the same input
  net, halfway to the far loads, so that no stage is added. Setup stayed at
  -12.0 ps and hold went to -7.6 ps. The ECO stage does this from R27
  (commit c4a505b). The trial was stopped in its slew repair once R27's
  own ECO stage had started on the same code.
