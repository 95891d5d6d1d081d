#!/usr/bin/env bash
# Landing checks: run every step, count passes and failures, and exit non-zero on any failure.
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 15 "$log" | sed 's/^/    /'
    fi
}

# signoff's verdict line must be PARTIAL or better for a partial run
signoff_partial() {
    local log=$1
    shift
    signoff "$@" > "$log.signoff" 2>&1
    local status=$?
    cat "$log.signoff"
    [ $status -eq 0 ] || return 1
    tail -n 1 "$log.signoff" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

# tools that CI needs
need_tools() {
    local missing=0
    for tool in signoff verilator python3 make sha256sum; do
        if ! command -v "$tool" > /dev/null; then
            echo "missing tool: $tool"
            missing=1
        fi
    done
    return $missing
}

step tools need_tools

# reference model
step model python3 -m unittest discover -s model -p 'test_*.py'

# GDS merge: each cell once from its own layout, and a missing layout fails
step gds_merge "${PYTHON_EXE:-python3}" -m unittest discover -s tests -p 'test_gds_merge.py' -v

# hand-off scripts: SPEF corners, SDC budgets and manifest, each also on a bad input
step handoff_scripts python3 -m unittest discover -s tests -p 'test_handoff.py' -v

# hand-off timing check of every level's set, on a small set with a stand-in timer
step handoff_timing python3 -m unittest discover -s tests -p 'test_handoff_timing.py' -v

# channel-mask ECO scripts: the cone patch on a small netlist, and their failures on bad input
step eco_scripts "${PYTHON_EXE:-python3}" -m unittest discover -s tests -p 'test_eco_cones.py' -v

# sign-off: lock, design and the testbench on the RTL, with coverage and mutants
step bench_top signoff_partial "$out/bench_top" run signoff/fraser_roi.toml --only lock,design,bench,coverage,mutants --out "$out/so_bench_top"
step eco_sources make eco-sources
step eco_model python3 -m unittest discover -s build/eco/src/model -p 'test_*.py'
step bench_eco signoff_partial "$out/bench_eco" run signoff/fraser_roi_eco.toml --only lock,design,bench,coverage,mutants --out "$out/so_bench_eco"
step bench_partition signoff_partial "$out/bench_partition" run signoff/roi_partition.toml --only lock,design,bench,coverage,mutants --out "$out/so_bench_partition"

# clock-switch testbench and the four-state check after reset
step clock_switch env BUILD_DIR="$out/clock_switch" bash scripts/run_clk_switch.sh
step xcheck make xcheck

# a real wrap of the 16-bit period count, too long for sign-off's bench list
step period_wrap env BUILD_DIR="$out/period_wrap" bash scripts/run_period_wrap.sh

# both levels through global placement, with the partition's views at every corner, which the top reads
step place make place views
step floorplan_check make check
step placed_checks make placed-checks

# equivalence of the placed partition's netlist with the RTL
step equivalence make equiv-roi_partition

# early sign-off of both levels on their placed layouts
step early_partition signoff_partial "$out/early_partition" run signoff/roi_partition.toml --early build/roi_partition/place.def --out "$out/so_early_partition"
step early_top signoff_partial "$out/early_top" run signoff/fraser_roi.toml --early build/fraser_roi/place.def --out "$out/so_early_top"

echo
if [ $failed -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
