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

![Routed layout of R33, M2 to M7](runs/layout.png)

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
and at FF for hold. The newest run is R33 (`runs/r33_closure_run.rst`, make
final at commit 2691908, SIGNOFF PASS): its figures are in the table under
Status, and `runs/signoff.csv` holds its recorded figures. The table below
gives those of R32 (`runs/r32_closure_run.rst`):
a clean clone beside the project's other folders, with `build/` empty and an
empty HOME, that ran `make final` at commit a204b7a, judged by the whole
`signoff run` (with `--record`) and by `make -k own-checks`. R31 is the run
before it (`runs/r31_closure_run.rst`, the grid's split via stacks), R30 the
one before that, R25 the release run.

| Target | Limit | Measured (R32) | Before (R31) |
| --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | `SIGNOFF PASS canby_minv: 29 passed` (28 with `--record`) | PASS, 28 passed |
| Throughput, C = 4 | 1,100 cycles an inversion | 1,037 | 1,037 |
| Bench runs, bit-exact with the model | all | 15 of 15 bench items, 22 of 22 gate-level items pass | the same |
| Coverage | 90% lines and branches | 99.5% lines, 98.5% branches | the same |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30 (96.7%), 18 of 20 control (90%); the three survivors each proved harmless (`tests/mutants/run.sh`: PROOFS PASS) | the same |
| Element error against double precision | the limit of the arithmetic specification, section 7.2 | at most 0.37 of the limit (`tests/review/error_limit.py`, 07ab180) | |
| Cells | about 85,000 planned (specification, section 6.2), 100,000 ceiling | 85,262 synthesized; 111,085 in the final database besides taps, fill and macros, 15,719 um2 of cells | 85,262; 110,981; 15,701 um2 |
| Die area | 34,000 um2 | 33,901 um2 (231.66 x 146.34 um) | 33,901 um2 |
| Routed setup, func | no negative slack | +5.7 ps at SS, +164.9 ps at TT, +231.7 ps at FF | +6.3 ps at SS |
| Routed setup, shift | no negative slack | +843.3 ps at SS | +879.2 ps |
| Routed hold, both modes | no negative slack | +11.2 ps at FF, +18.9 ps at TT, +25.1 ps at SS | +11.3 ps at FF |
| Data-net slew | 75 ps | 0 pins over at SS, TT and FF; worst 71.7 ps at SS, 64.4 at TT, 66.5 at FF | 0 / 0 / 0 pins; worst 70.8 ps |
| SLVT share | 32% of cells | 5.26% (30 cells swapped after the ECO) | 5.34% |
| Clock skew | 80 ps (aim 50 ps) | clk 45.8 ps SS, 36.1 TT, 36.3 FF with the SRAM clock pins (own); axi_clk 15.8 ps | 44.9 / 35.4 / 35.6 ps |
| Clock-pin slew | 40 ps at TT | 33.1 ps (sign-off), 33.8 ps (own) | 34.0 ps |
| Port registers | 25 ps of the mean (sign-off: 5% of the period) | clk within 17.8 ps SS, 20.3 TT, 22.0 FF (own); 17.9, 19.2, 20.4 ps by sign-off; axi_clk 6.5 ps | 17.6 / 20.1 / 21.8 ps |
| Clock trunks on M6 and M7, leaves on M2 to M5 | every trunk segment, every leaf net | 16 of 172 trunk nets have 15.7 um of wire off M6 and M7 (longest 3.97 um); 0 of 802 leaf nets reach M6 | 15 of 165 (15.5 um); 18 leaf nets |
| Static IR drop | 3% a rail (2% design share) | VDD 2.23%, VSS 2.10% | the same |
| Sample bus in its M6 band | the band | 54.6% of its routed wire | 54.9% |
| Delivered SDCs read back | 1 ps of the project SDC | 6 of 6 mode and corner files agree | 6 of 6 |
| End-of-life timing (own) | no negative slack | func SS setup +1.4 ps, FF hold +11.2 ps | +8.7 ps, +11.3 ps |
| DRC, LVS | clean | both pass (DRC on the 72 of the die's 360 windows that the command draws) | both pass |
| Detailed-route violations | none | 0 (607,332 um after the ECO's two routes) | 0 (606,764 um) |
| Power | | 143.73 mW (workload, func, TT) | 143.46 mW |

## Status

R33 (commit 2691908) mends the axi_clk balancing that overshot on R32: the
tree stage now sizes its rounds from a chained buffer's delay and adds 12
root buffers in place of 15. R33 ran `make final` from a clean clone with
`build/` empty and an empty HOME; its whole `signoff run` (with `--record`)
ended `SIGNOFF PASS canby_minv: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record` (`runs/r33/signoff_excerpt.txt`). No
second run has compared `runs/signoff.csv` with R33's database. The test
command, `bash .ci/run`, passed in a clean clone with an empty HOME at
commit c360fa6 (9 passed, 0 failed).

| Figure | R33 | R32 |
| --- | --- | --- |
| Setup, worst (sign-off) | +6.9 ps | +5.7 ps |
| Hold, worst (sign-off) | +10.8 ps | +11.2 ps |
| Static IR drop, VDD / VSS | 2.23% / 2.10% | the same |
| Cell area; routed wire; power | 15,718.5 um2; 607,572 um; 143.73 mW | 15,719 um2; 607,332 um; 143.73 mW |
| End-of-life timing (own) | func SS setup +1.7 ps, FF hold +10.8 ps | +1.4 ps, +11.2 ps |
| clk skew SS / TT / FF (own) | 46.5 / 36.1 / 35.7 ps | 45.8 / 36.1 / 36.3 ps |
| clk port registers SS / TT / FF (own) | 18.5 / 20.3 / 21.7 ps | 17.8 / 20.3 / 22.0 ps |
| axi_clk mean arrival after clk's, SS / TT / FF (own) | 5.8 / 4.0 / 3.5 ps | 60.3 / 42.4 / 34.7 ps |
| Clock-pin slew at TT (own) | 34.4 ps | 33.8 ps |
| Trunk nets off M6 and M7 (own) | 16 of 169, 17.3 um, longest 3.97 um | 16 of 172, 15.7 um |
| Leaf nets on M6 (own) | 1 of 802, 0.5 um | 0 of 802 |
| Sample bus in its M6 band | 54.6% | 54.6% |

A fourth attempt on the trunk layers, routing the trunks alone before every
other net (S36, `runs/s35_s36_trunks_first.rst`, not taken), showed that 15
of 172 trunk nets still jog through M5 or M4 with no signal wire on M6 or
M7 at all: the jogs are the detailed router's own choice. R33 also has one
leaf net with 0.5 um on M6, which R32 did not; its cause was not read.

R32's whole `signoff run` ended
`SIGNOFF PASS canby_minv: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record` (record not applicable, as the run wrote
`runs/signoff.csv`). A second whole run on the same final database, at
commit 3d5ad03, which holds that file, compared the figures and ended
`SIGNOFF PASS canby_minv: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults` (`runs/r32/signoff_check_excerpt.txt`). The block
is signed off by the `signoff` command in both modes at every corner. The
test command, `bash .ci/run`, passed in a clean clone with an empty HOME at
commit 3d5ad03 (9 passed, 0 failed). After a204b7a, commit 852cd61 changes flow
code but not what it does: the leaf split and the trunk twins share one
helper for the twin's creation; R32's tree stage, rerun with it from R32's
`place.odb`, gives R32's `cts.odb` byte for byte (scratch S34's folder).
The other commits change records and documents only.

Closed on R32: every sign-off check; setup and hold in both modes at every
corner; data-net slew (no pin over 75 ps at any corner); static IR drop;
DRC, LVS and routing; the SDC read-back; the own end-of-life timing report,
scan shift simulation, reset check, design targets and port check; and,
within the clock report, skew, port registers, clock-pin slew and, for the
first time, the leaf layers (0 of 802 leaf nets off M2 to M5, against 18 on
R31). The mutant survivors are each proved by `tests/mutants/run.sh`;
sign-off still counts them as survivors.

What changed from R30 to R32, at its cause:

- R31 (commit 28fb5b9): the core grid's M5-to-M8 via stacks keep three
  rows of cuts and the macro grid's seven. The stacks' M6 pads cut the
  horizontal M6 tracks under the M8 straps, where the global router put
  trunk segments on M4 and M5. Off-layer trunk wire fell from 178.6 um on
  35 nets (R30's `route.odb`) to 15.5 um on 15 nets, and the drop stayed
  at 2.23% (three rows everywhere gave 3.10%, S31).
- R32 (commit a204b7a): every leaf net that reached M6 crossed a
  register-file macro there, whose obstruction takes M1 to M4 and leaves M6
  the only horizontal layer over it. The tree stage now gives a leaf whose
  clock pins lie on both sides of a macro a twin of its buffer for the far
  side (21 leaves); no leaf net reaches M6.

Open (each in `signoff/pending`; all are the project's own checks, and
none is a sign-off item):

- the clock report on trunk layers: 16 of 169 trunk nets keep 17.3 um of
  wire off M6 and M7 on R33 (R32: 16 of 172, 15.7 um), in detailed-route
  jogs of 0.1 to 0.45 um, two M5 segments of about 4 um and two of about
  2 um, after four attempts (R27b, S31/R31, S32, S36); the detailed router
  has no layer range for a single net, and it makes the short jogs with
  the trunks routed alone (S36);
- the clock report on leaf layers, closed on R32, fails again on R33: one
  leaf net of 802 has 0.5 um on M6, and why was not read;
- the sample bus keeps 54.6% of its wire in its M6 band, after three
  attempts (R27c was the third).

A weakness found on R32, mended by R33: the tree stage's balancing of
axi_clk against clk overshot by three buffers, and axi_clk's mean arrival
was 60.3 ps after clk's at SS on the routed block (R33: 5.8 ps)
(`runs/r32_closure_run.rst`, section 3; `runs/r33_closure_run.rst`).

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
| `make final` | clock tree (with twins for slow trunks and for leaves that straddle a macro), shift-mode hold, global route with setup and hold repair on its parasitics, macros onto the M4 grid, detailed route, the ECO stage (`make eco`), threshold swap (`make vt`), fill, final database, GDS and hand-off views (`build/views`) |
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
