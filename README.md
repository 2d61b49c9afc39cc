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

![Routed layout, M2 to M7](runs/layout.png)

## Targets and results

Each figure names the run that made it: the run records are in `runs/` and
their table in `runs/runs.csv`. Timing is at SS (0.63 V, 100 C) with the
1.1235 end-of-life late derate, 5% OCV and the specification's uncertainty,
and at FF for hold. Two routed blocks stand behind the table. R18 (flow at
commit 92cfcc3) is the last one judged by a whole `signoff run`. R24d (flow
at commit 828e2f1, `runs/r24_second_closure_run.rst`) is the second closure
run, routed and finished; its figures below come from the flow's own stage
report on the final database with the extraction read back, not from the
sign-off command, whose run on R24d had not ended when this was written.
The layout picture is R24d's GDS.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Throughput, C = 4 | 1,100 cycles an inversion | 1,037 | bench workload run, R18, 92cfcc3 |
| Bench runs, bit-exact with the model | all | 11 of 11 on RTL, synthesized and final netlists | R18, 92cfcc3 |
| Coverage | 90% lines and branches | 99.4% lines, 98.4% branches (R09); passed again in R18 | R09, R18 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20; the column-3 survivor proved in part (R19) | R15, R19 |
| Element error against double precision | the limit of the arithmetic specification, section 7.2 | at most 0.37 of the limit over every case set | `tests/review/error_limit.py`, 07ab180 |
| Cells | about 85,000 planned (specification, section 6.2), 100,000 ceiling | 85,262 synthesized (table per unit in the specification, section 6.3) | R18, 92cfcc3 |
| Die area | 34,000 um2 | 33,901 um2 (231.66 x 146.34 um) | R18, 92cfcc3 |
| Routed setup, func | no negative slack | -13.5 ps at SS at one endpoint (stage report, R24d); sign-off on R18: -204.8 ps at 573 endpoints | R24d, 828e2f1; R18, 92cfcc3 |
| Routed setup, shift | no negative slack | +3,799.8 ps at SS | R18, 92cfcc3 |
| Routed hold, both modes | no negative slack | func +22.1 ps at SS, +5.6 ps at FF (stage report, R24d); sign-off on R18: -3.1 ps SS, -23.3 ps FF | R24d, 828e2f1; R18, 92cfcc3 |
| Clock skew | 80 ps | clk 72.5 ps SS, 71.2 ps TT, 71.4 ps FF with the SRAM clock pins; axi_clk 13.4 ps | own clock report, R18, 92cfcc3 |
| Clock-pin slew | 40 ps at TT | 35.9 ps worst (was 116 ps in R17) | own clock report, R18, 92cfcc3 |
| Clock trunks on M6 and M7 | every trunk segment | 28 of 141 trunk nets have wire off M6 and M7; 28 of 780 leaf nets reach M6 | own clock report, R18, 92cfcc3 |
| Port registers | 25 ps of the mean (sign-off: 5% of the period) | clk 53.4 ps at SS by the own report, 51.2 ps by sign-off against 47.2 ps (west sample registers); axi_clk 4.7 ps | R18, 92cfcc3 |
| Static IR drop | 3% a rail (2% design share) | VDD 3.28%, VSS 3.09% | R18, 92cfcc3 |
| Sample bus in its M6 band | the band | 25.5% of its routed wire (R24d); 22.5% (R18) | R24d, 828e2f1 |
| DRC | no class of error beyond a stock block's | passes; M6.W.2 closed (248 in R17) | R18, 92cfcc3 |
| LVS | every pin and port on its net | clean | R18, 92cfcc3 |
| Detailed-route violations | none | 0 (644,731 um, 1,104,122 vias) | R24d, 828e2f1 |

## Status

The block is **not signed off**, and release 1.0 has not been made.

R18, the first closure pass, was judged by a whole `signoff run`: `SIGNOFF
FAIL`, with slack, electrical, clocks and IR drop open on the pending list.
Its post-route repair could not run, because the ECO stage's detailed route
stops with a segmentation fault while it loads the guides (R18, and again
from a fresh session in R21).

