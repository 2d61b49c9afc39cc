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

![Routed layout of R26, M2 to M7](runs/layout.png)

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
and at FF for hold. The figures are those of R26 (`runs/r26_closure_run.rst`):
`make final` from a clean clone that started at commit 25334c3 and took
commit 3f53e53 before its swap stage, judged by the whole `signoff run` at
commit 36ee62e, again at e08c710 with the same verdict and figures, and by
`make -k own-checks`. R25 is the release run.

| Target | Limit | Measured (R26) | Before (R25) |
| --- | --- | --- | --- |
| Throughput, C = 4 | 1,100 cycles an inversion | 1,037 | 1,037 |
| Bench runs, bit-exact with the model | all | 15 of 15 bench items, 22 of 22 gate-level items pass | the same |
| Coverage | 90% lines and branches | 99.5% lines, 98.5% branches | the same |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30 (96.7%), 18 of 20 control (90%); the three survivors each proved harmless (`tests/mutants/run.sh`: PROOFS PASS, R19) | the same; the column-3 survivor proved in part |
| Element error against double precision | the limit of the arithmetic specification, section 7.2 | at most 0.37 of the limit (`tests/review/error_limit.py`, 07ab180) | |
| Cells | about 85,000 planned (specification, section 6.2), 100,000 ceiling | 85,262 synthesized; 110,683 placed, 15,653 um2 of cells | 85,262; 110,564, 15,643 um2 |
| Die area | 34,000 um2 | 33,901 um2 (231.66 x 146.34 um) | 33,901 um2 |
| Routed setup, func | no negative slack | +6.0 ps at SS, +165.8 ps at TT, +231.9 ps at FF | +14.7 ps at SS |
| Routed setup, shift | no negative slack | +874.4 ps at SS | +898.4 ps |
| Routed hold, both modes | no negative slack | +2.5 ps at FF, +14.3 ps at TT, +15.1 ps at SS | +8.6 ps at FF |
| Data-net slew | 75 ps | 685 pins over at SS, 215 at TT, 174 at FF; worst 175 ps | 700 / 253 / 209; worst 220 ps |
| SLVT share | 32% of cells | 5.6% (422 cells swapped after routing) | 5.9% |
| Clock skew | 80 ps (aim 50 ps) | clk 54.6 ps SS (over the aim), 44.7 TT, 44.9 FF with the SRAM clock pins (own); axi_clk 18.8 ps | 49.0 / 42.7 / 40.5 ps |
| Clock-pin slew | 40 ps at TT | 34.5 ps (sign-off and own) | 35.2 ps |
| Port registers | 25 ps of the mean (sign-off: 5% of the period) | clk within 24.2 ps SS, 27.4 TT, 29.1 FF (own, fails at TT and FF); 23.8, 25.8, 27.1 ps by sign-off (passes); axi_clk 12.3 ps | 18.0 / 19.5 / 22.0 ps |
| Clock trunks on M6 and M7 | every trunk segment | 37 of 143 trunk nets have wire off M6 and M7 (300 of its 322 um on 8 nets whose global-route guides leave those layers); 16 of 781 leaf nets reach M6 | 33 of 141; 26 leaf nets |
| Static IR drop | 3% a rail (2% design share) | VDD 2.22%, VSS 2.09% (`runs/ir_r26.png`) | 3.28%, 3.09% |
| Sample bus in its M6 band | the band | 28.6% of its routed wire | 25.5% |
| Delivered SDCs read back | 1 ps of the project SDC | 6 of 6 mode and corner files agree | 2 of 6 |
| DRC, LVS | clean | both pass | both pass |
| Detailed-route violations | none | 0 (636,450 um, 1,099,792 vias) | 0 |
| Power | | 143.58 mW (workload, func, TT) | 143.99 mW |

## Status

The block is **not signed off**. R26's whole `signoff run` ended
`SIGNOFF OPEN canby_minv (not signed off): 28 passed; open: electrical`.

Closed on R26: setup and hold in both modes at every corner; the static IR
drop, by the 10.8 um M8 pitch; DRC, LVS and routing; the SDC read-back of
the hand-off views, by reading the parasitics before the SDC; the scan
shift simulation, the reset check, the design targets, the port check and
the end-of-life timing report. The mutant survivors are each proved by
`tests/mutants/run.sh` (PROOFS PASS, k-induction for the three claims that
PDR did not reliably decide); sign-off still counts them as survivors.

Open (each in `signoff/pending`):

- data-net slew: 685 pins over 75 ps at SS, 215 at TT, 174 at FF, on routed
  nets of two to four pins that detour around the horizontal congestion of
  the south macro row, the sample bus's repeater nets first among them. The
  ECO stage that repairs on extracted wires brought R25's block to 233 pins
  (R26a), but on R26's block its detailed route stopped with DRT-1231 (no
  access point on an unchanged flop's SI pin), so `ECO_STAGE` is 0 and the
  chain swaps on the routed database. Routed again from empty wires, the
  repaired block converges and leaves 171 pins, but with setup at -15.1 ps
  by the flow (R26c, a trial);
- the clock report: 37 trunk nets with wire below M6, 300 um of the 322 um
  on 8 nets that the global router itself routes off the clock layers (the
  0.25 capacity adjustment on M6 and M7 is part of the cause, the rest not
  found), 16 leaf nets on M6 because leaf nets have the signal layers,
  and the clk port registers 27.4 ps and 29.1 ps from the mean at TT and FF
  against the own 25 ps (sign-off's 47.2 ps passes);
- the sample bus keeps 28.6% of its wire in its M6 band.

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
| `make final` | clock tree (with twins for slow trunks), shift-mode hold, global route with setup and hold repair on its parasitics, macros onto the M4 grid, detailed route, the ECO stage (`make eco`), threshold swap (`make vt`), fill, final database, GDS and hand-off views (`build/views`) |
| `make eco` | repair on the extracted routed database (slew, split of detoured nets, setup with buffer removal, slew and setup again, hold), legalization of the changed cells, global route of the changed nets alone, then detailed route of every net along the kept guides at 8 threads; the swap reads its database when `ECO_STAGE` is 1 in `flow/config.mk` (1 from R27) |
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
