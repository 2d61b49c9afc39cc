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

![Routed layout of R41, M2 to M7](runs/layout.png)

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

**The block is not signed off**: the whole `signoff run` passes on R41,
but the project's own clock report fails on three items: one clock-net pin
at 41.8 ps at SS against the 40 ps clock limit, clk's skew at SS (91.4 ps
against 80 ps), and 2 of 301 clock trunk nets with wire off M6 and M7.
R41 (`runs/r41_closure_run.rst`) is `make final` of commit a1aab2e in a
clean clone whose build folder held a copy of trial S60's synthesis, scan
and placement, which are the current commit's: the make redid the tree
stage and every stage after it (4 h 3 min). The whole `signoff run` (with
`--record`) then ended `SIGNOFF PASS canby_minv: 28 passed`, and
`make -k own-checks` failed on the clock report alone. The commits after
a1aab2e change only comments, documents and run records. R40
(`runs/r40_closure_run.rst`), `make final` of commit 2f604e2 on a copy of
R39's build folder, stands in the last column.

| Target | Limit | Measured (R41, unless marked) | R40 |
| --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS and every own check | missed: `SIGNOFF PASS`, 28 passed; the own clock report fails (clock-net slew at SS, skew at SS, trunk layers) | PASS, 28 passed; clock report failed (trunk layers) |
| Throughput, C = 4 | 1,100 cycles an inversion | 1,037 (sign-off bench) | 1,037 |
| Bench runs, bit-exact with the model | all | 16 of 16 bench items and 24 of 24 gate-level items pass, the `wideshift` test included | the same |
| Coverage | 90% lines and branches | met: 99.4% lines, 98.4% branches (sign-off coverage) | the same |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30 (96.7%), 18 of 20 control (90%); the survivors are each proved harmless (`tests/mutants/run.sh`) | the same |
| Element error against double precision | the limit of the arithmetic specification, section 7.2 | at most 0.374 of the limit over every case set, `wideshift` and `wideshiftzero` included (`tests/review/error_limit.py`, CI at fcb2dd7) | the same |
| Cells | about 50,000 (specification, section 6.2) | missed: 85,747 synthesized, with C = 4 grid columns kept for the cycle limit (specification, section 6.1); 113,491 in the final database, 15,982 um2 of cells (sign-off) | 85,747; 111,947; 15,772 um2 |
| Die area | 34,000 um2 | 33,901 um2 (231.66 x 146.34 um) | the same |
| Routed setup, both modes | no negative slack | +11.2 ps worst (sign-off) | +10.7 ps |
| Routed hold, both modes | no negative slack | +11.3 ps worst (sign-off) | +9.9 ps |
| Data-net slew | 75 ps | met: worst 67.6 ps at SS, 63.3 ps at TT, 65.3 ps at FF (sign-off) | 69.1, 63.4, 65.9 ps |
| SLVT share | 32% of cells | 6.1% (101 cells swapped after the ECO) | 5.9% |
| Clock skew | 80 ps (aim 50 ps) | missed: clk 91.4 ps SS; 72.9 TT, 65.7 FF with the SRAM clock pins (own) | 61.7 ps SS, 47.6 TT, 46.0 FF |
| Clock-pin slew | 40 ps at SS, TT and FF in both modes | met: worst 39.6 ps at SS, 37.7 at TT, 38.5 at FF in both modes (own) | 39.6, 37.7, 38.5 ps |
| Clock-net slew | 40 ps at every pin of a clock net, tree-cell inputs included, at SS, TT and FF in both modes | missed at SS: 1 pin over, 41.8 ps at `clock_twin_a_10_1/A`, in both modes; met at TT (37.9 ps) and FF (38.5 ps) (own) | missed: 267 pins over at SS, 32 at TT, 30 at FF in `func`, worst 59.6 ps (a run of commit 714502f from a clean checkout; R40's own report did not judge it) |
| Port registers | 25 ps of the mean (sign-off: 5% of the period) | met: clk within 24.1 ps SS, 23.8 TT, 24.5 FF, 0 of 1,201 beyond (own); sign-off passes | 17.2, 19.7, 23.1 ps |
| Clock trunks on M6 and M7, leaves on M2 to M5 | every trunk segment, every leaf net | missed: 2 of 301 trunk nets off their layers (M3 2.66 um and 2.34 um); every leaf net on M2 to M5 (own) | 4 of 168; every leaf |
| Static IR drop | 3% a rail (2% design share) | VDD 2.23% (15.6 mV), VSS 2.13% (14.9 mV), within 3%; 2% design share missed (integration notes, section 6) | 2.23%, 2.10% |
| Sample bus in its M6 band | the band | 48.8% of its wire at the route stage | 49.6% (R39's route) |
| Delivered SDCs read back | 1 ps of the project SDC | 6 of 6 mode and corner files agree | 6 of 6 |
| End-of-life timing (own) | no negative slack | func SS setup +10.0 ps, FF hold +11.3 ps | +10.0 ps, +9.8 ps |
| DRC, LVS | clean | both pass (sign-off) | both pass |
| Detailed-route violations | none | 0 (sign-off routing check passes; 6.3997e5 um) | 0 (6.3416e5 um) |
| Power | | 146.5 mW (workload, func, TT) | 144.1 mW |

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
- Every pin of a clock net is held to the 40 ps clock limit at SS, TT and
  FF, the tree cells' inputs as well as the clock pins (commits 7d65cb4,
  49e9672, 066d65f, a1aab2e). The timer's limit check, as the flow runs
  it, does not apply the SDC's clock limit to the tree, so the flow reads
  the clock nets' pins directly. The tree stage's trunk target is 32 ps at
  SS; a slow trunk's driver takes the next size up (to BUFx24, or to
  ICGx8DC for a clock gate), or gets a twin for part of its loads, or
  moves towards them, in up to twelve rounds a call; a slow clock port
  gets a BUFx24 chain from its pin before axi_clk is balanced. Each SRAM
  clock pin gets a BUFx24, a leaf over 36 ps at SS gets a larger buffer,
  the threshold swap gives the driver of any clock net with a pin over
  40 ps its SLVT twin, and the own clock report judges clock-pin slew and
  clock-net slew at every corner in both modes.
