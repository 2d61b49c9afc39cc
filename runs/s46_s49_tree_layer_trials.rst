=====================================================
S46 to S49 The tree-layer stage on R38's ECO database
=====================================================

R38's tree-layer stage stopped with DRT-1231 (a pin without an access
point) on the SE pin of ``engine.grid[2].mac_col.command_s1[22]``, in the
second pass of its first round, and the make stopped with it. Each trial
below ran ``flow/tree_layers.py`` in scratch on R38's round-3 ECO database
(``eco3.odb``), with R38's grade files, and wrote nothing into R38's build.
The stage found 27 tree nets off their layers there (56 pieces, 50.7 um):
25 trunks and 2 leaves.

The SE pin lies at (148.8, 72.4) um, 1.8 um west of the trunk buffer
``clkbuf_1_1_0_clk_regs`` (BUFx16f), whose output net is one of the 25
trunks that the stage routes again. Its net, ``net22036``, a branch of the
scan-enable tree with 17 pins, is not one of the nets that the stage
touches.

S46: the stage at commit 0eb8233 (8 threads, as the flow)
=========================================================

The commit takes a round only if its route ends without an error and
without a routing violation, and otherwise keeps the last round taken or
the input database. S46 checks that rule on the database where the stage
stopped::

    round 1: 27 nets routed again, bars M4 13585, M5 16229, M6 996, M7 1206
    [INFO DRT-0199]   Number of violations = 408.
    [INFO DRT-0199]   Number of violations = 118.
    [ERROR DRT-1231] Pin engine.grid\[2\].mac_col.command_s1\[22\]$_DFF_P_/SE does not have access point
    round 1: not taken: the route stopped (detailed_route: DRT-1231)
    kept: the input database, unchanged

The router stopped at the same pass and pin as in R38. The stage wrote its
input database (``cmp`` finds it equal to ``eco3.odb`` byte for byte) and
exited 0, in 17 minutes. Taken: commit 0eb8233 is the stage's rule from
then on.

S47: trunk bars only around the pieces (6 threads)
==================================================

A trunk's M4 and M5 were barred only within 2 um of its pieces off its
layers, instead of over all its M6 and M7 guides, to see whether fewer bars
avoid the stop. The bars fell to M4 7,509 and M5 5,098 (from 13,585 and
16,229), the first pass to 256 violations (from 408) and the second to 67
(from 118), and the router stopped with DRT-1231 on the same SE pin in the
same pass. Not taken: the stop does not follow the number of bars.

S48: S47 with S45's retry (4 threads)
=====================================

S47's bars and the retry of trial S45: the net of each pin that DRT-1231
names loses its wires and the round is routed again, up to three times.
The first route stopped as in S47; the second, with ``net22036`` unrouted,
started at 319 violations after its first pass.

The retry passed the stop, and the round ended with 62 routing violations
after its tenth pass. All but two lie against the bars, which are
temporary obstructions (57 of them end-of-line keep-outs, Lef58EolKeepOut);
the two others are a V6 cut spacing on a leaf net of ``clk_regs`` in grid
column 0 and an M6 spacing between VDD and a leaf net of the adder tree.
Seven tree nets stayed off their layers (63 pieces). Not taken: the round
left violations, so the stage would have kept its input.

S49: the flow's bars, the retry, then a route without the bars (6 threads)
==========================================================================

The stage's own bars over all of a trunk's guides, S48's retry, one round,
and, when the barred route leaves violations, the bars removed and the
round routed again without them, so that violations against a bar can go.
The retry passed the stop, and the barred route ended with 102 violations,
92 of them against an obstruction. The route without the bars was running
when the machine was shut down, and its result, its logs and R38's build
went with it. No result: S49 decided nothing. Its script is kept as
``runs/s49/tree_layers_unbarred.patch``, which applies to commit a471423.

Scripts
=======

The trials' script differs from commit 0eb8233 only in the region of a
trunk's bars (S47, S48), the retry (S48, S49) and the route without bars
(S49); it was not committed. S47's and S48's scripts were not kept.
