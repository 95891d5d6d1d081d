#!/usr/bin/env bash
# Main testbench on the routed top and partition netlists from random or fixed start states
# Usage: scripts/gatesim_starts.sh [BUILD [OUT]]
#   GATESIM_SEEDS (default 4 to 13; "zeros" or "ones" starts every flop and memory at that value),
#   GATESIM_TESTS (default "burst workload"), GATESIM_JOBS (default 4)
set -uo pipefail

here=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${1:-build}")
out=$(realpath -m "${2:-$build/gatesim_starts}")
seeds=${GATESIM_SEEDS:-$(seq -s ' ' 4 13)}
tests=${GATESIM_TESTS:-burst workload}
jobs=${GATESIM_JOBS:-4}
limit=${GATESIM_SECONDS:-900}
start=$SECONDS

fail() {
    echo "gatesim starts: FAIL, $*"
    exit 1
}

# Start states
name_of() {
    case $1 in
        zeros|ones) echo "$1" ;;
        *) echo "seed$1" ;;
    esac
}

for seed in $seeds; do
    case $seed in
        zeros|ones) ;;
        *[!0-9]*|"") fail "start '$seed' is neither a seed number nor zeros or ones" ;;
    esac
done

# Tools and inputs
for tool in yosys verilator make python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
top=$build/fraser_roi/final.v
partition=$build/roi_partition/final.v
liberty=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
clock_gate=$here/tb/cells/sg13g2_slgcp_1.v
bench=$here/tb/fraser_roi_tb.sv
memories=("$here"/sim/RM_IHPSG13_2P_*.v)
for file in "$top" "$partition" "$liberty" "$clock_gate" "$bench" "${memories[@]}"; do
    [ -s "$file" ] || fail "$file is missing"
done
grep -q "^module roi_partition" "$partition" || fail "$partition holds no module roi_partition"
grep -q "^module fraser_roi" "$top" || fail "$top holds no module fraser_roi"
[ "${#memories[@]}" -eq 2 ] || fail "expected two SRAM models in $here/sim"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$here/design.json") \
    || fail "no first clock period in design.json"
mkdir -p "$out/runs" || fail "can't make $out"
rm -f "$out"/runs/*

# Cell models
# Liberty functions give every kit cell but the clock gate, whose latch model comes from tb/cells.
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
    || fail "cell models from $liberty, see $out/cells.log"
grep -q "^module sg13g2_slgcp_1" "$out/cells.v" && fail "the Liberty models now hold sg13g2_slgcp_1; drop the one from tb/cells"

# Case files
# The bench reads its cases at run time, so the runs read a copy taken with the bench source. A case
# edited in the tree during the runs would otherwise meet a bench built before the edit.
rm -rf "$out/root" && mkdir -p "$out/root/tests" && cp -r "$here/tests/cases" "$out/root/tests/" \
    || fail "can't copy $here/tests/cases to $out/root"

# Build
# The partition instances take the routed partition netlist, so no RTL is left under the top.
sources=("$out/cells.v" "$clock_gate" "${memories[@]}" "$partition" "$top" "$bench")
printf '%s\n' "${sources[@]}" > "$out/sources.txt"
(cd "$here" && verilator --cc --exe --main --timing --top-module fraser_roi_tb --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
    --Mdir "$out/obj" -o bench "${sources[@]}") > "$out/verilator.log" 2>&1 \
    || fail "Verilator build, see $out/verilator.log"
make -s -C "$out/obj" -f Vfraser_roi_tb.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/make.log" 2>&1 \
    || fail "C++ build, see $out/make.log"
[ -x "$out/obj/bench" ] || fail "no simulator binary in $out/obj"
built=$((SECONDS - start))
echo "gatesim starts: built in $built s from $top and $partition"

# One run from one start state
run_one() {
    local test=$1 seed=$2
    local log=$out/runs/$test.$(name_of "$seed").log
    local began=$SECONDS status verdict seconds
    local command=(timeout "$limit" "$out/obj/bench" +test="$test" +period_ns="$period")
    case $seed in
        zeros) command+=(+verilator+rand+reset+0) ;;
        ones) command+=(+verilator+rand+reset+1) ;;
        *) command+=(+verilator+rand+reset+2 +verilator+seed+"$seed") ;;
    esac
    echo "cd $out/root && ${command[*]}" > "$log.cmd"
    (cd "$out/root" && "${command[@]}") > "$log" 2>&1
    status=$?
    if [ "$status" -eq 124 ]; then
        verdict="FAIL  timed out after $limit s"
    elif [ "$status" -ne 0 ]; then
        verdict="FAIL  exit status $status"
    elif grep -qE "BENCH FAIL|ERROR|%Error|Assertion failed" "$log"; then
        verdict="FAIL  $(grep -m1 -E "BENCH FAIL|ERROR|%Error|Assertion failed" "$log")"
    elif [ "$(grep -v "^- " "$log" | grep -v "^\s*$" | tail -1)" != "BENCH PASS" ]; then
        verdict="FAIL  the bench's last line is not BENCH PASS"
    else
        verdict="PASS  $(grep -m1 -E "^(second burst|FIGURE)" "$log")"
    fi
    seconds=$(sed -n 's/.*walltime \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
    printf '%-9s seed %-3s %7s s  %s\n' "$test" "$seed" "${seconds:-$((SECONDS - began))}" "$verdict" > "$log.verdict"
    cat "$log.verdict"
}

# Runs, at most GATESIM_JOBS at a time
for test in $tests; do
    for seed in $seeds; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        run_one "$test" "$seed" &
    done
done
wait

# Summary
total=0
passed=0
for test in $tests; do
    for seed in $seeds; do
        total=$((total + 1))
        grep -qs "  PASS  " "$out/runs/$test.$(name_of "$seed").log.verdict" && passed=$((passed + 1))
    done
done
[ "$total" -gt 0 ] || fail "no runs were asked for"
summary="$passed of $total runs passed ($tests; seeds $seeds), $((SECONDS - start)) s in all"
if [ "$passed" -ne "$total" ]; then
    fail "$summary"
fi
echo "gatesim starts: PASS, $summary"