- A clock-port stage (`flow/clock_ports.tcl`) after the detailed route
  judges the clock ports again on the routed block and buffers any that
  the route made slow.
- The tree stage moves a leaf buffer whose clock pins all lie beyond a
  macro, and the tree-layer stage routes a barred leaf within one guide
  box over its pins (R36 kept an axi_clk leaf across a 256x34 bank on M6,
  and the stage's route shorted it with a signal net).
- The stage stamps hash files inside the clone by their relative names, so
  a build in another clone keeps the stages whose inputs are unchanged.
- The tree-layer stage escalates a trunk that a round leaves off M6 and M7:
  in the next round its long guides on M2 to M5 are lifted to M6 and M7,
  M2 to M5 are barred within 1 um of its pieces, and the signal nets on its
  M6 and M7 guides lose their wires and are routed again; it runs three
  rounds, and a round whose only violations are against the bars is routed
  once more without them (commit 2f604e2).
- The threshold swap gives the nearest buffer above each of clk's port
  registers that arrives more than 20 ps after the mean at FF its SLVT
  twin, ahead of the setup rounds, and its hold guard for a clock buffer
  reads every register below it (commit 0bf29ae). On R41 it kept 40
  such swaps from three rounds (24.5 ps at FF by the own report; R40
  23.1 ps).

The ECO stage runs three rounds; a new cell that the repair places inside
a sample fence joins its group, since legalization otherwise moved 132 of
140 such cells in R37's second round 5 to 29 um out of the fences, which
left 118 pins over the slew limit at sign-off (trial S42); a split buffer
takes the next size up while its net reads over the target (S42b). The
tree-layer stage takes a round only if its route ends without an error
and without a routing violation, and otherwise keeps its input (trial
S46, on R38's database, where the router stopped with DRT-1231). On R41
its three rounds were taken: the router met no DRT-1231 there.

The test command, `bash .ci/run`, passed in a clean clone with an empty
HOME on the machine that built R41 (9 passed, 0 failed each time) at
commit a1aab2e, R41's; at 9b608e1 and 89f4508, whose flows differ from it
in comments only; and at 9b00e9a, after the clock report's change below.
The commit after 9b00e9a changes only this paragraph.
`tests/own/run_faults.sh`, run at a1aab2e and again at 36a66d0 on S60's
placement, ended 14 passed, 2 failed each time: the case
`clock_slow_trunk` and every clock case passed, and `reset_rtl_good` and
`reset_rtl_drop` failed because Icarus cannot read the engine's RTL (the
note on the reset check in `checks.mk`); they stay in as listed misses.
Commit 36a66d0 shares the clock report's slew loops between its clock-pin
and clock-net checks; run at 36a66d0 on R41's final database, the report
printed and wrote the same lines as at a1aab2e.

Open (each stands in `signoff/pending`, but for the one known issue named):

- the own clock report, and with it sign-off, on three items:
  - 2 of 301 trunk nets keep wire off M6 and M7 after the tree-layer
    stage's three rounds on R41 (M3 2.66 um on `clknet_5_14_0_clk_regs`,
    M3 2.34 um on `clock_twin_net_a_2_2`); on R40, 4 of 168 after four
    attempts: the stage's bars on M4 and M5 alone (R39, 5 trunks), the
    escalation with M2 to M5 barred within 4 um of every pin (trial S51,
    414 routing violations left), the escalation of R40, and a fourth
    round that routed the four alone with every bar they had gathered
    (S59, all four left off); one of them, rerouted alone with only its
    current piece's bars, went onto its layers (S58), and what keeps a
    trunk off in the stage's rounds was not found;
  - clk's skew at SS, 91.4 ps against 80 ps on R41 (R40: 61.7 ps), from
    the out_pass gate's registers at 285.6 ps to the gram_input low
    register file's read clock at 377.0 ps; the tree stage of a1aab2e
    sized four clock gates up to ICGx6p67DC and ICGx8DC, the out_pass
    gate among them, after the builder had balanced the tree, and does
    not balance the arrivals again; the cause was not traced further;
  - one clock-net pin over 40 ps at SS, which stands under known issues
    below by the report's names, not in `signoff/pending`;
