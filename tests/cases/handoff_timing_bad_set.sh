#!/usr/bin/env bash
# Copy of a hand-off set whose partition SDC for func_a at the slow corner lacks the ADC inputs'
# -max input delay; scripts/handoff_timing.py must fail on it.
# Usage: tests/cases/handoff_timing_bad_set.sh SET OUT
set -euo pipefail

set_dir=$(cd "$1" && pwd)
out=$2
sdc=roi_partition/roi_partition_func_a_slow.sdc

rm -rf "$out"
mkdir -p "$out/roi_partition" "$out/fraser_roi"
for file in "$set_dir"/roi_partition/* "$set_dir"/fraser_roi/*; do
    ln -s "$file" "$out/${file#"$set_dir"/}"
done

# The set's own files are links, so the one changed file is written in their place
rm "$out/$sdc"
{
    echo "# Made by tests/cases/handoff_timing_bad_set.sh from $set_dir/$sdc, without the ADC inputs' -max delay"
    grep -v -E '^set_input_delay .*-max .*\$adc_inputs$' "$set_dir/$sdc"
} > "$out/$sdc"
removed=$(( $(wc -l < "$set_dir/$sdc") + 1 - $(wc -l < "$out/$sdc") ))
if [ "$removed" -ne 1 ]; then
    echo "handoff_timing_bad_set: expected to remove one line of $sdc, removed $removed" >&2
    exit 1
fi
echo "handoff_timing_bad_set: $out, $sdc without the ADC inputs' -max delay"
