#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh : the checks that CI runs on every landing
# ============================================================================
set -u
cd "$(dirname "$0")/.."

threads=${CI_THREADS:-8}
passed=0
failed=0
missed=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "=== $name: FAIL"
    fi
}

# signoff prints SIGNOFF PARTIAL or OPEN (exit 0) when all that ran passed or is listed
signoff_only() {
    local out=$1
    shift
    signoff run signoff/canby_minv.toml -j "$threads" --out "build/ci/$out" "$@"
}

# ----------------------------------------------------------------------------
# Unit tests of the project's own
# ----------------------------------------------------------------------------
step recip_unit      bash tests/recip/run.sh
step periphery_unit  bash tests/periphery/run.sh
step error_limit     python3 tests/review/error_limit.py workload basic edges tinysigma nosigma rbound rboundzero coupled wideshift wideshiftzero
step port_check      bash tests/own/port_check_cases.sh
step views_read      bash tests/own/views_read_cases.sh

# ----------------------------------------------------------------------------
# Sign-off groups on the sources
# ----------------------------------------------------------------------------
step signoff_function signoff_only function --only lock,design,bench,coverage,mutants

# ----------------------------------------------------------------------------
# Flow through global placement, its early sign-off and the floorplan targets
# ----------------------------------------------------------------------------
# The floorplan check needs legal cells, so it takes CI's stitched database
# through the placement stage first.
step flow_place      make ci-flow
step signoff_early   signoff_only early --early build/flow/ci/stitched.odb
step floorplan       make check-floorplan FLOW_OUT="$PWD/build/flow/ci"

echo "ci: ${missed[*]:-nothing} missed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
