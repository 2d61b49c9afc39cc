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

![Placed layout](runs/layout.png)

## Targets and results

Each figure names the run that made it: the run records are in `runs/` and
their table in `runs/runs.csv`. Timing is at SS (0.63 V, 100 C) with the
1.1235 end-of-life late derate, 5% OCV and the specification's uncertainty.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Throughput, C = 4 | 1,100 cycles an inversion | 1,037 | bench workload run, R09, 665757b |
| Bench runs, bit-exact with the model | all | 9 of 9 | R09, 665757b |
| Coverage | 90% lines and branches | 99.4% lines, 98.4% branches | R09, 665757b |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | R09, 665757b |
| Pivot loop | 16 cycles or fewer | 16 (RTL assertion) | engine bench, 27c5f45 |
| Cells | 50,000 planned, 150,000 ceiling | 85,262 (79,555 without buffers and ties) | R10, 665757b |
| SLVT share | 32% of cells at most | 9.4% synthesized | R10, 665757b |
| Outline, utilization | 1.6:1, 52% at start | core 227.3 x 142.0 um, 51.9% | R10, 665757b |
| Placed setup, clk | -47 ps or better (5% of the period) | -4.7 ps, TNS -0.016 ns | R12, 665757b |
| Routed setup and hold, both modes | no negative slack | not routed | open |
| Clock skew | 80 ps | 66.1 ps at SS, 54.3 ps at FF (after the tree) | R11, 3156284 |
| Clock trunks on M6 and M7 | every trunk segment | not routed | open |
| Static IR drop | 3% a rail | not run | open |
| DRC, LVS | clean | not run (no GDS) | open |

## Status

The block is **not signed off**. It has not reached a routed database, so the
whole `signoff run` has not been made: every layout, deck and timing check
stands open in `signoff/pending` with the reason and the best figure so far.

Closed, on the frozen RTL (commit 665757b, R09):

- the bit-exact model (`model/`), its vectors and its accuracy against double
  precision (`doc/arithmetic.rst`);
- the RTL at full size with C = 4 columns and all 12 SRAM macros;
- the testbench's nine runs, throughput of 1,037 cycles an inversion,
  coverage and mutants, all passing in `signoff run --only
  lock,design,bench,coverage,mutants`;
- the synthesized netlist through the testbench from four starts (gatesim's
  synthesis half, on commit 15cddae);
- the design review table (D1 to D13) and the review of the architecture
  change (A1 to A5, four fixed), in `doc/design_review.rst`;
- placement on the planned floorplan with setup at SS within 5% of the period:
  WNS -4.7 ps (R12).

Open:

- the clock tree builds with 66 ps of skew, but hold repair and legalization
  leave setup at -223 ps (R11, on the earlier R08 placement);
- global and detailed routing, fill, GDS and the hand-off views are scripted
  (`make final`) but have not completed on the design, so DRC, LVS, IR drop,
  power and the clock-trunk layer report have not run;
- the cell count is 85,262 against the planned 50,000, and C = 4 was kept
  against the plan's rule, which points to C = 3 (R01, R07);
- the four-state reset check runs only on netlists, because Icarus cannot read
  three constructs of the engine RTL; four mutants survive (R09).

## Building and checking

The tools the project needs are on the machine it was built on: `signoff`
(the sign-off command, the only judge of sign-off), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, and Python 3 with NumPy.
The ASAP7 kit is used as installed under `$FLOW_HOME/platforms/asap7`.
`build/` is a link to a folder outside the checkout, made by hand.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | unit tests, `signoff --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff --early` and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and stitching |
| `make final` | clock tree, routing, fill, final database, GDS and hand-off views |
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
