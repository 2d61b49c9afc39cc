#!/bin/sh
# ============================================================================
# run.sh : Booth multiplier unit bench
# ============================================================================

set -e
cd "$(dirname "$0")/../.."

build=build/multiplier
mkdir -p "$build"

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
    --top-module minv_multiplier_tb -Mdir "$build" \
    tests/multiplier/minv_multiplier_tb.sv ${MULTIPLIER:-rtl/minv_multiplier.sv} > "$build/build.log" 2>&1 \
    || { tail -30 "$build/build.log"; exit 1; }

"$build/Vminv_multiplier_tb" > "$build/run.log" 2>&1 || true
tail -12 "$build/run.log"
grep -q "^BENCH PASS" "$build/run.log"
