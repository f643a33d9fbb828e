#!/usr/bin/env bash
# Usage: scripts/xcheck.sh [source files]   (the RTL of design.json when none are given, or a netlist)
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

if [ $# -ge 1 ]; then
    sources=("$@")
else
    mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi

iverilog -g2012 -DSYNTHESIS -o "$out/xcheck.vvp" -s casarca_xcheck_tb \
    -DFUNCTIONAL -DUNIT_DELAY= \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv \
    tb/models/RM_IHPSG13_1P_256x16_c2_bm_bist.sv \
    "${sources[@]}" tests/xcheck/casarca_xcheck_tb.sv 2>&1 | tee "$out/compile.log"

timeout 600 vvp -n "$out/xcheck.vvp" | tee "$out/run.log"
grep -qx "XCHECK PASS" "$out/run.log" && ! grep -q "XCHECK FAIL" "$out/run.log"
