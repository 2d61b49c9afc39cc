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

![Routed layout of R25, M2 to M7](runs/layout.png)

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
The block is **not signed off**: setup and hold are met in both modes at
every corner, DRC, LVS and routing are clean, and the items below stay
open. The tagged commit adds only documents, run records and the project's
own pending rows to the one that the sign-off run read. After the tag, commit
3bf1fe8 simplified the swap stage; rerun on R25's routed database it gives
R25's swapped database byte for byte.

## Targets and results

Each figure names the run that made it: the run records are in `runs/` and
their table in `runs/runs.csv`. Timing is at SS (0.63 V, 100 C) with the
1.1235 end-of-life late derate, 5% OCV and the specification's uncertainty,
and at FF for hold. The figures are those of R25 (flow at commit 8e96f01,
the clone at commit 543cacb when sign-off ran), judged by the whole
`signoff run` of its `make signoff` and by `make -k own-checks`; R24d
(commit 828e2f1) is the routed block without the threshold swap.

| Target | Limit | Measured (R25) | Before (R24d) |
| --- | --- | --- | --- |
| Throughput, C = 4 | 1,100 cycles an inversion | 1,037 | 1,037 |
| Bench runs, bit-exact with the model | all | 15 of 15 bench items, 22 of 22 gate-level items pass | the same |
| Coverage | 90% lines and branches | 99.5% lines, 98.5% branches | passes |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30 (96.7%), 18 of 20 control (90%); the column-3 survivor proved in part (R19) | passes |
| Element error against double precision | the limit of the arithmetic specification, section 7.2 | at most 0.37 of the limit (`tests/review/error_limit.py`, 07ab180) | |
| Cells | about 85,000 planned (specification, section 6.2), 100,000 ceiling | 85,262 synthesized; 110,564 placed, 15,643 um2 of cells | the same |
| Die area | 34,000 um2 | 33,901 um2 (231.66 x 146.34 um) | 33,901 um2 |
| Routed setup, func | no negative slack | +14.7 ps at SS, +170.7 ps at TT, +236.4 ps at FF | -13.5 ps at SS at 1 endpoint |
| Routed setup, shift | no negative slack | +898.4 ps at SS | +898.4 ps |
| Routed hold, both modes | no negative slack | +8.6 ps at FF, +15.8 ps at TT, +22.1 ps at SS | +8.6 ps at FF |
| Data-net slew | 75 ps | 700 pins over at SS, 253 at TT, 209 at FF; worst 220 ps | 1,302 / 356 / 254; worst 314 ps |
| SLVT share | 32% of cells | 5.9% (521 cells swapped after routing) | 5.5% |
| Clock skew | 80 ps (aim 50 ps) | clk 35.5 ps by sign-off; 49.0 ps SS, 42.7 TT, 40.5 FF with the SRAM clock pins (own); axi_clk 12.1 ps | the same tree |
| Clock-pin slew | 40 ps at TT | 34.8 ps by sign-off, 35.2 ps by the own report; passes | 35.2 ps (own) |
| Port registers | 25 ps of the mean (sign-off: 5% of the period) | clk within 18.0 ps SS, 19.5 TT, 22.0 FF; axi_clk 5.0 ps; sign-off passes | within 22.0 ps |
| Clock trunks on M6 and M7 | every trunk segment | 33 of 141 trunk nets have wire off M6 and M7; 26 of 781 leaf nets reach M6 | 33 of 141 |
| Static IR drop | 3% a rail (2% design share) | VDD 3.28%, VSS 3.09% | the same |
| Sample bus in its M6 band | the band | 25.5% of its routed wire | 25.5% |
| DRC, LVS | clean | both pass | both pass |
| Detailed-route violations | none | 0 (644,732 um, 1,104,122 vias) | 0 |
| Power | | 143.99 mW (workload, func, TT) | 143.96 mW |

## Status

Closed: setup in both modes at every corner, by the threshold swap on the
routed database (R25); hold in both modes at SS and FF; the clock port
registers (own 25 ps target and sign-off); skew under the 50 ps aim; DRC,
LVS and routing; the scan shift simulation, the reset check, design
targets, the port-consistency check and the end-of-life timing report
pass on R25.

Open (each in `signoff/pending`):

- data-net slew: 700 pins over 75 ps at SS, 253 at TT, 209 at FF. They lie
  on routed nets of two to four pins whose global routes detour around the
  horizontal congestion of the south macro row (median 2.2 times the pins'
  half-perimeter); the swap has given every driver with a faster twin and
  hold to spare its SLVT twin, and an upsize needs new routes, which the
  ECO stage cannot make (its detailed route stops with a segmentation fault
  while loading guides, R18, R21);
- static drop VDD 3.28%, VSS 3.09%: the 7.2 um M8 pitch that brings it
  under 2% by analysis (R20) made placement diverge (R24a, R24b);
- clock layers: 33 of 141 trunk nets with wire below M6 and leaf nets on
  M6, because the router gives leaf nets the signal layers and moves some
  trunk branches down;
- the sample bus keeps 25.5% of its wire in its M6 band;
- the delivered SDCs read back up to 4.8 ps from the project SDC's
  worst port slacks (`make own-views`), cause not found;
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
| `make final` | clock tree, shift-mode hold, global route with setup and hold repair on its parasitics, macros onto the M4 grid, detailed route, threshold swap (`make vt`), fill, final database, GDS and hand-off views (`build/views`) |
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
