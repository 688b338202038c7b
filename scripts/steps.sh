passed=0
failed=0
open=0
log_dir=${log_dir:-build/ci}
mkdir -p "$log_dir"

# A step whose name stands in signoff/pending is an open item: it still runs and
# is printed, but it does not fail the run.
listed() {
    grep -q "^$1[[:space:]]" signoff/pending
}

judge() {
    local name=$1 status=$2
    if [ "$status" -eq 0 ]; then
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

step() {
    local name=$1
    shift
    echo "== $name"
    "$@" >"$log_dir/$name.log" 2>&1
    judge "$name" $?
}

# Steps in the background write their exit status beside their log. One that never
# wrote a status counts as failed.
background=()

start() {
    local name=$1
    shift
    echo "== $name (in the background)"
    rm -f "$log_dir/$name.status"
    ( "$@" >"$log_dir/$name.log" 2>&1; echo $? >"$log_dir/$name.status" ) &
    background+=("$name")
}

finish() {
    local name status
    wait
    for name in "${background[@]}"; do
        echo "== $name"
        status=1
        if [ -s "$log_dir/$name.status" ]; then
            status=$(cat "$log_dir/$name.status")
        else
            echo "no exit status from $name" >>"$log_dir/$name.log"
        fi
        judge "$name" "$status"
    done
    background=()
}


summary() {
    echo "$1: $open open items listed in signoff/pending"
    echo "$1: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
