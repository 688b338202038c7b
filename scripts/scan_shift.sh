#!/usr/bin/env bash
# usage: SIMULATE="..." scripts/scan_shift.sh LAYOUT.def|NETLIST.v OUT_DIR
#
# SIMULATE is the simulator command line from tools/tools.mk, with the testbench top set and
# "-f OUT_DIR/files.f" as its sources. The make target scan-shift supplies it.
set -euo pipefail

layout=$(realpath "$1")
out=$2
: "${SIMULATE:?run through make scan-shift}"
root=$(cd "$(dirname "$0")/.." && pwd)
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out/cells"
out=$(realpath "$out")

# netlist from the layout
if [[ $layout == *.v ]]; then
  cp "$layout" "$out/netlist.v"
else
  DEF=$layout NETLIST=$out/netlist.v openroad -exit -no_init -threads 4 \
      "$root/scripts/write_netlist.tcl" >"$out/write_netlist.log" 2>&1 \
      || { tail -20 "$out/write_netlist.log"; exit 1; }
fi

# chains, found structurally
python3 "$root/scripts/scan_chains.py" "$out/netlist.v" --plusargs "$out/chains.f" | tee "$out/chains.txt"

# The kit models are RVT only. Run-time copies take the L and SL names, and the SL copy of
# the sequential file leaves out the UDPs, which the L copy already defines.
for file in "$stdcell"/asap7sc7p5t_*.v "$stdcell/empty.v"; do
  name=$(basename "$file" .v)
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$file" >"$out/cells/${name}_L.v"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$file" \
      | awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
      >"$out/cells/${name}_SL.v"
done

{
  echo -nospecify
  echo --threads 4
  ls "$out"/cells/*.v
  echo "$root/tb/models/fakeram7_2048x39.sv"
  echo "$root/tb/models/fakeram_256x128.sv"
  echo "$out/netlist.v"
  echo "$root/tests/scan_shift_tb.sv"
  cat "$out/chains.f"
} >"$out/files.f"

# shift simulation
status=0
$SIMULATE >"$out/shift.log" 2>&1 || status=$?
grep -v ': warning: ' "$out/shift.log" | tail -25
if [[ $status -ne 0 ]] || ! grep -q '^SHIFT PASS' "$out/shift.log"; then
  echo "scan shift failed, see $out/shift.log"
  exit 1
fi
