#!/bin/bash
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
log_dir=build/ci
mkdir -p "$log_dir"

open=0

# A step whose name stands in signoff/pending is an open item: it still runs and
# is printed, but it does not fail the run.
listed() {
    grep -q "^$1[[:space:]]" signoff/pending
}

step() {
    local name=$1
    shift
    echo "== $name"
    if "$@" >"$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name"
    elif listed "$name"; then
        open=$((open + 1))
        echo "OPEN $name (listed in signoff/pending; log $log_dir/$name.log)"
        tail -15 "$log_dir/$name.log"
    else
        failed=$((failed + 1))
        echo "FAIL $name (log $log_dir/$name.log)"
        tail -30 "$log_dir/$name.log"
    fi
}

# model and generated files
step model_tests python3 -m pytest -q tests/test_model.py
step vectors_current bash -c 'python3 model/make_matrix.py >/dev/null && python3 model/make_vectors.py && git diff --exit-code --stat -- tests/cases rtl/ldpc_matrix_pkg.sv'

# function: lock, design, bench and mutants
step signoff_function signoff run signoff/baguio_ldpc.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_function

# layout at full size, through detailed routing
step synthesis make synth
step flow make flow NUM_CORES=8
step flow_report python3 scripts/check_flow.py build/flow/reports/asap7/baguio_ldpc/base build/flow/logs/asap7/baguio_ldpc/base signoff/pending
step layout_checks signoff run signoff/baguio_ldpc.toml --only macros,grid,routing --out build/ci/signoff_layout
step early make early
step floorplan_check make check-floorplan
step clock_check make check-clocks
step vt_check make check-vt
step equivalence make equivalence
step reset_check make reset-check
step scan_shift make scan-shift

echo "ci: $open open items listed in signoff/pending"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
