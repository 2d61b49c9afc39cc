#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the periphery unit tests
# ============================================================================
set -u
cd "$(dirname "$0")/../.."

out=build/periphery
mkdir -p "$out"
failures=0

# Each test ends with "N passed, M failed". A missing line, a failed check,
# a build error or a time-out all count as a failure.
run_test() {
    local name=$1
    local top=$2
    shift 2
    local log="$out/$name.log"

    if ! iverilog -g2012 -s "$top" -o "$out/$name.vvp" "$@" > "$log" 2>&1; then
        echo "FAIL  $name (build, see $log)"
        failures=$((failures + 1))
        return
    fi
    timeout 300 vvp -n "$out/$name.vvp" >> "$log" 2>&1
    local summary
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    if [[ -z "$summary" ]]; then
        echo "FAIL  $name (no summary, see $log)"
        failures=$((failures + 1))
    elif [[ ! "$summary" =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]; then
        echo "FAIL  $name: $summary"
        failures=$((failures + 1))
    else
        echo "pass  $name: $summary"
    fi
}

wrappers="rtl/minv_sram_sp_256x34.sv rtl/minv_sram_1r1w_128x64.sv rtl/minv_clock_gate.sv rtl/minv_reset_sync.sv rtl/minv_prefix_adder.sv"
models="tb/models/fakeram7_256x34.v tb/models/fakeregfile_128x64.v"

run_test wrappers wrappers_tb tests/periphery/wrappers_tb.sv tests/periphery/ICGx1_ASAP7_75t_R.v $wrappers $models

run_test axil axil_tb tests/periphery/axil_tb.sv rtl/minv_axil.sv $wrappers

for columns in 3 4 5; do
    run_test "gram_in_c$columns" gram_in_tb -Pgram_in_tb.COLUMNS=$columns \
        tests/periphery/gram_in_tb.sv rtl/minv_gram_in.sv $wrappers $models
done

run_test inv_out inv_out_tb tests/periphery/inv_out_tb.sv rtl/minv_inv_out.sv $wrappers $models

# The top test runs on the pass-through engine stub, whose outputs it predicts.
run_test top top_tb tests/periphery/top_tb.sv tests/periphery/minv_engine_stub.sv rtl/canby_minv.sv \
    rtl/minv_gram_in.sv rtl/minv_inv_out.sv rtl/minv_axil.sv rtl/minv_sample_pipe.sv $wrappers $models

if (( failures > 0 )); then
    echo "$failures periphery tests failed"
    exit 1
fi
echo "all periphery tests passed"
