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

![Routed layout of R28, M2 to M7](runs/layout.png)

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
and at FF for hold. The figures are those of R28 (`runs/r28_closure_run.rst`):
a clean clone with `build/` empty that built placement at commit b1bfc11 and
ran `make final` at commit f435b90, taking commit 8e2e305 before its ECO
stage, judged by the whole `signoff run` (with `--record`) and by
`make -k own-checks` at 8e2e305. Every stage input is hashed by content, so
a clean clone of 8e2e305 builds the same final database. R27 is the run
before it (`runs/r27_closure_run.rst`), R25 the release run.

| Target | Limit | Measured (R28) | Before (R26) |
| --- | --- | --- | --- |
| Throughput, C = 4 | 1,100 cycles an inversion | 1,037 | 1,037 |
| Bench runs, bit-exact with the model | all | 15 of 15 bench items, 22 of 22 gate-level items pass | the same |
| Coverage | 90% lines and branches | 99.5% lines, 98.5% branches | the same |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30 (96.7%), 18 of 20 control (90%); the three survivors each proved harmless (`tests/mutants/run.sh`: PROOFS PASS) | the same |
| Element error against double precision | the limit of the arithmetic specification, section 7.2 | at most 0.37 of the limit (`tests/review/error_limit.py`, 07ab180) | |
| Cells | about 85,000 planned (specification, section 6.2), 100,000 ceiling | 85,262 synthesized; 110,857 in the final database besides taps, fill and macros, 15,686 um2 of cells | 85,262; 15,653 um2 |
| Die area | 34,000 um2 | 33,901 um2 (231.66 x 146.34 um) | 33,901 um2 |
| Routed setup, func | no negative slack | +8.6 ps at SS, +164.4 ps at TT, +232.7 ps at FF | +6.0 ps at SS |
| Routed setup, shift | no negative slack | +874.9 ps at SS | +874.4 ps |
| Routed hold, both modes | no negative slack | +9.7 ps at FF, +17.9 ps at TT, +22.7 ps at SS | +2.5 ps at FF |
| Data-net slew | 75 ps | 19 pins over at SS, 4 at TT, 6 at FF; worst 82.2 ps | 685 / 215 / 174; worst 175 ps |
| SLVT share | 32% of cells | 5.35% (48 cells swapped after the ECO) | 5.6% |
| Clock skew | 80 ps (aim 50 ps) | clk 44.9 ps SS, 35.6 TT, 35.8 FF with the SRAM clock pins (own); axi_clk 18.6 ps | 54.6 / 44.7 / 44.9 ps |
| Clock-pin slew | 40 ps at TT | 35.4 ps (sign-off and own) | 34.5 ps |
| Port registers | 25 ps of the mean (sign-off: 5% of the period) | clk within 18.2 ps SS, 20.4 TT, 21.9 FF (own); 18.2, 19.3 ps by sign-off; axi_clk 12.4 ps | 24.2 / 27.4 / 29.1 ps |
| Clock trunks on M6 and M7 | every trunk segment | 36 of 165 trunk nets have wire off M6 and M7; 16 of 781 leaf nets reach M6 | 37 of 143; 16 leaf nets |
| Static IR drop | 3% a rail (2% design share) | VDD 2.22%, VSS 2.09% | the same |
| Sample bus in its M6 band | the band | 54.1% of its routed wire | 28.6% |
| Delivered SDCs read back | 1 ps of the project SDC | 6 of 6 mode and corner files agree | 6 of 6 |
| End-of-life timing (own) | no negative slack | func SS setup +10.9 ps, FF hold +9.7 ps | passed |
| DRC, LVS | clean | both pass | both pass |
| Detailed-route violations | none | 0 (607,085 um after the ECO's route) | 0 (636,450 um) |
| Power | | 143.45 mW (workload, func, TT) | 143.58 mW |

## Status

The block is **not signed off**. R28's whole `signoff run` ended
`SIGNOFF OPEN canby_minv (not signed off): 27 passed; open: electrical`
(record not applicable, as the run wrote `runs/signoff.csv`).

Closed on R28: setup and hold in both modes at every corner, with the ECO
stage in the chain; static IR drop; DRC, LVS and routing; the SDC read-back;
the own end-of-life timing report, scan shift simulation, reset check,
design targets and port check; and, within the clock report, skew (under the
50 ps aim at every corner), port registers and clock-pin slew. The mutant
survivors are each proved by `tests/mutants/run.sh`; sign-off still counts
them as survivors.

What changed from R26 to R28, each at its cause:

- global route keeps M6 and M7 whole (no capacity adjustment there), so the
  sample bus and the south row's repeater nets cross the register files on
  M6 instead of going round them (R27b);
- the ECO stage is back in the chain: it repairs on the extracted wires with
  no global route open, with a setup round that may remove buffers, routes
  the changed nets globally alone, and routes every net in detail along the
  kept guides, which avoids the DRT-1231 stop (R27a, R27d, R27);
- the tree stage gives each trunk over 50 ps on its estimate a twin of its
  driver for its far loads (R28), for the trunks that broke the data slew
  limit at the leaf buffers.

Open (each in `signoff/pending`):

- data-net slew: 19 pins over 75 ps at SS, 4 at TT and 6 at FF, worst
  82.2 ps; 18 of them are loads of one 33-load net in a 9 x 5 um box, the
  last is the end of a 60 um two-pin net along the south row. The ECO runs
  one round; a second round on R28's swapped database (trial R29a, not
  judged by sign-off) took the flow's count from 27 to 9 pins with setup
  kept;
- the clock report on layers: 36 of 165 trunk nets with wire off M6 and M7,
  mostly from global-route guides that leave the clock layers, and 16 leaf
  nets on M6 because leaf nets have the signal layers and the router has no
  layer range for a single net;
- the sample bus keeps 54.1% of its wire in its M6 band, after three
  attempts (R27c was the third).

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
