#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

DB=${DB:-build/casarca/place.odb}
CHAINS=${CHAINS:-build/casarca/scan_chains.txt}
WORK=${WORK:-build/checks/scan}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$WORK"
for file in "$DB" "$CHAINS"; do
    if [ ! -s "$file" ]; then
        echo "SCAN FAIL: $file is missing"
        exit 1
    fi
done

# NETLIST
cat > "$WORK/write_netlist.tcl" <<TCL
read_db $DB
write_verilog $WORK/casarca.v
TCL
openroad -exit -no_init -threads 4 "$WORK/write_netlist.tcl" > "$WORK/write_netlist.log" 2>&1 || {
    tail -5 "$WORK/write_netlist.log"
    echo "SCAN FAIL: no netlist from $DB"
    exit 1
}

# CELL MODELS
# The kit's state primitives get 0.1 ns on their outputs. With zero delay, Icarus lets a
# flop behind a clock tree sample its neighbour after that one has already moved.
sed -E 's/^([[:space:]]*)(ihp_(dff|latch)[a-z0-9_]*)[[:space:]]*\(/\1\2 #(0.1) (/' \
    "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$WORK/sg13g2_stdcell_delayed.v"
if ! grep -q 'ihp_dff_r #(0.1)' "$WORK/sg13g2_stdcell_delayed.v"; then
    echo "SCAN FAIL: the flop delay did not apply to the kit's models"
    exit 1
fi

# COMPILE
iverilog -g2012 -o "$WORK/casarca_scan.vvp" -s casarca_scan_tb \
    tests/scan/casarca_scan_tb.sv \
    "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" "$WORK/sg13g2_stdcell_delayed.v" \
    "$KIT/sg13g2_io/verilog/sg13g2_io.v" \
    tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv tb/models/RM_IHPSG13_1P_256x16_c2_bm_bist.sv \
    "$WORK/casarca.v" > "$WORK/compile.log" 2>&1 || {
    grep -v -i warning "$WORK/compile.log" | head -20
    echo "SCAN FAIL: the netlist does not compile"
    exit 1
}

# SHIFT
vvp -n "$WORK/casarca_scan.vvp" +chains="$CHAINS" > "$WORK/scan.log" 2>&1 || true
grep -E '^(chain|SCAN)' "$WORK/scan.log" || true
if grep -q '^SCAN PASS' "$WORK/scan.log" && ! grep -q 'SCAN FAIL' "$WORK/scan.log"; then
    exit 0
fi
grep -q 'SCAN FAIL' "$WORK/scan.log" || { tail -5 "$WORK/scan.log"; echo "SCAN FAIL: the simulation gave no verdict"; }
exit 1