R24 is the second closure run, started as the release run from a clean
clone. Its first three attempts stopped: the 7.2 um M8 pitch that the
IR-drop analysis asks for made global placement diverge in the taller west
sample fence (R24a, R24b; the grid went back to 14.4 um), and a fence step
that took every buffer drew the sample bus's repeaters into the east fence,
where global route overflowed (R24c). R24d, with the fence step limited to
hold cells and input-port buffers, routed clean. It carries a tie cell for
each constant pin, slew repair with 20% in hand at placement and in the tree
stage, the fence step before every legalization, and setup and hold repair
on global-route parasitics before detailed routing (global route -192.3 ps
-> +4.7 ps). On its final database the stage report reads func setup
-13.5 ps at one endpoint at SS (an AO21x1 driving 12.4 fF at 197 ps of
slew in the output pass) and hold +5.6 ps at FF. The whole `signoff run`
was started on R24d from `make signoff`; its verdict is not in this
commit. `signoff/pending` still holds R18's figures.

Closed in R18:

- `scan_en` is timed in shift and buffered at placement, every switching
  port has a buffer, and the shift mode's hold is repaired by a stage of its
  own; the scan shift simulation passes on the final netlist;
- M6.W.2: the M5-to-M8 supply stacks draw M6 pads of 0.534 um against the
  deck's 640 nm;
- clock-pin slew at TT: 35.9 ps worst against 40 ps (116 ps in R17), with a
  clock buffer for each SRAM and no dummy loads in the tree;
- skew within 80 ps at every corner with the SRAM clock pins (72.5 ps SS);
- the cause of R17's "trunks below M6": dummy loads on leaf nets read as
  trunks by the clock report;
- the size: the planned count is corrected to the measured one and the
  specification gives the cells and flops of each unit;
- hand-off views per corner, stand-alone SDCs, a scan description and a
  port-consistency check that passes on the views (`port_check.py`);
- the bit-exact model, the element error limit, the bench, coverage, the
  RTL frozen at commit 665757b, equivalence, crossings, LVS, placement, grid
  and macros.

Open (each in `signoff/pending` with its R18 figure; the R24d figure is
given where one was measured):

- setup in func at SS: R18 -204.8 ps at 573 endpoints (sign-off); R24d
  -13.5 ps at one endpoint (stage report); the post-route repair that
  would take the last path cannot run (ECO crash, R21);
- hold: R18 -3.1 ps at SS and -23.3 ps at FF (sign-off); R24d +22.1 ps at
  SS and +5.6 ps at FF (stage report);
- data-net slew: R18 10,430 pins over 75 ps at SS (sign-off); R24d has a
  tie cell for each constant pin and a 20% repair margin, but its count is
  not yet measured, and the path above shows one 197 ps pin;
- static drop VDD 3.28%, VSS 3.09% (R18): the 7.2 um M8 pitch that brings
  it under 2% by analysis (R20) made placement diverge (R24a, R24b);
- clk port registers up to 51.2 ps from the mean against sign-off's
  47.2 ps (R18); R24d's tree read 0 to 46.0 ps on estimates; leaf lifting
  was tried and made it worse (R22); 28 trunk nets with wire below M6 and
  28 leaf nets on M6 (R18);
- the sample bus keeps 25.5% of its wire in its M6 band (R24d);
- the delivered SDCs read back 1.2 to 1.6 ps away from the project SDC on
  R18 (now judged by `make own-views`; R24d not yet read);
- three mutants of the draw survive (R15, R19): one proved equivalent, one
  proved to change only output flags that the interface leaves free, and
  one (column 3's first valid stage) proved in every part but one lemma
  that the prover left undecided.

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
| `make final` | clock tree, shift-mode hold, global route with setup and hold repair on its parasitics, macros onto the M4 grid, detailed route, fill, final database, GDS and hand-off views (`build/views`) |
| `make eco` | repair on the routed database in two sessions (scripted; its detailed route stops with a segmentation fault while loading guides, R18 and R21, so finishing does not use it) |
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
