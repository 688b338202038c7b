#!/bin/bash
# Are the committed generated files those that the model writes today? The matrix files and
# every scenario's expected files are written into a copy under build/, never over the
# checkout, and compared file by file with the committed ones. Exit 1 on any difference, on
# a scenario the model refuses, or when nothing was written.
set -u
cd "$(dirname "$0")/.."

out=${VECTORS_OUT:-build/vectors_current}
rm -rf "$out"
mkdir -p "$out/model" "$out/rtl" "$out/doc" "$out/cases"
status=0

python3 - "$out" <<'EOF' || { echo "FAIL make_matrix did not run"; exit 1; }
import sys
from pathlib import Path
sys.path.insert(0, "model")
import make_matrix
make_matrix.main(root=Path(sys.argv[1]), quiet=True)
EOF
for file in model/matrix.json rtl/ldpc_matrix_pkg.sv doc/matrix.rst; do
    if [ ! -s "$out/$file" ]; then
        echo "FAIL $file: not written"; status=1
    elif ! cmp -s "$file" "$out/$file"; then
        echo "DIFF $file"; status=1
    fi
done

scenarios=(tests/cases/*/scenario.txt)
if [ ! -e "${scenarios[0]}" ]; then
    echo "FAIL no scenario in tests/cases"; exit 1
fi
folders=()
for scenario in "${scenarios[@]}"; do
    name=$(basename "$(dirname "$scenario")")
    mkdir -p "$out/cases/$name"
    cp "$scenario" "$out/cases/$name/"
    folders+=("$out/cases/$name")
done
python3 model/make_vectors.py "${folders[@]}" >"$out/make_vectors.log" 2>&1 || {
    echo "FAIL make_vectors: $(tail -1 "$out/make_vectors.log")"; status=1; }

for folder in "${folders[@]}"; do
    name=$(basename "$folder")
    written=0
    for file in "$folder"/*; do
        base=$(basename "$file")
        [ "$base" = scenario.txt ] && continue
        written=$((written + 1))
        if [ ! -e "tests/cases/$name/$base" ]; then
            echo "DIFF tests/cases/$name/$base: not committed"; status=1
        elif ! cmp -s "$file" "tests/cases/$name/$base"; then
            echo "DIFF tests/cases/$name/$base ($(diff "$file" "tests/cases/$name/$base" | grep -c '^[<>]') lines)"; status=1
        fi
    done
    if [ "$written" -eq 0 ]; then
        echo "FAIL $name: the model wrote no file"; status=1
    fi
done

[ "$status" -eq 0 ] && echo "vectors current: ${#folders[@]} scenarios and the matrix files match"
exit $status
