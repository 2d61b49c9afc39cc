#!/usr/bin/env bash
# ============================================================================
# build.sh : databases of the small block for the check tests
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."

export CASE_DIR=$PWD/tests/own/clock_case
export CASE_OUT=${CASE_OUT:-$PWD/build/own/clock_case}
export GRADE_TCL=$PWD/build/grade/grade.tcl
mkdir -p "$CASE_OUT"

env -u COLUMNS yosys -q -l "$CASE_OUT/synth.log" -c "$CASE_DIR/synth.tcl"
env -u COLUMNS openroad -no_init -no_splash -threads 3 -exit -log "$CASE_OUT/layout.log" "$CASE_DIR/layout.tcl" > "$CASE_OUT/layout.out" 2>&1 \
    || { tail -20 "$CASE_OUT/layout.out"; exit 1; }
if grep -q "^Error" "$CASE_OUT/layout.out"; then
    grep "^Error" "$CASE_OUT/layout.out"
    exit 1
fi

# Trunks on M6 and M7 as planned, and a variant held below M6
for variant in good:M6-M7 low:M2-M5; do
    env -u COLUMNS CASE_VARIANT=${variant%%:*} CLOCK_LAYERS=${variant#*:} \
        openroad -no_init -no_splash -threads 3 -exit -log "$CASE_OUT/route_${variant%%:*}.log" "$CASE_DIR/route.tcl" \
        > "$CASE_OUT/route_${variant%%:*}.out" 2>&1 || { tail -20 "$CASE_OUT/route_${variant%%:*}.out"; exit 1; }
done
ls "$CASE_OUT"/*.odb
