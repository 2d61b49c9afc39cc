#!/usr/bin/env bash
# ============================================================================
# run_faults.sh : own checks on good and faulty inputs
# ============================================================================
set -u
cd "$(dirname "$0")/../.."

flow=${FLOW_OUT:-build/flow}
out=build/own/faults
case_dir=build/own/clock_case
mkdir -p "$out"
passed=0
failed=0
missed=()

# A good case must exit 0. A bad case must exit non-zero and print the
# planted fault's own message, so that a check which cannot run does not
# count as having caught the fault.
run_case() {
    local name=$1
    local want=$2
    local pattern=$3
    shift 3
    local log=$out/$name.log
    "$@" > "$log" 2>&1
    local code=$?
    local verdict=FAIL
    if [[ $want == good && $code -eq 0 ]]; then
        verdict=pass
    elif [[ $want == bad && $code -ne 0 ]] && grep -Eq "$pattern" "$log"; then
        verdict=pass
    fi
    if [[ $verdict == pass ]]; then
        passed=$((passed + 1))
        echo "pass  $name ($want input, exit $code)"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "FAIL  $name ($want input, exit $code, see $log)"
        grep -E "FAIL" "$log" | head -4 | sed 's/^/      /'
    fi
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Small routed block for the clock and timing checks
if [[ ! -f $case_dir/routed_low.odb || -n $(find tests/own/clock_case -newer "$case_dir/routed_low.odb") ]]; then
    echo "building the small routed block"
    bash tests/own/clock_case/build.sh > "$out/clock_case_build.log" 2>&1 || echo "clock case build failed, see $out/clock_case_build.log"
fi
python3 tests/own/plant_fault.py slow-leaf "$case_dir/routed_good.odb" "$out/clock_slow_leaf.odb" > "$out/plant_slow_leaf.log" 2>&1
python3 tests/own/plant_fault.py slow-trunk "$case_dir/routed_good.odb" "$out/clock_slow_trunk.odb" > "$out/plant_slow_trunk.log" 2>&1

# Placed design, the best stage present
placed=""
for stage in final route cts place stitched; do
    if [[ -f $flow/$stage.odb ]]; then
        placed=$flow/$stage.odb
        break
    fi
done
placed=${placed:-$flow/place.odb}
python3 tests/own/plant_fault.py rotate-macro "$placed" "$out/rotated_macro.odb" > "$out/plant_rotate.log" 2>&1

# RTL without the reset of one valid, and its netlist
python3 tests/own/plant_fault.py drop-reset rtl "$out/rtl_drop_reset" > "$out/plant_drop_reset.log" 2>&1
synth_out=$out/synth_drop_reset
if [[ ! -f $synth_out/synth.v || -n $(find "$out/rtl_drop_reset" -newer "$synth_out/synth.v") ]]; then
    echo "synthesizing the RTL without the bvalid reset"
    mkdir -p "$synth_out"
    eval "$(sed -n 's/^export \([A-Z_]*\) *= *\(.*\)$/export \1="\2"/p' flow/config.mk)"
    files=$(python3 -c "import json; print(' '.join('$out/rtl_drop_reset/' + name.split('/')[-1] for name in json.load(open('design.json'))['files']))")
    env -u COLUMNS SYNTH_COLUMNS=4 SYNTH_FILES="$files" FLOW_OUT="$PWD/$synth_out" FLOW_DIR="$PWD/flow" \
        GRADE_TCL="$PWD/build/grade/grade.tcl" yosys -q -l "$synth_out/synth.log" -c flow/synth.tcl \
        > "$synth_out/yosys.out" 2>&1 || echo "synthesis failed, see $synth_out/synth.log"
fi

# ----------------------------------------------------------------------------
# design_targets
# ----------------------------------------------------------------------------
run_case design_targets_good good "" python3 scripts/own/design_targets.py --odb "$placed" --netlist "$flow/synth.v"
run_case design_targets_rotated bad "FAIL  macro .* in R180" \
    python3 scripts/own/design_targets.py --odb "$out/rotated_macro.odb" --netlist "$flow/synth.v"

# ----------------------------------------------------------------------------
# scan_shift_sim
# ----------------------------------------------------------------------------
run_case scan_shift_good good "" python3 scripts/own/scan_shift_sim.py --odb "$placed" \
    --chains "$flow/scan_chains.txt" --work "$out/scan_good"
python3 tests/own/plant_fault.py cut-chain "$out/scan_good/netlist.v" "$out/scan_cut.v" > "$out/plant_cut.log" 2>&1
run_case scan_shift_cut bad "FAIL  chain [0-7]: pattern" python3 scripts/own/scan_shift_sim.py --odb "$placed" \
    --netlist "$out/scan_cut.v" --work "$out/scan_cut"

# ----------------------------------------------------------------------------
# reset_xcheck
# ----------------------------------------------------------------------------
run_case reset_rtl_good good "" python3 scripts/own/reset_xcheck.py --work "$out/reset_rtl_good"
run_case reset_rtl_drop bad "FAIL  s_axil_bvalid +unknown" \
    python3 scripts/own/reset_xcheck.py --rtl-dir "$out/rtl_drop_reset" --work "$out/reset_rtl_drop"
run_case reset_netlist_good good "" python3 scripts/own/reset_xcheck.py --netlist "$flow/synth.v" \
    --work "$out/reset_netlist_good"
run_case reset_netlist_drop bad "FAIL  s_axil_bvalid +unknown" \
    python3 scripts/own/reset_xcheck.py --netlist "$synth_out/synth.v" --work "$out/reset_netlist_drop"

# ----------------------------------------------------------------------------
# clock_report
# ----------------------------------------------------------------------------
case_sdc=tests/own/clock_case/clock_case.sdc
case_shift_sdc=tests/own/clock_case/clock_case_shift.sdc
run_case clock_good good "" python3 scripts/own/clock_report.py --odb "$case_dir/routed_good.odb" \
    --sdc "$case_sdc" --shift-sdc "$case_shift_sdc" --work "$out/clock_good"
run_case clock_low_trunks bad "FAIL  trunk wire on M6 and M7 only" python3 scripts/own/clock_report.py \
    --odb "$case_dir/routed_low.odb" --sdc "$case_sdc" --shift-sdc "$case_shift_sdc" --work "$out/clock_low"
run_case clock_slow_leaf bad "FAIL  clk slow: skew" python3 scripts/own/clock_report.py \
    --odb "$out/clock_slow_leaf.odb" --sdc "$case_sdc" --shift-sdc "$case_shift_sdc" --work "$out/clock_slow"
run_case clock_slow_leaf_slew bad "FAIL  clock-pin slew in shift at SS" python3 scripts/own/clock_report.py \
    --odb "$out/clock_slow_leaf.odb" --sdc "$case_sdc" --shift-sdc "$case_shift_sdc" --work "$out/clock_slow_slew"
run_case clock_slow_trunk bad "FAIL  clock-net slew in func at SS" python3 scripts/own/clock_report.py \
    --odb "$out/clock_slow_trunk.odb" --sdc "$case_sdc" --shift-sdc "$case_shift_sdc" --work "$out/clock_slow_trunk"
run_case clock_unrouted bad "no routed database" python3 scripts/own/clock_report.py \
    --odb "$case_dir/cts.odb" --sdc "$case_sdc" --shift-sdc "$case_shift_sdc" --work "$out/clock_unrouted"

# ----------------------------------------------------------------------------
# eol_timing_report
# ----------------------------------------------------------------------------
run_case eol_good good "" python3 scripts/own/eol_timing_report.py --odb "$case_dir/routed_good.odb" \
    --mode "func=$case_sdc" --report "$out/eol_good.txt" --work "$out/eol_good"
run_case eol_tight bad "FAIL  func +SS setup" python3 scripts/own/eol_timing_report.py \
    --odb "$case_dir/routed_good.odb" --mode "func=tests/own/clock_case/clock_case_tight.sdc" \
    --report "$out/eol_tight.txt" --work "$out/eol_tight"

echo "faults: ${missed[*]:-nothing} missed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
