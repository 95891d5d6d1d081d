#!/usr/bin/env bash
# Scan shift simulation of a level's routed netlist in Verilator
# Usage: scripts/scan_shift.sh roi_partition|fraser_roi [NETLIST]
# For the top, SHIFT_PARTITION names the partition's netlist (default BUILD/roi_partition/final.v).
set -uo pipefail

level=${1:-}
build=${FLOW_BUILD:-build}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
here=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "scan shift $level: FAIL, $*"
    exit 1
}

case $level in
    roi_partition) define="" ;;
    fraser_roi) define="-DSHIFT_TOP" ;;
    *) level=${level:-?}; fail "name the level, roi_partition or fraser_roi" ;;
esac
netlist=${2:-$build/$level/final.v}
partition=${SHIFT_PARTITION:-$build/roi_partition/final.v}
out=${SHIFT_OUT:-$build/scan_shift}/$level
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# Inputs
netlists=("$netlist")
if [ "$level" = fraser_roi ]; then
    netlists=("$partition" "$netlist")
fi
for file in "${netlists[@]}" "$liberty" "$here/tb/scan_shift_tb.sv" "$here/tb/cells/sg13g2_slgcp_1.v" "$here"/sim/RM_IHPSG13_2P_*.v; do
    [ -s "$file" ] || fail "$file is missing"
done
mkdir -p "$out" || fail "can't make $out"

# Chains from the netlist
python3 "$here/scripts/scan_chains.py" "$level" "${netlists[@]}" --plusargs "$out/chains.txt" | tee "$out/chains.log"
traced=${PIPESTATUS[0]}
[ "$traced" -eq 0 ] || fail "$(tail -1 "$out/chains.log" | sed "s/^scan chains: FAIL, //")"
python3 - "$out/chains.txt" "$level" > "$out/scan_chains.svh" <<'EOF' || fail "unparsed chain file $out/chains.txt"
import re
import sys

values = {}
for line in open(sys.argv[1]):
    match = re.fullmatch(r"\+(\w+)=(\d+)\n?", line)
    if not match:
        raise SystemExit(f"unparsed line: {line.strip()}")
    values[match.group(1)] = int(match.group(2))
count = values["chains"]
lengths = [values[f"length{chain}"] for chain in range(count)]
if min(lengths) < 1:
    raise SystemExit("a chain has no flops")
if sys.argv[2] == "fraser_roi":
    names = [f"u_part{chain // 4} chain {chain % 4}" if chain < 16 else f"top chain {chain - 16}" for chain in range(count)]
else:
    names = [f"chain {chain}" for chain in range(count)]
print(f"localparam int Chains = {count};")
print(f"localparam int Length [Chains] = '{{{', '.join(map(str, lengths))}}};")
print(f"localparam string Name [Chains] = '{{{', '.join(chr(34) + name + chr(34) for name in names)}}};")
EOF

# Cell models
# Liberty functions give every kit cell but the clock gate, whose model comes from tb/cells.
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
    || fail "cell models from $liberty, see $out/cells.log"
grep -q "^module sg13g2_slgcp_1" "$out/cells.v" && fail "the Liberty models now hold sg13g2_slgcp_1; drop the one from tb/cells"

# Build and run
verilator --binary --timing -j 4 --top-module scan_shift_tb $define --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -Mdir "$out/obj" -I"$out" \
    "$out/cells.v" "$here/tb/cells/sg13g2_slgcp_1.v" "$here"/sim/RM_IHPSG13_2P_*.v "${netlists[@]}" \
    "$here/tb/scan_shift_tb.sv" > "$out/verilator.log" 2>&1 \
    || fail "Verilator build, see $out/verilator.log"
"$out/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 > "$out/shift.log" 2>&1
status=$?
cat "$out/shift.log"
verdict=$(grep "^scan shift: " "$out/shift.log" | tail -1)
[ "$status" -eq 0 ] || fail "simulation exited with $status"
case $verdict in
    "scan shift: PASS"*) ;;
    "scan shift: FAIL"*) fail "${verdict#scan shift: FAIL, } shifted wrong" ;;
    *) fail "no verdict in $out/shift.log" ;;
esac

# Flops left out of the chains are not tested by scan at all
outside=$(sed -n 's/^scan flops of .* outside every chain: \([0-9]*\) of \([0-9]*\).*/\1 \2/p' "$out/chains.log")
[ -n "$outside" ] || fail "no count of flops outside the chains in $out/chains.log"
read -r left total <<< "$outside"
lengths=$(sed -n 's/^chain *[0-9]*: *\([0-9]*\) flops.*/\1/p' "$out/chains.log" | sort -n | uniq | paste -sd/)
[ "$left" -eq 0 ] || fail "chains ($lengths flops) shift unchanged, but $left of $total scan flops are on no chain"
echo "scan shift $level: PASS, $(grep -c '^chain' "$out/chains.log") chains of $lengths flops shift unchanged, all $total scan flops chained"
