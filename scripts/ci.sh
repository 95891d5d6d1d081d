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

# reference copy of release 1.1 for the comparison benches, and its failure on an unknown module
step reference_copy python3 -m unittest discover -s tests -p 'test_reference_copy.py' -v

# lock of the released configurations, whose sources no longer change
released_lock() {
    local config status=0
    for config in roi_partition fraser_roi fraser_roi_eco; do
        signoff_partial "$out/lock_$config" run signoff/$config.toml --only lock --out "$out/so_lock_$config" || status=1
    done
    return $status
}
step lock released_lock

# patched model of release 1.1
step eco_sources make eco-sources
step eco_model python3 -m unittest discover -s build/eco/src/model -p 'test_*.py'

# release 2.0: lock and design on its sources. Its testbenches, coverage and mutants ran on
# sources that no longer change, so they are left to make signoff, as the released levels' are.
step lp_sources make lp-sources lp-reference
step lock_top_lp signoff_partial "$out/lock_top_lp" run signoff/fraser_roi_lp.toml --only lock,design --out "$out/so_lock_top_lp"
step lock_partition_lp signoff_partial "$out/lock_partition_lp" run signoff/roi_partition_lp.toml --only lock,design --out "$out/so_lock_partition_lp"

# release 2.0's top against release 1.1's, cycle by cycle on random inputs
step compare_top make compare-top

# release 2.1: lock, design and the testbenches on its sources, with coverage and mutants. It is
# not cycle for cycle release 2.0, so it has no comparison bench.
step r21_sources make r21-sources r21-reference
step bench_top_r21 signoff_partial "$out/bench_top_r21" run signoff/fraser_roi_r21.toml --only lock,design,bench,coverage,mutants --out "$out/so_bench_top_r21"
step bench_partition_r21 signoff_partial "$out/bench_partition_r21" run signoff/roi_partition_r21.toml --only lock,design,bench,coverage,mutants --out "$out/so_bench_partition_r21"

# release 2.1's model and the expected outputs written from it, and the repair bench's runs of the
# repaired faults on release 2.0's RTL, where every one must fail
step r21_model python3 -m unittest discover -s build/r21/src/model -p 'test_*.py'
step r21_expected make r21-expected-check
step repair_bench_r20 env RTL_ROOT=build/lp/src EXPECT=fail BUILD_DIR="$out/repair_bench_r20" \
    TESTS="coinc_time relock relock_judge lock_in_step round_start order_error irq_presetn" bash scripts/run_repair_bench.sh

# clock-switch testbench and the four-state check after reset, on the released and release 2.0's sources
step clock_switch env BUILD_DIR="$out/clock_switch" bash scripts/run_clk_switch.sh
step xcheck make xcheck
step xcheck_lp make xcheck-lp

# a real wrap of the 16-bit period count, too long for sign-off's bench list, on release 2.0's RTL
step period_wrap env BUILD_DIR="$out/period_wrap" RTL_ROOT="$PWD/build/lp/src" bash scripts/run_period_wrap.sh

# released levels through global placement, with the partition's views at every corner, which the
# top reads; the views come from the routed partition, so both levels run their whole flow
step place make place views
step floorplan_check make check
step placed_checks make placed-checks

# release 2.0's levels through global placement. The top reads the partition's views from its scan
# stage, since a placed partition has no chains yet and its views no arcs to the scan outputs.
step place_lp make VIEW_STAGE=scan place-lp views-roi_partition_lp
step floorplan_check_lp make VIEW_STAGE=scan check-lp
step placed_checks_lp make VIEW_STAGE=scan placed-checks-lp

# equivalence of the placed respin partition's netlist with its RTL
step equivalence make VIEW_STAGE=scan equiv-roi_partition_lp

# release 2.1's levels through global placement, the same way, and its placed partition's equivalence
step place_r21 make VIEW_STAGE=scan place-r21 views-roi_partition_r21
step floorplan_check_r21 make VIEW_STAGE=scan check-r21
step placed_checks_r21 make VIEW_STAGE=scan placed-checks-r21
step equivalence_r21 make VIEW_STAGE=scan equiv-roi_partition_r21

# early sign-off of every level on its placed layout
step early_partition signoff_partial "$out/early_partition" run signoff/roi_partition.toml --early build/roi_partition/place.def --out "$out/so_early_partition"
step early_top signoff_partial "$out/early_top" run signoff/fraser_roi.toml --early build/fraser_roi/place.def --out "$out/so_early_top"
step early_partition_lp signoff_partial "$out/early_partition_lp" run signoff/roi_partition_lp.toml --early build/roi_partition_lp/place.def --out "$out/so_early_partition_lp"
step early_top_lp signoff_partial "$out/early_top_lp" run signoff/fraser_roi_lp.toml --early build/fraser_roi_lp/place.def --out "$out/so_early_top_lp"
step early_partition_r21 signoff_partial "$out/early_partition_r21" run signoff/roi_partition_r21.toml --early build/roi_partition_r21/place.def --out "$out/so_early_partition_r21"
step early_top_r21 signoff_partial "$out/early_top_r21" run signoff/fraser_roi_r21.toml --early build/fraser_roi_r21/place.def --out "$out/so_early_top_r21"

echo
if [ $failed -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
