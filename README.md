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

![Routed layout of R24d, M2 to M7](runs/layout.png)

## Targets and results

Each figure names the run that made it: the run records are in `runs/` and
their table in `runs/runs.csv`. Timing is at SS (0.63 V, 100 C) with the
1.1235 end-of-life late derate, 5% OCV and the specification's uncertainty,
and at FF for hold. The figures are those of R24d, the second closure run
(flow at commit 828e2f1, `runs/r24_second_closure_run.rst`), judged by the
whole `signoff run` with `--record` made on it with the pending list of
commit f984340 (`SIGNOFF OPEN`, 24 passed; open: ir, slack, electrical), and
by `make -k own-checks`. R18
(commit 92cfcc3) is the first closure pass, kept for comparison.

| Target | Limit | Measured (R24d) | Before (R18) |
| --- | --- | --- | --- |
| Throughput, C = 4 | 1,100 cycles an inversion | 1,037 | 1,037 |
| Bench runs, bit-exact with the model | all | 15 of 15 bench items, 22 of 22 gate-level items pass | passed |
| Coverage | 90% lines and branches | passes (99.4% lines, 98.4% branches in R09) | passed |
| Mutants caught | 26 of 30, 14 of 20 control | passes; the column-3 survivor proved in part (R19) | 29 of 30 |
| Element error against double precision | the limit of the arithmetic specification, section 7.2 | at most 0.37 of the limit (`tests/review/error_limit.py`, 07ab180) | |
| Cells | about 85,000 planned (specification, section 6.2), 100,000 ceiling | 85,262 synthesized; 15,643 um2 of cells after layout | 85,262; 15,008 um2 |
| Die area | 34,000 um2 | 33,901 um2 (231.66 x 146.34 um) | 33,901 um2 |
| Routed setup, func | no negative slack | -13.5 ps at SS at 1 of 28,946 endpoints; +230.4 ps at FF | -204.8 ps at 573 |
| Routed setup, shift | no negative slack | +898.4 ps at SS | +3,799.8 ps |
| Routed hold, both modes | no negative slack | passes: +8.6 ps at FF, +27.8 ps at SS unaged | -3.1 / -23.3 ps |
| Data-net slew | 75 ps | 1,302 pins over at SS, 356 at TT, 254 at FF | 10,430 / 2,781 |
| Clock skew | 80 ps (aim 50 ps) | clk 49.0 ps SS, 42.7 ps TT, 40.5 ps FF with the SRAM clock pins; axi_clk 12.1 ps | 72.5 ps SS |
| Clock-pin slew | 40 ps at TT | passes sign-off; 35.2 ps worst by the own report | 35.9 ps |
| Port registers | 25 ps of the mean (sign-off: 5% of the period) | clk within 18.0 ps SS, 19.5 ps TT, 22.0 ps FF; axi_clk 4.8 ps; sign-off passes | 51.2 ps (sign-off) |
| Clock trunks on M6 and M7 | every trunk segment | 33 of 141 trunk nets have wire off M6 and M7; some leaf nets reach M6 | 28 of 141 |
| Static IR drop | 3% a rail (2% design share) | VDD 3.28%, VSS 3.09% | the same |
| Sample bus in its M6 band | the band | 25.5% of its routed wire | 22.5% |
| DRC, LVS | clean | both pass | both pass |
| Detailed-route violations | none | 0 (644,731 um, 1,104,122 vias) | 0 |
| Power | | 143.96 mW (workload, func, TT) | 143.58 mW |

## Status

The block is **not signed off**, and release 1.0 has not been made.

The whole `signoff run` on R24d from `make signoff` ended `SIGNOFF FAIL
canby_minv (not signed off): 23 passed; failed: clocks, record; open: ir,
slack, electrical`. The clocks check failed only because its pending row
had nothing left under it (the port registers and clock slew now pass), and
the record check because R24d's figures differ from R18's recorded ones.
With the pending list rewritten (commit f984340), a second whole run with
`--record` ended `SIGNOFF OPEN canby_minv (not signed off): 24 passed;
open: ir, slack, electrical`, and wrote `runs/signoff.csv`. In the clone
that ran both, the command found no locked copy to compare against, so the
lock check read N/A; the locked limits file in `signoff/` is unchanged.

R24d is the second closure run, started as the release run from a clean
clone. Its first three attempts stopped: the 7.2 um M8 pitch that the
IR-drop analysis asks for made global placement diverge in the taller west
sample fence (R24a, R24b; the grid went back to 14.4 um), and a fence step
that took every buffer drew the sample bus's repeaters into the east fence,
where global route overflowed (R24c). R24d carries a tie cell for each
constant pin, slew repair with 20% in hand at placement and in the tree
stage, hold cells and input buffers joined to their fence before every
legalization, and setup and hold repair on global-route parasitics before
detailed routing (global route -192.3 ps -> +4.7 ps). The ECO stage stays
out of the chain: its detailed route stops with a segmentation fault while
loading guides (R18, and from a fresh session in R21).

Closed since R18: hold in both modes at SS and FF; clock port registers
(own 25 ps target and sign-off); skew under the 50 ps aim; the tie-net slew;
DRC and LVS stay clean; the scan shift simulation, the reset check, design
targets and the port-consistency check pass on R24d.

Open (each in `signoff/pending`):

- setup in func at SS: -13.5 ps at one endpoint (an AO21x1 in the output
  pass driving 12.4 fF at 197 ps of slew); a post-route upsize would close
  it, but the ECO cannot route;
- data-net slew: 1,302 pins over 75 ps at SS, routed nets that no repair
  after routing reaches;
- static drop VDD 3.28%, VSS 3.09%: the 7.2 um M8 pitch that brings it
  under 2% by analysis (R20) made placement diverge (R24a, R24b);
- clock layers: 33 of 141 trunk nets with wire below M6 and leaf nets on
  M6, because the router gives leaf nets the signal layers and moves some
  trunk branches down;
- the sample bus keeps 25.5% of its wire in its M6 band;
- the delivered SDCs read back up to 4.8 ps away from the project SDC
  (`make own-views`), cause not found;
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
