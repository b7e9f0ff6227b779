#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh                 Landing checks: model, bench, placed tile, early
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
failures=()

# Each check runs to the end; a missing tool or file fails it
check() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "--- $name: passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name: FAILED"
    fi
}

verdict() {
    local log=$1
    shift
    "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)' "$log"
}

mkdir -p build/ci

# ----------------------------------------------------------------------
# Reference model and documents
# ----------------------------------------------------------------------
check model python3 -m pytest -q model
check documents python3 tests/check_rst.py doc/*.rst
check checks python3 -m pytest -q tests/test_ir_checks.py tests/test_signoff_report.py tests/test_spef_stitch.py \
    tests/test_pass_through_buffers.py

# ----------------------------------------------------------------------
# Bench, mutants and coverage on the RTL, both levels
# ----------------------------------------------------------------------
check function_tile verdict build/ci/function_tile.log \
    signoff run signoff/agg_tile.toml --only lock,design,bench,mutants,coverage -j "$threads" \
    --out build/signoff/agg_tile.function
check function_cluster verdict build/ci/function_cluster.log \
    signoff run signoff/agg_cluster.toml --only lock,design,bench,mutants,coverage -j "$threads" \
    --out build/signoff/agg_cluster.function

# ----------------------------------------------------------------------
# Tile through global placement, floorplan targets, early sign-off
# ----------------------------------------------------------------------
check place_tile make place LEVEL=agg_tile THREADS="$threads"
check floorplan_tile make check_floorplan LEVEL=agg_tile
check early_tile verdict build/ci/early_tile.log \
    signoff run signoff/agg_tile.toml --early build/agg_tile/3_place.odb -j "$threads" \
    --out build/signoff/agg_tile.early

# ----------------------------------------------------------------------
# Cluster from its synthesized netlist
# ----------------------------------------------------------------------
# The tile's timing views come from its placed database here; the routed
# views belong to make signoff.
check synth_cluster make synth LEVEL=agg_cluster THREADS="$threads" ABSTRACT_FROM=3_place
check early_cluster verdict build/ci/early_cluster.log \
    signoff run signoff/agg_cluster.toml --early build/agg_cluster/1_synth.v -j "$threads" \
    --out build/signoff/agg_cluster.early

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
