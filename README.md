# CANBY-MINV

CANBY-MINV is the MIMO matrix-inversion engine of a 64T64R base-station
baseband chip. It inverts the regularized 16x16 complex Gram matrix
A = G + sI for MMSE detection by LDL^H elimination without row exchanges,
forms R = L^-1 during the elimination, and returns A^-1 = R^H D^-1 R with a
block exponent for each row. Gram matrices arrive on a 128-bit valid/ready
stream and inverses leave on another, an AXI4-Lite slave holds the
regularization value, the enable and the status, and a 256-bit sample bus
passes through in exactly two cycles. The block is one flat level on ASAP7 at
1.06 GHz with four multiply-accumulate columns and 12 SRAM macros, graded for
end of life.

![Routed layout of R34, M2 to M7](runs/layout.png)

## Release 1.0

Release 1.0 (tag `v1.0`) holds the RTL, constraints, flow, own checks,
documents and run records of the block as built by R25, the release run:
`make signoff` from a clean clone with `build/` empty
(`runs/r25_release.rst`). Its verdict was
`SIGNOFF OPEN canby_minv (not signed off): 27 passed; open: ir, electrical`
from its whole `signoff run`, after which two of the own checks fail (the
clock report on layers and the SDC read-back); the make took 4 h 14 min.
The clone started at commit a3eb3f7 and took two commits while it ran, each
before the first stage that reads what it changed (the record lists them).
The block was **not signed off**: setup and hold were met in both modes at
every corner, DRC, LVS and routing were clean, and the open items were
static IR drop, data-net slew, the clock layers, the sample band and the
SDC read-back. The tagged commit adds only documents, run records and the project's
own pending rows to the one that the sign-off run read. After the tag, commit
3bf1fe8 simplified the swap stage; rerun on R25's routed database it gives
R25's swapped database byte for byte.

## Targets and results

Each figure names the run that made it: the run records are in `runs/` and
their table in `runs/runs.csv`. Timing is at SS (0.63 V, 100 C) with the
1.1235 end-of-life late derate, 5% OCV and the specification's uncertainty,
and at FF for hold. The newest run is R34 (`runs/r34_closure_run.rst`): R33's
clean clone (commit 2691908, `build/` empty and an empty HOME at its start)
updated to commit 8b2479f, where `make final` reran the new tree-layer
stage and every stage after it, since the stage stamps found every earlier
stage's inputs unchanged. It was judged by the whole `signoff run` (with
`--record`) and by `make -k own-checks`. R33 (`runs/r33_closure_run.rst`)
is the run before it, R32 the one before that, R25 the release run.

