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

![Routed layout of R30, M2 to M7](runs/layout.png)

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
and at FF for hold. The figures are those of R30 (`runs/r30_closure_run.rst`):
a clean clone beside the project's other folders, with `build/` empty and an
empty HOME, that ran `make route` at commit ca5148f and `make final` at
commit 4cb7dcb (the two ECO rounds; no stage before the ECO stage reads what
it changed), judged by the whole `signoff run` (with `--record`) and by
`make -k own-checks` at commit 5e1f474, which adds only records, documents
and the removal of a pending row. Every stage input is hashed by content,
so a clean clone of 4cb7dcb builds the same final database. R28 is the run
before it (`runs/r28_closure_run.rst`), R25 the release run.

| Target | Limit | Measured (R30) | Before (R28) |
| --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | `SIGNOFF PASS canby_minv: 29 passed` (28 with `--record`) | OPEN on electrical |
| Throughput, C = 4 | 1,100 cycles an inversion | 1,037 | 1,037 |
| Bench runs, bit-exact with the model | all | 15 of 15 bench items, 22 of 22 gate-level items pass | the same |
| Coverage | 90% lines and branches | 99.5% lines, 98.5% branches | the same |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30 (96.7%), 18 of 20 control (90%); the three survivors each proved harmless (`tests/mutants/run.sh`: PROOFS PASS) | the same |
| Element error against double precision | the limit of the arithmetic specification, section 7.2 | at most 0.37 of the limit (`tests/review/error_limit.py`, 07ab180) | |
| Cells | about 85,000 planned (specification, section 6.2), 100,000 ceiling | 85,262 synthesized; 110,970 in the final database besides taps, fill and macros, 15,699 um2 of cells | 85,262; 110,857; 15,686 um2 |
| Die area | 34,000 um2 | 33,901 um2 (231.66 x 146.34 um) | 33,901 um2 |
| Routed setup, func | no negative slack | +6.7 ps at SS, +164.5 ps at TT, +231.2 ps at FF | +8.6 ps at SS |
| Routed setup, shift | no negative slack | +874.9 ps at SS | +874.9 ps |
| Routed hold, both modes | no negative slack | +11.3 ps at FF, +18.6 ps at TT, +25.6 ps at SS | +9.7 ps at FF |
| Data-net slew | 75 ps | 0 pins over at SS, TT and FF; worst 74.0 ps at SS, 65.0 at TT, 67.1 at FF | 19 / 4 / 6 pins over; worst 82.2 ps |
| SLVT share | 32% of cells | 5.32% (4 cells swapped after the ECO) | 5.35% |
| Clock skew | 80 ps (aim 50 ps) | clk 45.3 ps SS, 35.9 TT, 35.4 FF with the SRAM clock pins (own); axi_clk 18.7 ps | 44.9 / 35.6 / 35.8 ps |
| Clock-pin slew | 40 ps at TT | 36.4 ps (sign-off and own) | 35.4 ps |
| Port registers | 25 ps of the mean (sign-off: 5% of the period) | clk within 17.6 ps SS, 19.8 TT, 21.3 FF (own); 17.8, 18.8, 19.9 ps by sign-off; axi_clk 12.5 ps | 18.2 / 20.4 / 21.9 ps |
| Clock trunks on M6 and M7 | every trunk segment | 34 of 165 trunk nets have wire off M6 and M7; 15 of 781 leaf nets reach M6 | 36 of 165; 16 leaf nets |
| Static IR drop | 3% a rail (2% design share) | VDD 2.22%, VSS 2.09% | the same |
| Sample bus in its M6 band | the band | 54.1% of its routed wire | 54.1% |
| Delivered SDCs read back | 1 ps of the project SDC | 6 of 6 mode and corner files agree | 6 of 6 |
| End-of-life timing (own) | no negative slack | func SS setup +11.8 ps, FF hold +11.3 ps | +10.9 ps, +9.7 ps |
| DRC, LVS | clean | both pass (DRC on the 72 of the die's 360 windows that the command draws) | both pass |
| Detailed-route violations | none | 0 (607,040 um after the ECO's two routes) | 0 (607,085 um) |
| Power | | 143.47 mW (workload, func, TT) | 143.45 mW |

## Status

R30's whole `signoff run` ended
`SIGNOFF PASS canby_minv: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record` (record not applicable, as the run wrote
`runs/signoff.csv`). A second whole run on the same final database, at
commit cf851fb, which holds that file, compared the figures and ended
`SIGNOFF PASS canby_minv: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`. The block is signed off by the `signoff` command
in both modes at every corner. The test command, `bash .ci/run`, passed in
a clean clone with an empty HOME at commit 1d6ae7d and again at 019425e
(9 passed, 0 failed each); the commits after it change records and
documents only. Commit 019425e changes the ECO script's code but not what
it does: its first repair session, rerun on R30's routed database, gives
R30's database byte for byte (`runs/r30_closure_run.rst`).

Closed on R30: every sign-off check, the data-net slew among them (no pin
over 75 ps at any corner, against 19/4/6 on R28); setup and hold in both
modes at every corner; static IR drop; DRC, LVS and routing; the SDC
read-back; the own end-of-life timing report, scan shift simulation, reset
check, design targets and port check; and, within the clock report, skew
(under the 50 ps aim at every corner), port registers and clock-pin slew.
The mutant survivors are each proved by `tests/mutants/run.sh`; sign-off
still counts them as survivors.

What changed from R28 to R30, at its cause: the ECO stage's detailed route
laid every wire anew, so the slews that its repair read were not those that
sign-off read (a 33-load net went from 74 to 82 ps). The stage now runs two
rounds; the second reads the first's routed database, repairs what that
route left, and keeps the unchanged nets' wires in an incremental detailed
route (276 nets routed, 111,684 kept, 8 minutes). The split of nets that the
repair cannot mend takes every net over the repair's target of 67.5 ps, of
any load count (S30, then R30).

Open (each in `signoff/pending`; both are the project's own checks, and
neither is a sign-off item):

- the clock report on layers: 34 of 165 trunk nets with wire off M6 and
  M7, and 15 leaf nets on M6. The trunks' cause is found (R30 record,
  section 4): under the M8 straps the grid's via stacks draw M6 pieces
  that cut the horizontal M6 tracks every 4.32 um, and the global router
  puts trunk segments along those rows on M4 and M5. Stacks of three rows
  of cuts instead of seven left no trunk guide off M6 and M7 at global
  route and cut the routed off-layer trunk wire from 178.6 to 18.4 um, in
  jogs of up to 4 um on 21 nets (trial S31, `runs/s31_via_stack_rows.rst`),
  but raised the static VDD drop to 3.10% against the 3% limit, so it is
  not taken; a stack that keeps its cut area and leaves the M6 tracks open
  is the next attempt.
  The leaf nets reach M6 because leaf nets have the signal layers and the
  router has no layer range for a single net;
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
| `make eco` | two rounds (`ECO_ROUNDS` in `flow/config.mk`, 2 from R30) of repair on the extracted routed database (slew, split of nets over the repair's target, setup with buffer removal, slew and setup again, hold), legalization of the changed cells and global route of the changed nets alone; the first round then routes every net in detail along the kept guides, the second only the changed nets with the other wires kept, at 8 threads; the swap reads its database when `ECO_STAGE` is 1 (1 from R27) |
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
