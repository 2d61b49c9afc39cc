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
and at FF for hold.

**The current RTL has no signed-off layout.** The table's layout figures
are those of R34 (`runs/r34_closure_run.rst`), the last run signed off: R33's
clean clone (commit 2691908, `build/` empty and an empty HOME at its start)
updated to commit 8b2479f, where `make final` reran the tree-layer stage and
every stage after it, judged by the whole `signoff run` (with `--record`)
and by `make -k own-checks`. R34 was built from the RTL before the column
aligner's fix (commit e677271), which changes the arithmetic of
`rtl/minv_mac_col.sv`, and from the flow before the clock-pin slew changes.
R36 (`runs/r36_closure_run.rst`) is the first layout of the current RTL and
flow; it had not reached sign-off at the time of writing (see Status).
Rows marked "current RTL" come from runs of the current commit. R33
(`runs/r33_closure_run.rst`) is the run before R34, R25 the release run.

| Target | Limit | Measured (R34, unless marked) | Before (R33) |
| --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | `SIGNOFF PASS canby_minv: 28 passed` (with `--record`) | PASS, 28 passed |
| Throughput, C = 4 | 1,100 cycles an inversion | 1,037 (current RTL, CI at fcb2dd7) | 1,037 |
| Bench runs, bit-exact with the model | all | current RTL: 16 of 16 bench items pass, the `wideshift` test included (CI at fcb2dd7); R34: 22 of 22 gate-level items pass | 15 of 15 bench items |
| Coverage | 90% lines and branches | 99.5% lines, 98.5% branches | the same |
| Mutants caught | 26 of 30, 14 of 20 control | current RTL: the same three survivors (CI at fcb2dd7), each proved harmless (`tests/mutants/run.sh`, every task as expected on the current RTL); R34: 29 of 30 (96.7%), 18 of 20 control (90%) | the same |
| Element error against double precision | the limit of the arithmetic specification, section 7.2 | at most 0.374 of the limit over every case set, `wideshift` and `wideshiftzero` included (`tests/review/error_limit.py`, current RTL and model, CI at fcb2dd7) | 0.37 (07ab180) |
| Cells | about 50,000 (specification, section 6.2) | missed: 85,747 synthesized from the current RTL (R36, commit 8d73b27; 85,262 before the aligner fix), with C = 4 grid columns kept for the cycle limit (specification, section 6.1); 111,084 in R34's final database besides taps, fill and macros, 15,718.5 um2 of cells | 85,262; 111,084 |
| Die area | 34,000 um2 | 33,901 um2 (231.66 x 146.34 um) | 33,901 um2 |
| Routed setup, func | no negative slack | +9.7 ps at SS, +168.5 ps at TT, +233.1 ps at FF | +6.9 ps at SS |
| Routed setup, shift | no negative slack | +843.4 ps at SS | +843.3 ps |
| Routed hold, both modes | no negative slack | +10.6 ps at FF, +18.6 ps at TT, +26.2 ps at SS | +10.8 ps at FF |
| Data-net slew | 75 ps | 0 pins over at SS, TT and FF; worst 74.9 ps at SS, 61.9 at TT, 63.6 at FF | 0 / 0 / 0 pins |
| SLVT share | 32% of cells | 5.30% (34 cells swapped after the ECO) | 5.3% (35 cells) |
| Clock skew | 80 ps (aim 50 ps) | clk 46.5 ps SS, 35.9 TT, 35.5 FF with the SRAM clock pins (own); axi_clk 15.4 ps SS | 46.5 / 36.1 / 35.7 ps |
| Clock-pin slew | 40 ps at SS, TT and FF in both modes | missed at SS on R34: the eight 256x34 clock pins read 47.2 to 48.0 ps at SS (R30 to R32, whose SRAM clock buffers R34 keeps); at TT 33.4 ps (sign-off), 34.4 ps (own report, which judged TT alone then) | 34.4 ps at TT (own) |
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

The current commit changes the RTL and the flow after R34:

