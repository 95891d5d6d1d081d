#!/usr/bin/env bash
# gatesim_starts.sh on a top netlist with one counter flop's reset tied off, which it must fail
# Usage: scripts/gatesim_starts_fault.sh [BUILD [OUT]]
set -uo pipefail

here=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${1:-build}")
out=$(realpath -m "${2:-$build/gatesim_starts_fault}")
flop='u_counters.prim_drop_count[12]'

fail() {
    echo "gatesim starts fault: FAIL, $*"
    exit 1
}

# Faulty copy of the top
# Bit 12 of PRIM_DROP never counts that far in the benches, so it keeps its random start value.
for file in "$build/fraser_roi/final.v" "$build/roi_partition/final.v"; do
    [ -s "$file" ] || fail "$file is missing"
done
mkdir -p "$out/build/fraser_roi" "$out/build/roi_partition" || fail "can't make $out"
ln -sf "$build/roi_partition/final.v" "$out/build/roi_partition/final.v"
faulty=$out/build/fraser_roi/final.v
{
    echo "// Written by scripts/gatesim_starts_fault.sh from $build/fraser_roi/final.v: RESET_B of $flop tied high"
    awk -v flop="\\\\$flop\$" '
        index($0, flop) && /sg13g2_s?dfrbpq/ { inside = 1 }
        inside && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)"); inside = 0; tied++ }
        { print }
        END { if (tied != 1) exit 1 }' "$build/fraser_roi/final.v"
} > "$faulty" || fail "no flop $flop with a RESET_B pin in $build/fraser_roi/final.v"

# Runs, which must fail on the seeds that start the flop at one
GATESIM_TESTS=burst "$here/scripts/gatesim_starts.sh" "$out/build" "$out/run" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
[ "$status" -ne 0 ] || fail "the tied-off reset of $flop went unseen"
caught=$(grep -c "FAIL  ERROR .*APB read of 018 gave 0000[1-9]" "$out/run.log")
[ "$caught" -gt 0 ] || fail "the runs failed, but not on PRIM_DROP bit 12; see $out/run.log"
echo "gatesim starts fault: PASS, $caught runs caught the tied-off reset of $flop"
