#!/usr/bin/env bash
# Build the repair testbench in Verilator against an RTL root and run every test
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
rtl_root=${RTL_ROOT:-$root/build/r21/src}
case "$rtl_root" in
    /*) ;;
    *) rtl_root=$root/$rtl_root ;;
esac
build=${BUILD_DIR:-$root/build/repair_bench}
expect=${EXPECT:-pass}
start=$SECONDS

fail() {
    echo "run_repair_bench: $*" >&2
    exit 1
}

[ "$expect" = pass ] || [ "$expect" = fail ] || fail "EXPECT must be pass or fail, not $expect"
for tool in verilator python3 make timeout; do
    command -v "$tool" >/dev/null 2>&1 || fail "$tool not found on PATH"
done
bench=$root/r21/tb/repair_tb.sv
[ -f "$bench" ] || fail "missing $bench"

# Design sources as the release 2.1 description lists them, read from the RTL root
sources=()
while IFS= read -r file; do
    [ -f "$rtl_root/$file" ] || fail "missing source $rtl_root/$file"
    sources+=("$rtl_root/$file")
done < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name.removeprefix("build/r21/src/"))
' "$root/r21/fraser_roi.json")
[ "${#sources[@]}" -gt 0 ] || fail "the design description lists no sources"

mkdir -p "$build"

# build
verilator --cc --exe --main --timing \
    --top-module repair_tb \
    --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$build/obj" -o Vrepair_tb \
    "${sources[@]}" \
    "$root"/tb/cells/sg13g2_*.v \
    "$bench" \
    > "$build/verilator.log" 2>&1 || {
        tail -n 40 "$build/verilator.log" >&2
        fail "verilator failed, see $build/verilator.log"
    }
# The test sequences become one large coroutine that runs only between waits. Its file is compiled at
# -O0, without the precompiled header built at -O2, which cuts the build from minutes to about 30 s.
options="$build/obj/options.mk"
echo 'OPT_FAST = -O2' > "$options"
sequence=$(grep -l '_eval_initial__TOP__Vtiming' "$build"/obj/*.cpp | xargs -r ls -S | head -n 1 || true)
if [ -n "$sequence" ]; then
    object=$(basename "${sequence%.cpp}").o
    echo "$object: private OPT_FAST = -O0" >> "$options"
    echo "$object: private VK_PCH_I_FAST = -include Vrepair_tb__pch.h" >> "$options"
fi
make -C "$build/obj" -f Vrepair_tb.mk -f options.mk -j 3 > "$build/make.log" 2>&1 || {
    tail -n 40 "$build/make.log" >&2
    fail "build failed, see $build/make.log"
}
echo "run_repair_bench: built in $((SECONDS - start)) s from $rtl_root"

# Runs from the root, three at a time (TESTS may name some of them). A run that passes must end with
# BENCH PASS and exit 0, and a run that fails must print BENCH FAIL and exit non-zero. Anything else,
# a BENCH ERROR of the bench itself included, is unparsed and fails the script.
read -r -a tests <<< "${TESTS:-coinc_time relock relock_judge lock_in_step round_start order_error irq_presetn idle_flag}"
[ "${#tests[@]}" -gt 0 ] || fail "TESTS names no run"
pids=()
for test in "${tests[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge 3 ]; do
        wait -n || true
    done
    (
        cd "$root"
        run_start=$SECONDS
        status=0
        timeout 300 "$build/obj/Vrepair_tb" "+test=$test" > "$build/$test.log" 2>&1 || status=$?
        echo "$status $((SECONDS - run_start))" > "$build/$test.status"
    ) &
    pids+=("$!")
done
for pid in "${pids[@]}"; do
    wait "$pid" || true
done

wrong=()
unparsed=()
for test in "${tests[@]}"; do
    log=$build/$test.log
    read -r status seconds < "$build/$test.status" || { unparsed+=("$test"); continue; }
    verdict=$(grep -m 1 -E '^BENCH (PASS|FAIL)' "$log" || true)
    if grep -q '^BENCH ERROR' "$log"; then
        result=unparsed
        verdict=$(grep -m 1 '^BENCH ERROR' "$log")
    elif [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
        result=pass
    elif [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && [[ "$verdict" == "BENCH FAIL"* ]]; then
        result=fail
    else
        result=unparsed
    fi
    printf '%-14s %-8s %4s s  %s\n' "$test" "$result" "$seconds" "${verdict:-exit status $status}"
    if [ "$result" = unparsed ]; then
        unparsed+=("$test")
    elif [ "$result" != "$expect" ]; then
        wrong+=("$test")
    fi
done
echo "run_repair_bench: $((SECONDS - start)) s in all"
[ "${#unparsed[@]}" -eq 0 ] || fail "no result from: ${unparsed[*]}, see $build"
[ "${#wrong[@]}" -eq 0 ] || fail "expected every run to $expect, but these did not: ${wrong[*]}"
exit 0
