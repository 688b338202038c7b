#!/bin/bash
# usage: scripts/flow_inputs.sh RESULTS_DIR LOGS_DIR REPORTS_DIR FILE...
# The flow's own make compares dates only. When the content of the netlist,
# constraints or flow scripts differs from the last run, the old stages are
# removed so that the flow starts again from the floorplan.
set -eu
results=$1
logs=$2
reports=$3
shift 3
digest=$(cat "$@" | sha256sum | cut -d' ' -f1)
stamp=$results/inputs.sha256
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    exit 0
fi
rm -rf "$results" "$logs" "$reports"
mkdir -p "$results"
echo "$digest" > "$stamp"
