#!/bin/sh
# ============================================================================
# run.sh : engine unit bench over every case set
# ============================================================================

set -e
cd "$(dirname "$0")/../.."

columns=${COLUMNS:-4}
build=${BUILD:-build/engine}/bench_c$columns
mkdir -p "$build"

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
    -GCOLUMNS="$columns" --top-module minv_engine_tb -Mdir "$build" \
    tests/engine/minv_engine_tb.sv \
    rtl/minv_engine.sv rtl/minv_seq.sv rtl/minv_xbar.sv rtl/minv_mac_col.sv \
    rtl/minv_recip.sv rtl/minv_recip_core.sv rtl/minv_recip_seed.sv \
    rtl/minv_multiplier.sv rtl/minv_prefix_adder.sv rtl/minv_addtree.sv rtl/minv_out_pass.sv \
    rtl/minv_sram_sp_256x34.sv rtl/minv_clock_gate.sv \
    tb/models/fakeram7_256x34.v tests/periphery/ICGx1_ASAP7_75t_R.v > "$build/build.log" 2>&1 \
    || { tail -30 "$build/build.log"; exit 1; }

status=0
for set in ${SETS:-workload basic edges nosigma tinysigma unitsigma fullsigma wideshift wideshiftzero}; do
    "$build/Vminv_engine_tb" +set="$set" > "$build/$set.log" 2>&1 || true
    grep -E "FIGURE|^set|mismatch|BENCH|Error|error" "$build/$set.log" | head -12
    grep -q "^BENCH PASS" "$build/$set.log" && ! grep -q "^BENCH FAIL" "$build/$set.log" || status=1
done
exit $status
