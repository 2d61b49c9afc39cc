=========================================
S35 and S36 Clock trunks routed first
=========================================

S35 and S36 are scratch trials, made to find whether the clock trunks' last
off-layer jogs come from the signal nets that share M6 and M7 with them.
Neither is in the chain. Each was judged by the own clock report on the
database that it wrote, with parasitics estimated from placement (so its
timing figures are not comparable with a routed run's and are not given).

1. S35: R32's stages rerun
==========================

A clean clone at commit 5c8b966 (R32's flow, with the behaviour-neutral
helper commit 852cd61) ran ``make route`` with ``build/`` empty, 8 threads.
Its tree stage gave the lines of R32's (15 root buffers on axi_clk, mean
arrivals at SS 311.4 ps for clk and 358.2 ps for axi_clk) and its routed
database (``route.odb``, 0 violations) has 16 of 172 trunk nets with wire
off M6 and M7, among them M5 runs of 3.9 and 2.3 um and an M4 run of 2.3 um,
and one leaf net with 0.8 um on M6. Of the off-layer pieces of seven of
those nets, read against the supply shapes within 0.6 um, none lies near
supply metal on M6 or M7; five lie within 0.6 um of an M5 supply strap.

The same placement database, given to the tree stage of commit 2691908
(4 threads, ``make -o place.odb cts``), gave the balancing lines that R33
then gave (``runs/r33_closure_run.rst``).

2. S36: trunks routed alone, then the rest
==========================================

The trial (``runs/s36/trunks_first.patch``, a diff of ``flow/`` against
commit 2691908; not applied) routes in detail the 172 nets that drive tree
cells only, with every other net's guides set aside and put back after,
and then routes the other nets around them. It ran on S35's
``grt_tracks.odb``.

==========================================  ==================================
Step                                        Outcome
==========================================  ==================================
other nets held as special (first form)     the router refused their guides
                                            (DRT-0218); with the guides
                                            cleared, it crashed with a
                                            segmentation fault in its fourth
                                            pass, and once more after its
                                            third when limited to three
trunks alone, guides of the rest set        3 passes, 3 V6 cut-spacing
aside (``pass1.odb``, 3 threads)            violations left; 8,393 um of
                                            trunk wire: M6 4,287, M7 3,783,
                                            M5 61, M4 110, M3 112, M2 36 um
own clock report on ``pass1.odb``           15 of 172 trunk nets with wire off
                                            M6 and M7, longest 0.448 um (M5);
                                            no run of 2 um or more
the other nets after them                   stopped after three passes with
                                            1,339 violations: the router
                                            keeps the pass limit of the call
                                            before (fixed in the patch, rerun
                                            not finished)
==========================================  ==================================

With no signal wire on M6 or M7 at all, the router still changes track
through M5 or M4 on 15 trunk nets, 10 of them nets that S35 also lists
(``clock_twin_net_a_0_1``, 12 pieces; the grid[3] gate's
``clknet_2_1_0``, 10 pieces). The signal nets caused only the few longer
runs (3.9, 2.3 and 2.3 um in S35), which the trunks-first route removes.
The jogs of 0.1 to 0.45 um are the router's own choice on an empty M6 and
M7, which no routing order changes; the change is not taken, and the
clock report's trunk layers stay open (``signoff/pending``).
