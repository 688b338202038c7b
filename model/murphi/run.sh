#!/bin/sh
# builds and checks every model here; exits 1 on the first failure
set -e
here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../../build/model}
mkdir -p "$out"

for model in "$here"/*.m; do
  name=$(basename "$model" .m)
  rumur --threads 4 --output "$out/$name.c" "$model"
  gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  echo "checking $name"
  if ! timeout 300 "$out/$name" >"$out/$name.log" 2>&1; then
    tail -n 40 "$out/$name.log"
    echo "$name: FAILED"
    exit 1
  fi
  if ! grep -q "No error found" "$out/$name.log"; then
    tail -n 40 "$out/$name.log"
    echo "$name: FAILED"
    exit 1
  fi
  grep "states," "$out/$name.log"
done
