#!/bin/bash
# Runs the integration checks and ends with one 'N passed, N failed' line.
set -u
threads=${THREADS:-8}
# Integration builds place without the timing-driven passes, in every step
# that reaches the placed database.
export PLACE_TIMING_DRIVEN=0
mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo "PASS  $name"
        passed=$((passed + 1))
    else
        echo "FAIL  $name (build/ci/$name.log)"
        tail -40 "build/ci/$name.log"
        failed=$((failed + 1))
    fi
}

# FUNCTION AND FLOW
# The function checks and the flow share no files, so they run side by side.
signoff run signoff/scc.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out build/signoff/ci_function > build/ci/function.log 2>&1 &
function_job=$!
step flow make check_place THREADS="$threads"
if wait $function_job; then
    echo "PASS  function"
    passed=$((passed + 1))
else
    echo "FAIL  function (build/ci/function.log)"
    failed=$((failed + 1))
fi
grep -h "^PASS\|^FAIL\|^SIGNOFF\|fail \|figures" build/ci/function.log || true

# PLACED DATABASE
step early signoff run signoff/scc.toml --early build/scc/3_2_scan_chains.odb -j "$threads"
step floorplan make check_floorplan THREADS="$threads"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
