#!/usr/bin/env bash
# Build the main testbench in Verilator and run its two period-wrap tests
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
rtl_root=${RTL_ROOT:-$root}
build=${BUILD_DIR:-$root/build/period_wrap}
start=$SECONDS

fail() {
    echo "run_period_wrap: $*" >&2
    exit 1
}

for tool in verilator python3; do
    command -v "$tool" >/dev/null 2>&1 || { echo "run_period_wrap: $tool not found on PATH" >&2; exit 2; }
done

# design sources as design.json lists them, read from the RTL root
sources=()
while IFS= read -r file; do
    [ -f "$rtl_root/$file" ] || fail "missing source $rtl_root/$file"
    sources+=("$rtl_root/$file")
done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
[ "${#sources[@]}" -gt 0 ] || fail "design.json lists no sources"

mkdir -p "$build"

# build
verilator --cc --exe --main --timing \
    --top-module fraser_roi_tb \
    --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$build/obj" -o Vfraser_roi_tb \
    "${sources[@]}" \
    "$root"/tb/cells/sg13g2_*.v \
    "$root/tb/fraser_roi_tb.sv" \
    > "$build/verilator.log" 2>&1 || {
        tail -n 40 "$build/verilator.log" >&2
        fail "verilator failed, see $build/verilator.log"
    }

# Compiler options. The default -Os runs this bench about 1.7 times slower than -O2. The bench's test
# sequence becomes one large coroutine, which takes about a minute to compile with optimization and
# runs only between waits, so its file is compiled at -O0, without the precompiled header that was
# built at -O2.
options="$build/obj/options.mk"
echo 'OPT_FAST = -O2' > "$options"
sequence=$(grep -l '_eval_initial__TOP__Vtiming' "$build"/obj/*.cpp | xargs -r ls -S | head -n 1 || true)
if [ -n "$sequence" ]; then
    object=$(basename "${sequence%.cpp}").o
    echo "$object: private OPT_FAST = -O0" >> "$options"
    echo "$object: private VK_PCH_I_FAST = -include Vfraser_roi_tb__pch.h" >> "$options"
fi
make -C "$build/obj" -f Vfraser_roi_tb.mk -f options.mk -j 4 > "$build/make.log" 2>&1 || {
    tail -n 40 "$build/make.log" >&2
    fail "build failed, see $build/make.log"
}
echo "run_period_wrap: built in $((SECONDS - start)) s"

# Both runs at once from the root, where the bench reads tests/cases. The held run stalls across the wrap
# with windows already out of the queue.
tests=(period_wrap held_wrap)
pids=()
for test in "${tests[@]}"; do
    (cd "$root" && "$build/obj/Vfraser_roi_tb" "+test=$test") > "$build/$test.log" 2>&1 &
    pids+=("$!")
done

failed=()
for i in "${!tests[@]}"; do
    test=${tests[$i]}
    log="$build/$test.log"
    status=0
    wait "${pids[$i]}" || status=$?
    echo "== $test"
    tail -n 12 "$log"
    if [ "$status" -ne 0 ]; then
        echo "run_period_wrap: $test exited with $status, see $log" >&2
        failed+=("$test")
    elif grep -q '^ERROR' "$log" || ! grep -q '^BENCH PASS' "$log"; then
        echo "run_period_wrap: $test did not pass, see $log" >&2
        failed+=("$test")
    fi
done
echo "run_period_wrap: $((SECONDS - start)) s in all"
[ "${#failed[@]}" -eq 0 ] || fail "failed: ${failed[*]}"
exit 0
