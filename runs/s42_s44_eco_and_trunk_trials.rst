==================================================================
S42 to S44 Where the ECO's buffers went, and trunk bars on M2 and M3
==================================================================

S42, S42b, S43 and S44 are scratch trials on R37's databases, none of them
in the chain. S42 and S42b decided the ECO changes of R38 (commits cb4b8bf
and 5fa4441); S43 and S44 left the tree-layer stage as it was.

1. S42: the second ECO round's repair, with positions logged
=============================================================

R37 failed sign-off on data-net slew at SS: 118 pins over 75 ps, all on
the west sample stage, worst 102.1 ps at ``load_slew36311/A``. On R37's
final database with sign-off's SS extraction, the worst net is a west
sample flop's QN (SDFHx1 at (5.45, 4.86) um, inside the west fence) with
two loads: a hold cell beside it and ``load_slew36311`` at (7.02, 32.94),
28 um north, beyond the fence's north edge at y = 28.1 um; 7.48 fF, 84.0 ps
at QN. The other 42 flops read the same: the first buffer after the flop
lies just north of the fence or just east of the 256x34 bank that stands
east of it (x = 33 to 36 um).

S42 ran R37's second-round repair session (``flow/eco.tcl`` at 08c2ba0,
``ECO_STEP=repair``, 4 threads, R37's ``eco.odb`` and ``eco2_route.spef``)
with each new cell's position written before and after legalization, and
stopped before the global route. The repair's figures equal R37's line for
line. Of its 261 new cells, 140 were placed inside the two sample fences,
and 132 of those moved 5 um or more in legalization; of the 121 placed
elsewhere, 33 moved more than 5 um (placed over a macro or its halo).
``load_slew36311`` went from (6.77, 5.00), beside its flop, to
(7.02, 32.94), 28.2 um. The fences are regions that take only their
groups' cells, and the repair's buffers join no group, so legalization put
each one on the nearest free site outside the fence. The repair had timed
them beside the flop.

R38's ECO therefore has a new cell whose origin lies inside a fence join
that fence's group before legalization, and logs how many new cells still
move more than 5 um.

2. S43: trunks barred on M2 to M5
=================================

R37's tree-layer stage left 8 trunk nets with wire off M6 and M7, each
with pieces on M3 and six on M2, which the stage did not bar for a trunk.
S43 ran the stage (``flow/tree_layers.py`` of commit cb4b8bf, 8 threads)
on R37's ``eco2.odb`` with M2 and M3 barred as well over the trunks' M6 and
M7 guides (bars: M2 17,070, M3 24,383, M4 12,583, M5 15,982). Its first
round's detailed route kept 80 violations into its seventh stubborn-tile
pass and grew past 33 GB, when the kernel stopped it (out of memory).
Bars on M2 and M3 over whole guide boxes leave the router no room to mend
other nets there. Commit 2264549 put the stage back as it was.

3. S44: M2 and M3 barred around the jogs only
=============================================

S44 ran the stage on the same database with M4 and M5 barred as before and
M2 and M3 barred only around each trunk piece found on them, grown by
1 um (scratch copy of the stage, 6 threads). Round 1 (bars M2 239, M3 265)
and round 2 (M2 3,579, M3 3,969) each ended with 0 routing violations and
8 tree nets off their layers (89 and 92 pieces), as R37's stage did. Not
taken. The 8 trunks stay an open item.

4. S42b: the split buffer's size
================================

R37's one other slew miss at sign-off, the out_pass clock gate's SE pin
(80.1 ps), lies on a net that the ECO's split made: a BUFx4f, chosen for
three loads, drives the SE pins of three clock gates in three columns, and
read 93.2 ps at the far pin on the repair's estimate. S42b ran the same
session as S42 with the split of commit 5fa4441, which takes the
next size up while the net reads over the target: that buffer became a
BUFx12f at 55.2 ps, the other three splits stayed BUFx4f (9.8 to 17.6 ps),
and setup after the split read -20.7 ps as before.
