#!/usr/bin/env bash
# Equivalence of one unit of release 2.0's top with release 1.1's: gatesyn synthesizes the unit from
# release 2.0's sources and tools/equiv.sh proves the netlist against release 1.1's RTL.
# Usage: tools/lp_equiv.sh UNIT [SOURCES]   (UNIT readout_merger or coinc_map; SOURCES, by default
# build/lp/src, is the folder of release 2.0's sources)
set -euo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: $0 UNIT [SOURCES]" >&2
    exit 2
fi
cd "$(dirname "$0")/.."
unit=$1
sources=${2:-build/lp/src}
golden=build/eco/src
BUILD=${BUILD:-build}

case $unit in
    readout_merger) files="rtl/common/clock_gate.sv rtl/common/stream_rx.sv rtl/top/output_stage.sv rtl/top/readout_merger.sv" ;;
    coinc_map) files="rtl/common/clock_gate.sv rtl/top/coinc_map.sv" ;;
    *) echo "lp_equiv: no unit $unit" >&2; exit 2 ;;
esac
for file in $files; do
    for tree in "$sources" "$golden"; do
        if [ ! -f "$tree/$file" ]; then
            echo "lp_equiv: $tree/$file is missing (make eco-sources lp-sources)" >&2
            exit 2
        fi
    done
done

# Synthesis of the unit
out=$BUILD/lp_equiv/$unit
rm -rf "$out"
mkdir -p "$out"
SYNTH_TOP=$unit SYNTH_OUT=$out SYNTH_THREADS=4 SYNTH_CLOCK=clk SYNTH_UNCERTAINTY=0.25 \
    SYNTH_FILES="$(for file in $files; do printf '%s ' "$sources/$file"; done)" \
    SYNTH_BLACKBOX="" SYNTH_PARAMETERS="" SYNTH_INCLUDE="" SYNTH_BLOCK_LIBS="" \
    SYNTH_SDC=constraints/units/core_clock.sdc \
    "${GATESYN:-gatesyn}" tools/synth.tcl > "$out/synth.log" 2>&1 || { tail -20 "$out/synth.log"; exit 1; }
grep -E '^(cells|registers|worst slack)' "$out/results.txt"

# Proof against release 1.1, scan_en held low; a unit has no scan ports to take off
EQUIV_DIR=$out/equiv EQUIV_STAGES=$out/stages EQUIV_CLOCKS=clk EQUIV_CONSTANTS=scan_en=0 \
    EQUIV_REMOVE_PORTS=" " EQUIV_THREADS=4 EQUIV_WALL=${EQUIV_WALL:-1800} \
    tools/equiv.sh "$unit" "$out/synth.v" $(for file in $files; do printf '%s ' "$golden/$file"; done)
