#!/usr/bin/env bash
# Equivalence of a level's netlist with its RTL, by eqcheck
# Usage: tools/equiv.sh LEVEL NETLIST RTL_FILE...   (NETLIST is a .v file, or a .def that laypnr turns into one)
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: $0 LEVEL NETLIST RTL_FILE..." >&2
    exit 2
fi
repository=$(cd "$(dirname "$0")/.." && pwd)
level=$1
netlist=$(realpath "$2")
shift 2
rtl=()
for file in "$@"; do
    rtl+=("$(realpath "$file")")
done

GATESYN=${GATESYN:-gatesyn}
LAYPNR=${LAYPNR:-laypnr}
EQCHECK=${EQCHECK:-eqcheck}
BUILD=${BUILD:-build}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_BUILD=${FLOW_BUILD:-$BUILD}

clocks=${EQUIV_CLOCKS:-clk}
constants=${EQUIV_CONSTANTS:-scan_en=0}
removed_ports=${EQUIV_REMOVE_PORTS:-scan_out}
reset=${EQUIV_RESET:-}
reset_cycles=${EQUIV_RESET_CYCLES:-2}
wall=${EQUIV_WALL:-1800}
threads=${EQUIV_THREADS:-4}
stages=${EQUIV_STAGES:-$BUILD/$level/stages}
block_lefs=${EQUIV_BLOCK_LEFS:-}
block_libs=${EQUIV_BLOCK_LIBS:-}

# Working folder
# eqcheck refuses a path through a symbolic link (build/ is one) and inputs in its own folder, so the
# folder is resolved and the inputs go one level below it.
work=$(realpath -m "${EQUIV_DIR:-$BUILD/equiv/$level}")
mkdir -p "$work"
rm -rf "$work/in" "$work/job.yaml" "$work/eqcheck.log" "$work/report.json" "$work/result.txt"
mkdir -p "$work/in"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
    libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
for lib in $block_libs; do
    libs+=("$(realpath "$lib")")
done

# Netlist from the layout
if [[ $netlist == *.def ]]; then
    cat > "$work/netlist.tcl" <<EOF
source $repository/flow/common/kit.tcl
set_thread_count $threads
read_lef \$platform/lef/sg13g2_tech.lef
read_lef \$platform/lef/sg13g2_stdcell.lef
foreach macro \$sram_masters {
    read_lef \$kit/sg13g2_sram/lef/\$macro.lef
}
foreach lef {$block_lefs} {
    read_lef \$lef
}
read_def $netlist
write_verilog $work/$level.v
EOF
    "$LAYPNR" -exit "$work/netlist.tcl" > "$work/netlist.log" 2>&1 || { tail -20 "$work/netlist.log"; exit 1; }
    netlist=$work/$level.v
fi

# Reference
options=(--top "$level" -o "$work/in/ref.v" --findings "$work/in/ref.findings")
for lib in "${libs[@]}"; do
    options+=(--lib "$lib")
done
for port in $removed_ports; do
    options+=(--remove-port "$port")
done
"$GATESYN" ref "${options[@]}" "${rtl[@]}" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }
if grep -q '^stop' "$work/in/ref.findings"; then
    grep '^stop' "$work/in/ref.findings"
    exit 1
fi

# Netlist without the ports that the reference leaves out
# A removed output becomes a plain wire, so its tie cells stay connected.
python3 - "$netlist" "$work/in/net.v" $removed_ports <<'EOF'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
header_end = text.index(');') + 2
header, body = text[:header_end], text[header_end:]
start = header.index('(')
names = [name.strip() for name in header[start + 1:-2].split(',')]
kept = [name for name in names if name not in ports]
header = header[:start + 1] + ',\n    '.join(kept) + ');'
for port in ports:
    pattern = r'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;'
    body, count = re.subn(pattern, r'\1wire\g<2>' + port + ';', body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f'{source}: no output {port}')
open(target, 'w').write(header + body)
EOF

# Synthesis stages as hints
hints=""
if [ -d "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
    hints="hints: ['in/stages']"
else
    echo "equiv: no synthesis stages in $stages, the search runs without hints"
fi

# Job
quoted() {
    local list=() item
    for item in "$@"; do
        list+=("'$item'")
    done
    local IFS=,
    echo "[${list[*]}]"
}
constant_map=""
for constant in $constants; do
    constant_map+="${constant_map:+, }${constant%%=*}: ${constant#*=}"
done
clock_list=($clocks)
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: $(quoted "${libs[@]}")"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(quoted "${clock_list[@]}")"
    # Pulses and crossings between clocks are left to timing and sign-off.
    if [ ${#clock_list[@]} -gt 1 ]; then
        echo "control_rule: off"
    fi
    if [ -n "$constants" ]; then
        echo "constants: {$constant_map}"
    fi
    # Both designs start from the reset, held for reset_cycles ticks, instead of any power-up state.
    if [ -n "$reset" ]; then
        echo "reset: {${reset%%=*}: ${reset#*=}}"
        echo "reset_cycles: $reset_cycles"
    fi
    if [ -n "$hints" ]; then
        echo "$hints"
    fi
    echo "budget_wall_s: $wall"
    echo "threads: $threads"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Proof
cd "$work"
start=$(date +%s.%N)
status=0
"$EQCHECK" --config job.yaml > run.log 2>&1 || status=$?
seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
verdict=$(grep -o 'Verdict: [A-Z-]*' run.log | tail -1 || true)
echo "$level: exit $status, ${verdict:-no verdict}, $seconds s" | tee result.txt
if [ "$status" -ne 0 ]; then
    tail -20 run.log
    exit "$status"
fi
