#!/usr/bin/env bash
# Usage: scripts/unit_tests.sh [bench ...]   (every bench in tests/unit when none is named)
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/unit
mkdir -p "$out"
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

if [ $# -gt 0 ]; then
    benches=("$@")
else
    benches=($(ls tests/unit/*_tb.sv | xargs -n 1 basename | sed 's/\.sv$//'))
fi

failed=0
for bench in "${benches[@]}"; do
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" \
        --Mdir "$out/$bench" -o "$bench" \
        "${rtl[@]}" tb/models/*.sv "tests/unit/$bench.sv" > "$out/$bench.build.log" 2>&1 || {
        echo "FAIL $bench (build, see $out/$bench.build.log)"; failed=$((failed + 1)); continue; }
    # Benches end with a PASS line or an "N passed, 0 failed" line.
    if timeout 300 "$out/$bench/$bench" > "$out/$bench.log" 2>&1 \
        && grep -qE "PASS|[1-9][0-9]* passed, 0 failed" "$out/$bench.log" \
        && ! grep -qE "FAIL|ERROR|Assertion failed| [1-9][0-9]* failed" "$out/$bench.log"; then
        echo "PASS $bench"
    else
        echo "FAIL $bench (see $out/$bench.log)"
        failed=$((failed + 1))
    fi
done
echo "$(( ${#benches[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