- The column aligner covers left shifts up to 19, as the exponent rules
  allow (commit e677271). It clamped them at 15, so a product term at
  shift 16 to 19, or an R-part elimination term at 16, arrived at half its
  value or less with `inv_err` 0, and the reference model clamped the same
  way. The model now shifts by any amount, the case sets `wideshift` and
  `wideshiftzero` cover both cases, and the bench test `wideshift` checks
  element (14,14) against the exact inverse; it fails on the RTL before the
  fix and passes after it. The cycle counts are unchanged (1,037).
- Every clock pin is held to the 40 ps clock limit at SS, TT and FF: each
  SRAM clock pin gets a BUFx24, the tree stage's leaf target is 36 ps at
  SS, the threshold swap gives the driver of a leaf over the limit its
  SLVT twin, and the own clock report judges clock-pin slew at every
  corner in both modes.
- A clock-port stage (`flow/clock_ports.tcl`) after the detailed route
  gives a clock port whose net is slow a BUFx24 at its pin. On R36's first
  pass clk's port net read 76.9 ps at SS after the ECO rounds, over the
  75 ps limit.

The test command, `bash .ci/run`, passed in a clean clone with an empty
HOME at commit 4b103e6 (9 passed, 0 failed); the commits after it change
documents and records only.

R36 is the first layout of the current RTL and flow, made by `make final`
in a clean clone from commit 8d73b27 and updated to fcb2dd7 and 109f9da
before the first stage that reads what each changed
(`runs/r36_closure_run.rst`). It was stopped at landing in the
tree-layer stage's first round, whose detailed route had fallen from 366
violations to 2 to 11 and kept oscillating there after 45 iterations: an
M6 short over a north register file between an axi_clk leaf net, which the
stage bars from M6, and a signal net, and an M6 spacing to VDD in the sample
band left by the second ECO round's route. It had not reached the swap, the
finish or sign-off, so no sign-off, IR-drop, DRC or LVS figure exists for
the current RTL, and those violations would fail sign-off's routing and LVS
checks if they remain.

Closed on R34, the previous RTL and flow: every sign-off check; setup and
hold in both modes at every corner; data-net slew; static IR drop within
3%; DRC, LVS and routing; the SDC read-back; and every own check then in
force: end-of-life timing, scan shift, reset, design targets, ports, views
read-back and the clock report as it was (skew, port registers, clock-pin
slew at TT, trunk layers and leaf layers). The mutant survivors are each
proved by `tests/mutants/run.sh`; sign-off still counts them as
survivors.

Open (the last two stand in `signoff/pending`, where a check fails on
them; the cell count is a target that no check judges):

- a signed-off layout of the current RTL (R36 above);
- the cell count, about 50,000 in the requirements: 85,747 synthesized
  (C = 4 kept for the cycle limit, specification, section 6.1);
- clock-pin slew at SS: the eight 256x34 clock pins read 47.2 to 48.0 ps
  at SS on R30 to R32, whose SRAM buffers R34 keeps; the flow's fixes above
  have not yet been measured on a finished layout;
- the sample bus keeps 54.6% of its wire in its M6 band on R34 (49.6% on
  R36's route), after three attempts (R27c was the third). A reading of
  R33's final database (S39, `runs/s39/`) maps what lies outside: about
  14,400 um within 1 um of a pin, 4,800 um on M6 above the band (3,400 um
  of it at x = 80 to 160 um), and the rest on M2 to M5 below y = 29 um. The
  band has 372 M6 tracks clear of supply pads across the whole die for 257
  bus signals, so track count alone does not limit it; what does was not
  found.

Scripts and patches kept for earlier layouts, outside the build and CI:
`runs/s36/trunks_first.patch` applies to commit 2691908 (trial S36), and
`runs/s39/*.py` read R33's final database of commit 2691908 (S39).

Weaknesses written down and not changed: the stage stamps hash absolute
paths, so a build copied to another checkout reruns from synthesis; the
tree-layer and clock-port stages are not unit-tested apart from the runs
that judged them (S37, S37b, R34; S40, R36); the threshold swap's hold
guard for a clock buffer reads the outputs of the registers that it clocks
and not the paths into them.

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
