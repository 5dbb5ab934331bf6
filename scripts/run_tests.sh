#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_tests.sh - the project's test command, one line per step
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/test_logs
mkdir -p "$log_dir"
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
        tail -n 20 "$log_dir/$name.log" | sed 's/^/    /'
    fi
}

# Reference model and cases
step model_tests      make model-test
step openjpeg_check   make model-check
step cases_check      make cases-check

# Unit benches
step unit_benches     make unit

# RTL bench and mutants
step signoff_function make signoff-function

# Flow through global placement, constraints and floorplan targets
step flow_placed      make place-global
step signoff_early    make signoff-early
step floorplan_check  make floorplan-check

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
