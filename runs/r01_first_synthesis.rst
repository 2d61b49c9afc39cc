====================================
R01 First synthesis and column count
====================================

The whole RTL was synthesized flat with ``flow/synth.tcl`` (delay-driven ABC
mapping, LVT, RVT and SLVT, DFFHQx4 kept out) at three grid column counts. The
counts below are the script's own (``scripts/cell_count.py``), from
``build/flow/columns_3``, ``build/flow/synth.v`` and ``build/flow/columns_5``.
C = 3 and C = 5 were run on the RTL of commit e57ed6d, C = 4 on commit 15cddae
(which changed only the output pass's read addressing).

The counts at each column count are listed below.

=======  =======  ======================  ======  ===========  =========
Columns  Cells    Without buffers, ties   Flops   Cell area    SRAMs
=======  =======  ======================  ======  ===========  =========
3        81,825   76,738                  12,052  10,724 um2   10
4        92,252   86,745                  13,302  12,158 um2   12
5        108,194  101,695                 15,301  14,211 um2   14
=======  =======  ======================  ======  ===========  =========

Every count lies far above the planned 50,000 cells. The column datapath
holds most of it: each column has about 1,590 flip-flops of operand, product,
accumulator and row-store pipeline, and the four columns together hold 6,365
of the 13,302 flops at C = 4.

The cycle counts per inversion come from the engine bench
(``tests/engine/run.sh``) and, at C = 4, from the top-level bench.

=======  ============  ======================
Columns  Cycles        Figure that C must meet
=======  ============  ======================
3        1,391         1,300
4        1,037         1,100
5        1,079         950
=======  ============  ======================

Decision. The plan's rule takes the count nearest 50,000, which is C = 3.
C = 3 misses its own throughput figure by 7%, and C = 5 by 14%, so C = 4 is
kept: it is the planned count, the floorplan's 12 macros, and the only count
that meets its figure. This is a deviation from the rule, and the size
against the plan stays open (the sign-off ceiling of 150,000 synthesized cells
is met).
