#!/usr/bin/env bash
# Build the top comparison testbench (release 2.0 against release 1.1) in Verilator and run its seeds
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
dut_root=${DUT_ROOT:-$root/build/lp/src}
reference=${REFERENCE_ROOT:-$root/build/lp/reference}
build=${BUILD_DIR:-$root/build/top_compare}
cycles=${COMPARE_CYCLES:-200000}
start=$SECONDS

fail() {
    echo "run_top_compare: $*" >&2
    exit 1
}

for tool in verilator python3 make; do
    command -v "$tool" >/dev/null 2>&1 || { echo "run_top_compare: $tool not found on PATH" >&2; exit 2; }
done

# Release 2.0 as lp/fraser_roi.json lists it, its own sources read from the DUT root
[ -f "$root/lp/fraser_roi.json" ] || fail "missing $root/lp/fraser_roi.json"
sources=()
while IFS= read -r file; do
    case "$file" in
        build/lp/src/*) path="$dut_root/${file#build/lp/src/}" ;;
        *) path="$root/$file" ;;
    esac
    [ -f "$path" ] || fail "missing source $path"
    sources+=("$path")
done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/lp/fraser_roi.json")
[ "${#sources[@]}" -gt 0 ] || fail "lp/fraser_roi.json lists no sources"

# release 1.1 renamed, every file of make lp-reference
[ -f "$reference/copied.sig" ] || fail "no reference copy in $reference (make lp-reference)"
references=("$reference"/*.sv)
[ -f "$reference/fraser_roi.sv" ] || fail "missing $reference/fraser_roi.sv"

cells=("$root"/tb/cells/sg13g2_*.v)
[ -f "${cells[0]}" ] || fail "no cell models in $root/tb/cells"
bench="$root/lp/tb/top_compare_tb.sv"
[ -f "$bench" ] || fail "missing $bench"

rm -rf "$build/obj" "$build"/seed*.log
mkdir -p "$build"

# build
verilator --cc --exe --main --timing \
    --top-module top_compare_tb \
    --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$build/obj" -o Vtop_compare_tb \
    "${sources[@]}" "${references[@]}" "${cells[@]}" "$bench" \
    > "$build/verilator.log" 2>&1 || {
        tail -n 40 "$build/verilator.log" >&2
        fail "verilator failed, see $build/verilator.log"
    }

echo 'OPT_FAST = -O2' > "$build/obj/options.mk"
make -C "$build/obj" -f Vtop_compare_tb.mk -f options.mk -j 4 > "$build/make.log" 2>&1 || {
    tail -n 40 "$build/make.log" >&2
    fail "build failed, see $build/make.log"
}
echo "run_top_compare: built in $((SECONDS - start)) s"

# Four seeds at once, one thread each. Seeds 2 and 4 start from random flop and memory contents.
seeds=(1 2 3 4)
declare -A extra=([1]="" [2]="+verilator+rand+reset+2 +verilator+seed+12" [3]="" [4]="+verilator+rand+reset+2 +verilator+seed+14")
pids=()
for seed in "${seeds[@]}"; do
    # shellcheck disable=SC2086
    "$build/obj/Vtop_compare_tb" "+seed=$seed" "+cycles=$cycles" ${extra[$seed]} > "$build/seed$seed.log" 2>&1 &
    pids+=("$!")
done

failed=()
for i in "${!seeds[@]}"; do
    seed=${seeds[$i]}
    log="$build/seed$seed.log"
    status=0
    wait "${pids[$i]}" || status=$?
    echo "== seed $seed"
    grep -E '^(compare:|cycle |BENCH)' "$log" | head -n 20
    if [ "$status" -ne 0 ]; then
        echo "run_top_compare: seed $seed exited with $status, see $log" >&2
        failed+=("$seed")
    elif ! grep -q '^BENCH PASS' "$log" || grep -q '^BENCH FAIL' "$log"; then
        echo "run_top_compare: seed $seed did not pass, see $log" >&2
        failed+=("$seed")
    fi
done
echo "run_top_compare: $((SECONDS - start)) s in all"
[ "${#failed[@]}" -eq 0 ] || fail "failed seeds: ${failed[*]}"
exit 0
