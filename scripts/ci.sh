#!/bin/bash
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
source scripts/steps.sh

# model and generated files
step model_tests python3 -m pytest -q tests/test_model.py
step vectors_current env VECTORS_OUT=build/ci/vectors scripts/vectors_current.sh

# Function sign-off (lock, design, bench, coverage and mutants) runs on 3 cores beside the
# layout on 8, and the early run and the layout checks take the cores that placement and
# routing leave, so that no more than 15 are busy at once.
start signoff_function signoff run signoff/baguio_ldpc.toml --only lock,design,bench,coverage,mutants -j 3 --out build/ci/signoff_function

# layout at full size, through detailed routing
step synthesis make synth
step placement make place NUM_CORES=8
start early make early
step flow make flow NUM_CORES=8
step flow_report python3 scripts/check_flow.py build/flow/reports/asap7/baguio_ldpc/base build/flow/logs/asap7/baguio_ldpc/base signoff/pending

# checks of the routed layout
start layout_checks signoff run signoff/baguio_ldpc.toml --only macros,grid,routing -j 4 --out build/ci/signoff_layout
step floorplan_check make check-floorplan
step clock_check make check-clocks
step vt_check make check-vt
step equivalence make equivalence
step reset_check make reset-check
step scan_shift make scan-shift
finish

summary ci
