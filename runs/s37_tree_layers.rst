=============================================
S37 and S37b Tree nets routed again, barred
=============================================

S37 and S37b are scratch trials of the tree-layer stage
(``flow/tree_layers.py``) on R33's ECO database (``eco2.odb``, made by the
flow of commit 2691908), 8 and 6 threads. Neither is in the chain; each was
judged by the stage's own survey of the tree nets and, for S37, by the own
clock report on the database that it wrote.

1. What the router left on R33
==============================

The stage reads the tree nets as the clock report does: 17 nets with wire
off their layers beyond pin access, 42 pieces, 17.8 um in all. Of the 16
trunk nets, 10 change M6 track through one or two M5 jogs of 0.06 to
0.45 um, three drop to M4 for runs of 0.34 to 0.38 um along their M6
path (``clknet_2_1_0`` of grid[3], three such runs; ``clock_twin_net_a_0_1``,
two; ``clknet_3_2__leaf`` of grid[2], one), and three run on M5 or M4
beside their own path: ``clknet_1_0__leaf_clk`` 3.90 um on M5 between two
M7 runs on the same column, ``clknet_3_0__leaf`` of the reciprocal 3.97 um
on M5 likewise, and ``clknet_4_15__leaf_clk_regs`` 2.26 um on M4. The leaf
``clknet_leaf_100_clk_regs`` climbs to M6 for 0.48 um (two pieces at
y = 136.8 um) among the 24 flops of its cluster, which lies between the
two north register files (x = 118.7 to 121.4 um); its guides are on M1 to
M3, and why the router left them there was not read.

For the first three nets read shape by shape, nothing lies on M7 within
0.4 um of the M5 run of ``clknet_1_0__leaf_clk``, and no supply shape lies
on M6 or M7 at the jogs of ``clock_twin_net_b_0_1`` and of the out_pass
gate's trunk: the router took M5 where M7 was free.

2. The trials
=============

==========================  ===========================  ===========================
Figure                      S37 (bars of commit          S37b (bars of commit
                            8b2479f)                     8196731)
==========================  ===========================  ===========================
barred layers               trunks M4 and M5, leaves     trunks M5, leaves M6
                            M6 and M7
clearance of a bar          the layer's spacing across,  the same, and the kit's
                            0.08 um along                end-of-line keep-out on
                                                         the next track
bars                        M4 8,944, M5 10,558,         M5 9,667, M6 179
                            M6 281, M7 117
router passes               119, 77, 76, 10, 10, 0       54, 18, 17, 0
                            violations                   violations
tree nets off their layers  0                            2 (3 M5 jogs of 0.19 and
after the round                                          0.26 um, through gaps that
                                                         the keep-out left)
nets whose wires changed    43 (the 17, and 26 others,   not read (stopped in its
                            5 of them tree nets)         second round)
time                        12 min pin access, 16 min    about 40 min for the
                            routing                      first round at 6 threads
==========================  ===========================  ===========================

In S37 the first pass's violations are end-of-line keep-outs between a bar
and another net's line end on the next track (M4 54, M5 18, M7 5 of 119);
the router cleared them by moving those nets' wires. S37b's bars kept that
keep-out too and left gaps beside line ends, and two trunks jogged through
them; a second round would bar the same places and leave the same gaps, so
it was stopped. The stage keeps S37's bars (commit 8b2479f).

The own clock report on S37's database (parasitics estimated from
placement, so its arrival figures are not those of a routed run and are
not used) gives:

    clock_report: pass  trunk wire on M6 and M7 only (0 of 169 trunk nets
    have wire elsewhere, 0 of them mixed; pin access within 1 um of a pin is
    allowed)
    clock_report: pass  leaf wire on M2 to M5 only (0 of 802 leaf nets have
    wire elsewhere)

Its skew and port-register lines failed on those estimated parasitics
(clk port registers within 33.2 ps of the mean at SS); the chain's clock
report reads the extracted parasitics of the final database, on which R33
gave 18.5 ps.
