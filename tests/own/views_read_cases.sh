#!/usr/bin/env bash
# ============================================================================
# views_read_cases.sh : read-back comparison on a good case and bad inputs
# ============================================================================
set -u
cd "$(dirname "$0")/../.."

cases=tests/cases/views_read
passed=0
failed=0

# A bad case must exit non-zero and name its fault, so that a comparison
# which cannot run does not count as having caught it.
run_case() {
    local name=$1 want=$2 pattern=$3
    local log
    log=$(python3 scripts/own/views_read.py "$cases/$name.txt" 2>&1)
    local code=$?
    if [[ ($want == good && $code -eq 0) || ($want == bad && $code -ne 0 && $log =~ $pattern) ]]; then
        passed=$((passed + 1))
        echo "pass  $name ($want input, exit $code)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name ($want input, exit $code)"
        echo "$log"
    fi
}

run_case good         good ""
run_case off_by_1p2   bad  "min inputs: project 36.0 ps, delivered 34.8 ps"
run_case missing_line bad  "missing figure"
run_case unparsed     bad  "unparsed line"
run_case nofile       bad  "missing"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
