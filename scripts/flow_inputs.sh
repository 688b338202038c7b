#!/bin/bash
# usage: scripts/flow_inputs.sh RESULTS_DIR LOGS_DIR REPORTS_DIR @STAGE FILE... [@STAGE FILE...]
# The flow's own make compares dates only. The inputs come in groups, one for each stage that
# first reads them (floorplan, place, cts, route, in that order). When the content of a group
# differs from the last run, the results, logs and reports of that stage and of every later one
# are removed, so that the flow starts again from there. Earlier stages are kept, and made newer
# than every source, so that a checkout laid anew does not start them again by date.
set -eu
results=$1
logs=$2
reports=$3
shift 3

stages=(floorplan place cts route)
declare -A files
stage=""
for word in "$@"; do
    if [[ $word == @* ]]; then
        stage=${word#@}
        files[$stage]=""
    elif [ -z "$stage" ]; then
        echo "flow_inputs: $word comes before any @stage" >&2
        exit 1
    else
        files[$stage]+=" $word"
    fi
done

# results, logs and reports that each stage and the ones after it write
declare -A outputs=(
    [place]="[3-6]_* route.guide congestion*"
    [cts]="[4-6]_* route.guide congestion*"
    [route]="5_2_* 5_3_* 5_route* 6_*"
)

first=""
for stage in "${stages[@]}"; do
    [ -n "${files[$stage]+set}" ] || continue
    # shellcheck disable=SC2086
    digest=$(cat ${files[$stage]} | sha256sum | cut -d' ' -f1)
    stamp=$results/inputs_$stage.sha256
    if [ -z "$first" ] && ! { [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; }; then
        first=$stage
    fi
done
keep_dates() {
    [ -d "$results" ] && find "$results" -maxdepth 1 -type f -exec touch {} +
    return 0
}

if [ -z "$first" ]; then
    keep_dates
    exit 0
fi

if [ "$first" = floorplan ] || [ ! -d "$results" ]; then
    rm -rf "$results" "$logs" "$reports"
    echo "flow_inputs: starting from the floorplan"
else
    set -f
    read -ra patterns <<< "${outputs[$first]}"
    set +f
    for folder in "$results" "$logs" "$reports"; do
        [ -d "$folder" ] || continue
        for pattern in "${patterns[@]}"; do
            rm -rf "${folder:?}"/$pattern
        done
    done
    echo "flow_inputs: starting from the $first stage"
fi
mkdir -p "$results"

for stage in "${stages[@]}"; do
    [ -n "${files[$stage]+set}" ] || continue
    # shellcheck disable=SC2086
    cat ${files[$stage]} | sha256sum | cut -d' ' -f1 > "$results/inputs_$stage.sha256"
done
keep_dates
