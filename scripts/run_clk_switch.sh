#!/usr/bin/env bash
# Build and run the clock-switch testbench in Verilator: run_clk_switch.sh [SEED]
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
rtl_root=${RTL_ROOT:-$root}
build=${BUILD_DIR:-$root/build/clk_switch}
seed=${1:-1}

if ! command -v verilator >/dev/null 2>&1; then
    echo "run_clk_switch: verilator not found on PATH" >&2
    exit 2
fi

# sources
sources=()
for folder in rtl/common rtl/partition rtl/top sim; do
    if [ -d "$rtl_root/$folder" ]; then
        while IFS= read -r file; do
            sources+=("$file")
        done < <(find "$rtl_root/$folder" -maxdepth 1 \( -name '*.sv' -o -name '*.v' \) | sort)
    fi
done
if [ "${#sources[@]}" -eq 0 ]; then
    echo "run_clk_switch: no design sources under $rtl_root" >&2
    exit 2
fi

# Packages must be read before the modules that import them.
ordered=()
for file in "${sources[@]}"; do
    case "$file" in *_pkg.sv) ordered+=("$file") ;; esac
done
for file in "${sources[@]}"; do
    case "$file" in *_pkg.sv) ;; *) ordered+=("$file") ;; esac
done

mkdir -p "$build"

# build
verilator --binary --timing -j 4 \
    --top-module clk_switch_tb \
    --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$build/obj" -o Vclk_switch_tb \
    "${ordered[@]}" \
    "$root"/tb/cells/sg13g2_*.v \
    "$root/tb/clk_switch_tb.sv" \
    > "$build/verilator.log" 2>&1 || {
        tail -n 40 "$build/verilator.log" >&2
        echo "run_clk_switch: build failed, see $build/verilator.log" >&2
        exit 1
    }

# run
log="$build/clk_switch.log"
status=0
"$build/obj/Vclk_switch_tb" +seed="$seed" > "$log" 2>&1 || status=$?
tail -n 16 "$log"
if [ "$status" -ne 0 ]; then
    echo "run_clk_switch: simulation exited with $status, see $log" >&2
    exit 1
fi
if ! grep -q '^PASS clk_switch_tb' "$log"; then
    echo "run_clk_switch: no pass line in $log" >&2
    exit 1
fi
