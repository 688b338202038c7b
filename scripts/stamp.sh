#!/bin/bash
# usage: scripts/stamp.sh STAMP FILE...
# Rewrites STAMP only when the content of the files has changed, so that make
# redoes a stage after an edit but not after a fresh checkout.
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
digest=$(cat "$@" | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    echo "$digest" > "$stamp"
fi
