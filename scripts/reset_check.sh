#!/usr/bin/env bash
# usage: SIMULATE="..." scripts/reset_check.sh OUT_DIR [RTL_DIR | NETLIST.v]
#
# SIMULATE is the simulator command line from tools/tools.mk, with the testbench top set and
# "-f OUT_DIR/files.f" as its sources. The make target reset-check supplies it.
set -euo pipefail

out=$1
root=$(cd "$(dirname "$0")/.." && pwd)
design=$(realpath "${2:-$root/rtl}")
: "${SIMULATE:?run through make reset-check}"
mkdir -p "$out"

if [[ $design == *.v ]]; then
  # The kit models are RVT only. Run-time copies take the L and SL names, and the SL copy of
  # the sequential file leaves out the UDPs, which the L copy already defines.
  stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
  mkdir -p "$out/cells"
  for file in "$stdcell"/asap7sc7p5t_*.v "$stdcell/empty.v"; do
    name=$(basename "$file" .v)
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$file" >"$out/cells/${name}_L.v"
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$file" \
        | awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
        >"$out/cells/${name}_SL.v"
  done

  # every register of the netlist starts unknown
  {
    echo -nospecify
    echo --threads 4
    ls "$(realpath "$out")"/cells/*.v
    echo "$root/tb/models/fakeram7_2048x39.sv"
    echo "$root/tb/models/fakeram_256x128.sv"
    echo "$design"
    echo "$root/tests/reset_check_tb.sv"
  } >"$out/files.f"
else
  # packages first
  {
    echo "$design/baguio_pkg.sv"
    echo "$design/ldpc_matrix_pkg.sv"
    ls "$design"/*.sv | grep -v -e '/baguio_pkg.sv$' -e '/ldpc_matrix_pkg.sv$'
    ls "$root"/tb/models/*.sv
    echo "$root/tests/reset_check_tb.sv"
  } >"$out/files.f"
fi

status=0
$SIMULATE >"$out/reset_check.log" 2>&1 || status=$?
grep -v ': warning: ' "$out/reset_check.log" | tail -25
if [[ $status -ne 0 ]] || ! grep -q '^RESET CHECK PASS' "$out/reset_check.log"; then
  echo "reset check failed, see $out/reset_check.log"
  exit 1
fi
