=====================================
S31 Shorter via stacks under M8
=====================================

S31 is a scratch trial of the cause found for the clock trunks' wire off
M6 and M7 (R30 record, section 4). The grid's M5-to-M8 via stacks, in the
core grid and in the macro grid, were held to three rows of cuts
(``add_pdn_connect -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 3``)
instead of seven, so that the M6 piece of each stack spans fewer
horizontal M6 tracks. Everything else is commit 5e1f474. The block was
rebuilt from synthesis in a scratch folder, with the stages' thread counts
of the chain, and judged by the own clock report and, on its final database, by the
sign-off command's physical and timing groups.

================================  ==================  ==================
Figure                            R30                 S31
================================  ==================  ==================
trunk nets with guides off M6     6 of 165            0 of 165
and M7 (global route, own
clock report on ``grt.odb``)
leaf nets with guides on M6       15 of 781           15 of 781
global route: overflow, setup     0, -2.0 / +10.0 ps  0, -3.4 / +10.0 ps
/ hold after the repair rounds
sample bus in its M6 band         54.1%               56.9%
(global route)
detailed route                    0 violations,       0 violations,
                                  607,548 um          604,902 um,
                                                      19 min 3 s
trunk nets with wire off M6 and   35 of 165,          21 of 165,
M7 (own clock report on           178.6 um,           18.4 um,
``route.odb``)                    longest 15.9 um     longest 4.0 um
leaf nets with wire on M6         16 of 781           15 of 781
(``route.odb``)
sample bus in its M6 band         54.1%               56.7%
(routed)
================================  ==================  ==================

The stacks' shorter M6 pieces remove the global router's off-layer trunk
guides, and with them 90% of the routed off-layer trunk wire. What is left
are detailed-route jogs of up to 4 um, which the own check still fails. The
leaf nets on M6 are a separate cause (leaf nets have the signal layers at
global route) and do not change.

The scratch block was then taken through the ECO stage's two rounds, the
swap, finish and views (``make final``), and judged by ``signoff run
--only ir,drc,electrical,slack,clocks,grid,routing,lvs`` (8 jobs; no
sign-off) and by the own clock report on its final database:

================================  ==================  ==================
Figure (final database)           R30                 S31
================================  ==================  ==================
static IR drop, VDD / VSS         2.22% / 2.09%       3.10% / 2.97%
                                                      (VDD fails the 3%
                                                      limit)
setup func SS / hold FF           +6.7 / +11.3 ps     +4.7 / +11.3 ps
data slew at SS                   0 pins, 74.0 ps     0 pins, 69.7 ps
DRC, LVS, grid, routing, clocks   pass                pass
trunk nets with wire off M6 and   34 of 165           20 of 165, 16.1 um,
M7 (own clock report)                                 longest 4.0 um
leaf nets on M6                   15 of 781           16 of 781
skew SS / TT / FF (own)           45.3 / 35.9 /       45.4 / 36.0 /
                                  35.4 ps             36.0 ps
================================  ==================  ==================

Three rows of cuts instead of seven put the VDD drop over its limit
(3.10%, at the north 128x64 register file), against 2.22% with seven: the
stacks carry the grid's current from M8 to the M5 straps. The cause of the
trunks' off-layer guides is confirmed, and this cure is not taken: a grid
whose stacks keep their cut area but leave the M6 tracks open under the
straps (for example stacks on fewer, wider M5 straps, or the cuts
spread along the strap beside the clock rows) is the next attempt, to be
judged on IR drop and DRC as well as on the clock report.
