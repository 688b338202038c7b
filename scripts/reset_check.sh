#!/usr/bin/env bash
# usage: SIMULATE="..." scripts/reset_check.sh OUT_DIR [RTL_DIR]
#
# SIMULATE is the simulator command line from tools/tools.mk, with the testbench top set and
# "-f OUT_DIR/files.f" as its sources. The make target reset-check supplies it.
set -euo pipefail

out=$1
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(realpath "${2:-$root/rtl}")
: "${SIMULATE:?run through make reset-check}"
mkdir -p "$out"

# packages first
{
  echo "$rtl/baguio_pkg.sv"
  echo "$rtl/ldpc_matrix_pkg.sv"
  ls "$rtl"/*.sv | grep -v -e '/baguio_pkg.sv$' -e '/ldpc_matrix_pkg.sv$'
  ls "$root"/tb/models/*.sv
  echo "$root/tests/reset_check_tb.sv"
} >"$out/files.f"

status=0
$SIMULATE >"$out/reset_check.log" 2>&1 || status=$?
grep -v ': warning: ' "$out/reset_check.log" | tail -15
if [[ $status -ne 0 ]] || ! grep -q '^RESET CHECK PASS' "$out/reset_check.log"; then
  echo "reset check failed, see $out/reset_check.log"
  exit 1
fi
