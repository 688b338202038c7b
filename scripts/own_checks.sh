#!/bin/bash
set -u
cd "$(dirname "$0")/.."

log_dir=build/own_checks
source scripts/steps.sh

# the targets that the sign-off command does not measure, on the routed layout
step placed_timing make placed-timing
step floorplan_check make check-floorplan
step clock_check make check-clocks
step vt_check make check-vt
step equivalence make equivalence
step reset_check make reset-check
step scan_shift make scan-shift
step abut_timing make abut-timing
summary "own checks"