- the cell count, about 50,000 in the requirements: 85,747 synthesized
  (C = 4 kept for the cycle limit, specification, section 6.1);
- the sample bus keeps 48.8% of its wire in its M6 band (R41); what limits it
  was not found (S39, `runs/s39/`);
- two make sessions of R38's second ECO round returned a failing status
  after a finished route, with nothing in their log, and the same command
  by hand succeeded; R39's make ran that round without it. Cause not found.

Known issues (misses that the `signoff` command does not show, kept out of
`signoff/pending` by their names there):

- `canby_minv:electrical:slew/func/SS` and `slew/shift/SS`: missed.
  On R41 one clock-net pin reads over the 40 ps clock limit at SS in
  both modes by the own clock report: `clock_twin_a_10_1/A`, 41.8 ps, a
  BUFx24 input on the trunk `clock_twin_net_b_4_0`, whose driver, a
  BUFx24, the threshold swap had given its SLVT twin (43.9 ps before it
  on the swap stage's extraction). The tree stage wrote no clock-net pin
  over 40 ps on its estimate (worst 34.4 ps); on the extraction of the
  clock-port stage's database this pin read 43.1 ps.
  A run of commit 714502f (R40's flow) from a clean checkout read 267
  pins over at SS in each mode, worst 59.6 ps at
  `clkbuf_leaf_226_clk_regs/A`, all inputs of clock tree cells.
- `canby_minv:electrical:slew/func/TT`, `slew/func/FF`, and the two
  further electrical items of the same report (taken to be `slew/shift/TT`
  and `slew/shift/FF`): met on R41 by the own clock report, worst 37.9 ps
  at TT and 38.5 ps at FF in both modes (714502f: 32 pins over at TT and
  30 at FF, worst 55.7 and 56.1 ps). The sign-off command does not judge
  these pins, so the own clock report's clock-net slew check stands in
  for them.

Closed on R41: the whole sign-off run (SIGNOFF PASS), setup and hold in
both modes at every corner, data-net slew and clock-pin slew at every
corner, clock-net slew at TT and FF, clk's port registers within 25 ps of
the mean at every corner, every leaf net on its layers, static IR drop within 3%, DRC, LVS and
routing, scan shift, reset, design targets, end-of-life timing, ports and
views read-back.

R36 (`runs/r36_closure_run.rst`), the first attempt at the current RTL,
stopped in the tree-layer stage: on its second ECO round's database no
form of the stage cleared an M6 spacing beside one VDD via pad over the
east edge of the south input register file, where the router's search does
not see the spacing that its check reports. R37's first ECO route met the
same box and cleared it by its last pass. The cause inside the router was
not found, so the same marker can come back in another run.

Scripts and patches kept for earlier layouts, outside the build and CI:
`runs/s36/trunks_first.patch` applies to commit 2691908 (trial S36), and
`runs/s39/*.py` read R33's final database of commit 2691908 (S39), and
`runs/s45/tree_layers_access_retry.patch` applies to commit 2264549
(trial S45), `runs/s49/tree_layers_unbarred.patch` applies to commit
a471423 (trials S49 and S50), and `runs/s59/tree_layers_alone_round.patch`
applies to commit 2f604e2 (trial S59).

Weaknesses written down and not changed: the tree-layer and clock-port
stages are judged only by the runs that used them (S37, S37b, R34, R37,
R39, R40; S40, R36, R37, R38, R39); the escalation is judged by R40 and
trials S51 to S55 on one database, and its third round on R40 left the
same four trunks as its second with more pieces (62 against 50) and was
kept, since the stage keeps its last clean round; the ECO's fence join is
judged by R38 and R39 alone; the tree-layer stage's rule of keeping its
input was seen only on R38's database (S46), and where the router stops
with DRT-1231 again the stage leaves every tree net that it found off its
layers, as R38 had them (25 trunks); the threshold swap's hold guard reads
hold at the outputs of the registers below a swapped clock buffer, not on
the paths into them, and its timing line after the first port round
repeated the routed figures on R40 (the same four swaps read -6.3 ps of
setup in a session of their own on R39's database), so its hold reading
there may lag the swaps as well; sign-off's hold check on R40 passes.
The tree stage's trunk mending (sizes, twins, moves, median splits, clock
gates up to ICGx8DC) is judged by R41 and trials S60 and S61a to S61f on
one placement; its clock-net lines read the worst of SS and FF on the
placement estimate, which on S60's route read the extracted tree pins at
0.95 of the estimate on average and 1.40 at most; it adds no stage and
does not balance the arrivals again, which R41's skew at SS shows; and the
own clock report reads the flow's final extraction, not sign-off's.

The `signoff` command does not judge the inputs of clock tree cells
against the 40 ps clock limit (R40 passed it with 267 such pins over at
SS); the own clock report's clock-net slew check stands in, and the misses
are listed under known issues, not in `signoff/pending`. It served every
other check.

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
| `make final` | clock tree (slow trunks' drivers sized up, twinned, moved or split, slow clock ports buffered from their pins, twins for leaves that straddle a macro, and leaf buffers moved across a macro to their clock pins), shift-mode hold, global route with setup and hold repair on its parasitics, macros onto the M4 grid, detailed route, the clock-port stage (`make clock_ports`), the ECO stage (`make eco`), the tree-layer stage (`make tree_layers`), threshold swap (`make vt`, with clk's late port registers' buffers), fill, final database, GDS and hand-off views (`build/views`) |
| `make clock_ports` | each clock port whose net is over the 40 ps clock limit less the margin on the placement estimate gets a BUFx24 at its pin, and a further BUFx24 halfway to its loads while that buffer's net is over it (up to three a port); only the new buffers are legalized, and the changed nets are routed globally alone and in detail with every other wire kept (`flow/clock_ports.tcl`, from R36); it reads the route stage's database, and the ECO stage reads its own |
| `make eco` | three rounds (`ECO_ROUNDS` in `flow/config.mk`, 3 from R38) of repair on the extracted routed database (slew, split of nets over the repair's target with the split buffer sized up while its net reads over it, setup with buffer removal, slew and setup again, hold), legalization of the changed cells (a new cell placed inside a sample fence joins its group) and global route of the changed nets alone; the first round then routes every net in detail along the kept guides, the second and third only the changed nets with the other wires kept, at 8 threads; the tree-layer stage reads its database when `ECO_STAGE` is 1 (1 from R27) |
| `make tree_layers` | the clock tree nets that the detailed router took off their layers (trunks off M6 and M7, leaves onto M6 or M7) lose their wires and are routed again in detail with every other wire kept and the layers they must not use barred along their paths by track-wide obstructions, removed before the database is written; a barred leaf is routed within one guide box over its pins, and each route stops after 10 passes; a trunk that a round leaves off its layers is escalated in the next (its long guides on M2 to M5 lifted to M6 and M7, M2 to M5 barred within 1 um of its pieces, the signal wires on its M6 and M7 guides taken off and routed again), three rounds; a round whose only violations are against the bars is routed once more without them; a round is taken only if its route ends without an error and without a routing violation, else the stage keeps the last round taken, or its input database unchanged (`flow/tree_layers.py`, from R34); the swap reads its database |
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
