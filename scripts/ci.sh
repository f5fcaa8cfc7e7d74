#!/bin/bash
# ============================================================================
# ci.sh
# Checks run on every landing
# ============================================================================
# The function checks (four cores) run beside the slice flow (eight threads).
set -uo pipefail
export TMPDIR=/tmp
out=build/ci
mkdir -p $out
passed=0
failed=0

record() {
    if [ "$2" -eq 0 ]; then
        passed=$((passed + 1))
        echo "pass  $1"
    else
        failed=$((failed + 1))
        echo "FAIL  $1  (log: $out/$1.log)"
        tail -15 "$out/$1.log" | sed 's/^/      /'
    fi
}

step() {
    local name=$1
    shift
    "$@" > "$out/$name.log" 2>&1
    record "$name" $?
}

# ----------------------------------------------------------------------------
# Function, in the background
# ----------------------------------------------------------------------------
signoff run signoff/wdec_cluster.toml --only lock,design,bench,coverage,mutants \
    --out $out/signoff_function -j 4 > $out/function.log 2>&1 &
function_job=$!

# ----------------------------------------------------------------------------
# Model and four-state simulation
# ----------------------------------------------------------------------------
step model     python3 model/wdec_model.py --check
step xcheck    scripts/xcheck.sh

# ----------------------------------------------------------------------------
# Bench with the bitstream buffer's tail-read check, and the negative tests
# of that check and of the link-credit checks
# ----------------------------------------------------------------------------
step bench                  scripts/run_bench.sh $out/bench
step tail_check_selftest    scripts/tail_check_selftest.sh $out/tail_check_selftest
step credit_reset_selftest  scripts/credit_reset_selftest.sh $out/credit_reset_selftest

# ----------------------------------------------------------------------------
# Slice flow through global placement, and the floorplan check
# ----------------------------------------------------------------------------
step slice_place  make slice_place FLOW_THREADS=8
step slice_check  make slice_check_place
step slice_early  signoff run signoff/wdec_slice.toml --early build/wdec_slice/place.odb --out $out/slice_early -j 8

# The chains are stitched at placement, so they are shifted there, and the
# self-test breaks one to see the check fail.
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
step slice_scan_shift     scripts/scan_shift.sh --out $out/scan_shift wdec_slice build/wdec_slice/place.odb
step slice_scan_selftest  scripts/scan_shift.sh --selftest --out $out/scan_selftest wdec_slice build/wdec_slice/place.odb

# ----------------------------------------------------------------------------
# Cluster synthesis and its constraints
# ----------------------------------------------------------------------------
step cluster_synth  make cluster_synth
step cluster_early  signoff run signoff/wdec_cluster.toml --early build/wdec_cluster/synth.v --out $out/cluster_early -j 8

wait $function_job
record function $?

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
