#!/usr/bin/env bash
# Negative check of the merger receivers' entry gates: a copy of release 2.0's sources whose gates
# open on in_valid && in_ready must fail the testbench, because the up to two words that arrive
# after ready falls are then not written while the write pointer still advances.
# Usage: scripts/lp1_variant.sh [--unmodified]   (from the repository root)
# Exit 0 only when the testbench fails on the handshake-gated variant. With --unmodified the copy
# keeps the committed receiver, so the testbench passes and the script exits 1.
set -euo pipefail

cd "$(dirname "$0")/.."
variant=handshake
if [ "${1:-}" = "--unmodified" ]; then
    variant=unmodified
elif [ $# -gt 0 ]; then
    echo "usage: $0 [--unmodified]" >&2
    exit 2
fi

make -s eco-sources lp-sources > /dev/null

# Scratch copy of the sources
scratch=build/lp1_variant
rm -rf "$scratch"
mkdir -p "$scratch"
cp -r build/lp/src "$scratch/src"

receiver=$scratch/src/rtl/common/stream_rx.sv
write_term="(write && (write_ptr == POINTER'(i)))"
handshake_term="(in_valid && in_ready && (write_ptr == POINTER'(i)))"
if [ "$(grep -cF "$write_term" "$receiver")" -ne 1 ]; then
    echo "lp1_variant: the entry gate's enable was not found once in $receiver" >&2
    exit 2
fi
if [ "$variant" = handshake ]; then
    python3 -c 'import sys; p, a, b = sys.argv[1:]; t = open(p).read(); open(p, "w").write(t.replace(a, b))' \
        "$receiver" "$write_term" "$handshake_term"
    grep -qF "$handshake_term" "$receiver"
fi
echo "lp1_variant: $variant receiver gate:"
grep -n "\.enable" "$receiver"

# Design and sign-off configuration that read the copy
sed "s#build/lp/src/#$scratch/src/#g" lp/fraser_roi.json > "$scratch/fraser_roi.json"
if grep -q "build/lp/src/" "$scratch/fraser_roi.json"; then
    echo "lp1_variant: $scratch/fraser_roi.json still names build/lp/src" >&2
    exit 2
fi
sed -e "s#^design = .*#design = \"$scratch/fraser_roi.json\"#" -e "s#build/lp/src/#$scratch/src/#g" \
    signoff/fraser_roi_lp.toml > "$scratch/fraser_roi_lp.toml"
grep -q "^design = \"$scratch/fraser_roi.json\"" "$scratch/fraser_roi_lp.toml"

# Testbench
status=0
signoff run "$scratch/fraser_roi_lp.toml" --only lock,design,bench -j 4 --out "$scratch/signoff" \
    > "$scratch/signoff.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL|OPEN|ERROR) |^SIGNOFF' "$scratch/signoff.log" || true

python3 - "$scratch/signoff/report.json" "$status" <<'EOF'
import json
import sys

report_path, status = sys.argv[1], int(sys.argv[2])
try:
    checks = json.load(open(report_path))['checks']
except (OSError, ValueError, KeyError) as error:
    sys.exit(f'lp1_variant: no readable report ({error}), signoff exit {status}')

for name in ('lock', 'design'):
    if checks.get(name, {}).get('status') != 'pass':
        sys.exit(f'lp1_variant: the {name} check did not pass, so the testbench result says nothing')
bench = checks.get('bench')
if bench is None:
    sys.exit('lp1_variant: the bench check did not run')

runs = [item for item in bench['items'] if item['name'].startswith('run/')]
failed = [item['name'][4:] for item in runs if item['status'] != 'pass']
print(f'lp1_variant: {len(failed)} of {len(runs)} runs failed')
for item in runs:
    if item['status'] != 'pass':
        print(f"  {item['name'][4:]}: {item['text']}")

# The stalls that expose the lost words are in the burst, random-ready and workload runs.
exposed = [name for name in failed if name.split(',')[0] in ('test=burst', 'test=random_ready', 'test=workload')]
if bench['status'] == 'pass' or not exposed:
    sys.exit('lp1_variant: the testbench did not fail on a stalled stream')
print('lp1_variant: failure reproduced')
EOF
