#!/usr/bin/env bash
# Unknown-state check of the control outputs after reset, in poppy's four-state simulation
# Usage: tools/xcheck.sh [SEED]   (XCHECK_ROOT: source tree, default this repository; BUILD: output folder)
# XCHECK_DESIGN names a design file of this repository whose file names are relative to it (release
# 2.0's lp/fraser_roi.json); without it the source tree's own design.json is read.
set -euo pipefail

repository=$(cd "$(dirname "$0")/.." && pwd)
root=$(realpath "${XCHECK_ROOT:-$repository}")
seed=${1:-1}
POPPY=${POPPY:-poppy}
work=$(realpath -m "${BUILD:-$repository/build}/xcheck")
mkdir -p "$work"

if ! command -v "$POPPY" > /dev/null; then
    echo "XCHECK FAIL: $POPPY not found" >&2
    exit 2
fi

# Sources: the kit cell models, the design's files and the bench
design=$root/design.json
base=$root
if [ -n "${XCHECK_DESIGN:-}" ]; then
    design=$(realpath "$XCHECK_DESIGN")
    base=$repository
fi
for file in "$design" "$root/tb/xcheck_tb.sv"; do
    [ -s "$file" ] || { echo "XCHECK FAIL: $file is missing" >&2; exit 1; }
done
{
    ls "$root"/tb/cells/*.v
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" \
        | sed "s|^|$base/|"
    echo "$root/tb/xcheck_tb.sv"
} > "$work/files.f"
while read -r file; do
    [ -s "$file" ] || { echo "XCHECK FAIL: $file is missing" >&2; exit 1; }
done < "$work/files.f"

log=$work/xcheck_seed$seed.log
status=0
(cd "$root" && "$POPPY" sim -f "$work/files.f" --top xcheck_tb --seed "$seed") > "$log" 2>&1 || status=$?
grep -E "^(ERROR|XCHECK)" "$log" | head -25 || true

if [ $status -ne 0 ]; then
    echo "XCHECK FAIL: poppy exited with $status, see $log" >&2
    exit 1
fi
if ! grep -q "^XCHECK PASS" "$log"; then
    echo "XCHECK FAIL: no pass line in $log" >&2
    exit 1
fi
