#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

NETLIST=${NETLIST:-build/casarca/final.v}
WORK=${WORK:-build/gate_bist}
RUN_LIMIT=${RUN_LIMIT:-600}
runs=${1:-tests/bist/runs.txt}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref

# INPUTS
for tool in iverilog vvp; do
    if ! command -v "$tool" > /dev/null; then
        echo "BIST FAIL: $tool is not installed"
        exit 1
    fi
done
for file in "$NETLIST" "$runs" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; do
    if [ ! -s "$file" ]; then
        echo "BIST FAIL: $file is missing"
        exit 1
    fi
done
mkdir -p "$WORK"

# CELL MODELS
# The kit's state primitives get 0.1 ns on their outputs. With zero delay, Icarus lets a
# flop behind a deeper clock tree branch sample its neighbour after that one has moved.
sed -E 's/^([[:space:]]*)(ihp_(dff|latch)[a-z0-9_]*)[[:space:]]*\(/\1\2 #(0.1) (/' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$WORK/sg13g2_stdcell_delayed.v"
if ! grep -q 'ihp_dff_r #(0.1)' "$WORK/sg13g2_stdcell_delayed.v"; then
    echo "BIST FAIL: the flop delay did not apply to the kit's models"
    exit 1
fi

# COMPILE
if ! iverilog -g2012 -o "$WORK/casarca_bist.vvp" -s casarca_bist_tb \
    tests/bist/casarca_bist_tb.sv \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$WORK/sg13g2_stdcell_delayed.v" \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv tb/models/RM_IHPSG13_1P_256x16_c2_bm_bist.sv \
    "$NETLIST" > "$WORK/compile.log" 2>&1; then
    grep -v -i -e warning -e sorry "$WORK/compile.log" | head -20
    echo "BIST FAIL: $NETLIST does not compile with the bench"
    exit 1
fi

# RUNS
# A run passes only with its own PASS line, exactly one stuck bit when it names a macro,
# and no access next to an A_BIST_EN change in the macro models.
status=0
count=0
while read -r name macro map; do
    case "$name" in
        ''|'#'*) continue ;;
    esac
    count=$((count + 1))
    if ! [[ "$map" =~ ^[0-9a-fA-F]{1,3}$ ]] || [ -z "$macro" ]; then
        echo "BIST FAIL $name: unreadable line in $runs"
        status=1
        continue
    fi
    log=$WORK/$name.log
    arguments=(+label="$name" +expect_map="$map")
    expected_faults=0
    if [ "$macro" != "-" ]; then
        arguments+=(+fault_macro="$macro")
        expected_faults=1
    fi

    start=$(date +%s)
    timeout "$RUN_LIMIT" vvp -n "$WORK/casarca_bist.vvp" "${arguments[@]}" < /dev/null > "$log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))

    faults=$(grep -c 'stuck at 1' "$log")
    violations=$(grep -c 'access next to an A_BIST_EN change' "$log")
    if [ "$code" -eq 124 ]; then
        echo "BIST FAIL $name: no verdict within $RUN_LIMIT s"
        status=1
    elif [ "$faults" -ne "$expected_faults" ]; then
        echo "BIST FAIL $name: '$macro' faulted $faults macros, expected $expected_faults"
        status=1
    elif [ "$violations" -ne 0 ]; then
        echo "BIST FAIL $name: $violations accesses next to an A_BIST_EN change"
        status=1
    elif [ "$code" -eq 0 ] && grep -q "^BIST PASS $name:" "$log" && ! grep -q '^BIST FAIL' "$log"; then
        echo "$(grep "^BIST PASS $name:" "$log") ($seconds s)"
    else
        grep '^BIST FAIL' "$log" || { tail -5 "$log"; echo "BIST FAIL $name: the simulation gave no verdict"; }
        status=1
    fi
done < "$runs"

if [ "$count" -eq 0 ]; then
    echo "BIST FAIL: $runs lists no runs"
    exit 1
fi
exit $status