| Target | Limit | Measured (R34) | Before (R33) |
| --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | `SIGNOFF PASS canby_minv: 28 passed` (with `--record`) | PASS, 28 passed |
| Throughput, C = 4 | 1,100 cycles an inversion | 1,037 | 1,037 |
| Bench runs, bit-exact with the model | all | 15 of 15 bench items, 22 of 22 gate-level items pass | the same |
| Coverage | 90% lines and branches | 99.5% lines, 98.5% branches | the same |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30 (96.7%), 18 of 20 control (90%); the three survivors each proved harmless (`tests/mutants/run.sh`: PROOFS PASS) | the same |
| Element error against double precision | the limit of the arithmetic specification, section 7.2 | at most 0.37 of the limit (`tests/review/error_limit.py`, 07ab180) | |
| Cells | about 50,000 (specification, section 6.2) | missed: 85,262 synthesized, with C = 4 grid columns kept for the cycle limit (specification, section 6.1); 111,084 in the final database (R34) besides taps, fill and macros, 15,718.5 um2 of cells | the same |
| Die area | 34,000 um2 | 33,901 um2 (231.66 x 146.34 um) | 33,901 um2 |
| Routed setup, func | no negative slack | +9.7 ps at SS, +168.5 ps at TT, +233.1 ps at FF | +6.9 ps at SS |
| Routed setup, shift | no negative slack | +843.4 ps at SS | +843.3 ps |
| Routed hold, both modes | no negative slack | +10.6 ps at FF, +18.6 ps at TT, +26.2 ps at SS | +10.8 ps at FF |
| Data-net slew | 75 ps | 0 pins over at SS, TT and FF; worst 74.9 ps at SS, 61.9 at TT, 63.6 at FF | 0 / 0 / 0 pins |
| SLVT share | 32% of cells | 5.30% (34 cells swapped after the ECO) | 5.3% (35 cells) |
| Clock skew | 80 ps (aim 50 ps) | clk 46.5 ps SS, 35.9 TT, 35.5 FF with the SRAM clock pins (own); axi_clk 15.4 ps SS | 46.5 / 36.1 / 35.7 ps |
| Clock-pin slew | 40 ps at TT | 33.4 ps (sign-off), 34.4 ps (own) | 34.4 ps (own) |
| Port registers | 25 ps of the mean (sign-off: 5% of the period) | clk within 18.4 ps SS, 20.3 TT, 21.7 FF (own); 18.5, 19.3, 20.2 ps by sign-off; axi_clk 6.5 ps | 18.5 / 20.3 / 21.7 ps |
| Clock trunks on M6 and M7, leaves on M2 to M5 | every trunk segment, every leaf net | 0 of 169 trunk nets with wire off M6 and M7; 0 of 802 leaf nets off M2 to M5 | 16 of 169 (17.3 um); 1 leaf net |
| Static IR drop | 3% a rail (2% design share) | VDD 2.23%, VSS 2.10% (15.6 and 14.7 mV, R34), within 3%; 2% design share missed, which leaves the chip grid 0.77% on VDD and 0.90% on VSS (integration notes, section 6) | the same |
| Sample bus in its M6 band | the band | 54.6% of its routed wire (R33's route, which R34 keeps) | 54.6% |
| Delivered SDCs read back | 1 ps of the project SDC | 6 of 6 mode and corner files agree | 6 of 6 |
| End-of-life timing (own) | no negative slack | func SS setup +1.7 ps, FF hold +10.6 ps | +1.7 ps, +10.8 ps |
| DRC, LVS | clean | both pass (DRC on the 72 of the die's 360 windows that the command draws) | both pass |
| Detailed-route violations | none | 0 (607,583 um after the tree-layer stage) | 0 (607,572 um) |
| Power | | 143.73 mW (workload, func, TT) | 143.73 mW |

## Status

R34 (commit 8b2479f) closes the clock report. A tree-layer stage after
the ECO stage (`flow/tree_layers.py`) takes the wires off the 17 tree nets
that the detailed router had taken off their layers on R33 (16 trunks with
jogs and short runs on M5 and M4, one leaf with 0.5 um on M6) and routes
them again with every other wire kept, while the layers each must not use
are barred along its path by track-wide obstructions that are removed
before the database is written. One round left 0 tree nets off their
layers and 0 routing violations, and changed the wires of 43 nets
(`runs/r34/tree_layers_report.txt`; trials S37 and S37b in
`runs/s37_tree_layers.rst`). Its whole `signoff run` ended
`SIGNOFF PASS canby_minv: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record` (`runs/r34/signoff_excerpt.txt`), and
`make -k own-checks` passed every own check, the clock report included
(`runs/r34/clock_report_excerpt.txt`). A second whole run on the same
final database, at commit 0121c5c, which holds that file, compared the
figures and ended `SIGNOFF PASS canby_minv: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults` (`runs/r34/signoff_check_excerpt.txt`).

R34 reran only the stages from the tree-layer stage on, in R33's clone; a
run of the same flow from an empty `build/` (R35, started at 8196731 and
updated to 8b2479f and 1a7a61e before the first stage that reads what
each changed) had reached the hand-off views when these figures were written, with
stage lines the same as R33's through the ECO stage and R34's from the
tree-layer stage on; its sign-off was not run. The test
command, `bash .ci/run`, passed in a clean clone with an empty HOME at
commit 1a7a61e (9 passed, 0 failed); the commits after it change records
and documents only.

Closed on R34: every sign-off check; setup and hold in both modes at every
corner; data-net slew; static IR drop within 3%; DRC, LVS and routing; the SDC
read-back; and every own check: end-of-life timing, scan shift, reset,
design targets, ports, views read-back and the whole clock report (skew,
port registers, clock-pin slew, trunk layers and leaf layers). The mutant
survivors are each proved by `tests/mutants/run.sh`; sign-off still
counts them as survivors.

The worst data-net slew, 74.9 ps at SS on the SE pin of a clock gate, is
0.1 ps inside the limit; its net was not among those that the tree-layer
stage rerouted, and R33's figure for that pin was not kept.

Open (in `signoff/pending`; a project's own check, not a sign-off item):

- the sample bus keeps 54.6% of its wire in its M6 band, after three
  attempts (R27c was the third). A reading of R33's final database (S39,
  `runs/s39/`) maps what lies outside: about 14,400 um within 1 um of a
  pin, 4,800 um on M6 above the band (3,400 um of it at x = 80 to 160 um),
  and the rest on M2 to M5 below y = 29 um. The band has 372 M6 tracks
  clear of supply pads across the whole die for 257 bus signals, so track
  count alone does not limit it; what does was not found.

Weaknesses written down and not changed: the stage stamps hash absolute
paths, so a build copied to another checkout reruns from synthesis; the
tree-layer stage's helpers are not unit-tested apart from the runs that
judged it (S37, S37b, R34).

The `signoff` command served every check; no item stands as a fault of the
command.

## Building and checking

The tools the project needs are on the machine it was built on: `signoff`
(the sign-off command, the only judge of sign-off), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, and Python 3 with NumPy.
The ASAP7 kit is used as installed under `$FLOW_HOME/platforms/asap7`.
`build/` is a link to a folder outside the checkout, made by hand.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | unit tests, the port-check and read-back test cases, `signoff --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff --early` and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan swap, global placement, stitching, port buffers and the scan_en tree, placement |
| `make final` | clock tree (with twins for slow trunks and for leaves that straddle a macro), shift-mode hold, global route with setup and hold repair on its parasitics, macros onto the M4 grid, detailed route, the clock-port stage (`make clock_ports`), the ECO stage (`make eco`), the tree-layer stage (`make tree_layers`), threshold swap (`make vt`), fill, final database, GDS and hand-off views (`build/views`) |
| `make clock_ports` | each clock port whose net is over the placement repair's target on the placement estimate gets a BUFx24 at its pin; only the new buffers are legalized, and the changed nets are routed globally alone and in detail with every other wire kept (`flow/clock_ports.tcl`, from R36); it reads the route stage's database, and the ECO stage reads its own |
| `make eco` | two rounds (`ECO_ROUNDS` in `flow/config.mk`, 2 from R30) of repair on the extracted routed database (slew, split of nets over the repair's target, setup with buffer removal, slew and setup again, hold), legalization of the changed cells and global route of the changed nets alone; the first round then routes every net in detail along the kept guides, the second only the changed nets with the other wires kept, at 8 threads; the tree-layer stage reads its database when `ECO_STAGE` is 1 (1 from R27) |
| `make tree_layers` | the clock tree nets that the detailed router took off their layers (trunks off M6 and M7, leaves onto M6 or M7) lose their wires and are routed again in detail with every other wire kept and the layers they must not use barred along their paths by track-wide obstructions, removed before the database is written (`flow/tree_layers.py`, from R34); the swap reads its database |
| `make -k own-checks` | the project's own checks on the final database and views, `own-views` included |
| `make signoff` | every stage from a clean checkout, then the whole `signoff run` and the project's own checks |

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench and the SRAM models |
| `model/` | the bit-exact Python reference and the vector generator |
| `tests/` | generated vectors (`tests/cases`) and unit benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/` | OpenROAD stages, OpenDB scripts, grade, own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, arithmetic, interface, integration, design review |
| `runs/` | run table, run records and layout pictures |
