#!/bin/bash
# ============================================================================
# signoff.sh
# Whole sign-off of both levels and the project's own checks
# ============================================================================
# The signoff command judges each level. The project's scripts cover the
# targets that it does not measure. Every step runs, and the script fails if
# any of them fails or cannot run.
set -uo pipefail
export TMPDIR=/tmp
threads=${THREADS:-8}
out=build/signoff_project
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
        tail -8 "$out/$1.log" | sed 's/^/      /'
    fi
}

step() {
    local name=$1
    shift
    "$@" > "$out/$name.log" 2>&1
    record "$name" $?
}

# ----------------------------------------------------------------------------
# Layouts and views
# ----------------------------------------------------------------------------
step slice_build    make slice_gds slice_views FLOW_THREADS=6
step cluster_build  make cluster_gds FLOW_THREADS=6

# ----------------------------------------------------------------------------
# Sign-off by level
# ----------------------------------------------------------------------------
step slice_signoff    signoff run signoff/wdec_slice.toml -j $threads
step cluster_signoff  signoff run signoff/wdec_cluster.toml -j $threads

# ----------------------------------------------------------------------------
# Floorplan, scan and cell shares
# ----------------------------------------------------------------------------
step slice_floorplan  env LEVEL=wdec_slice ODB=build/wdec_slice/final.odb \
    LIMITS=signoff/wdec_slice.limits.toml TOP_LAYER=M5 openroad -no_init -exit scripts/check_floorplan.tcl
step cluster_floorplan  env LEVEL=wdec_cluster ODB=build/wdec_cluster/final.odb \
    LIMITS=signoff/wdec_cluster.limits.toml TOP_LAYER=M7 openroad -no_init -exit scripts/check_floorplan.tcl
step slice_cells    env ODB=build/wdec_slice/final.odb openroad -no_init -exit scripts/cell_shares.tcl
step cluster_cells  env ODB=build/wdec_cluster/final.odb openroad -no_init -exit scripts/cell_shares.tcl
step scan_shift     make scan_shift
step xcheck         scripts/xcheck.sh
step bench          scripts/run_bench.sh $out/bench

# ----------------------------------------------------------------------------
# Flat timing and clock targets
# ----------------------------------------------------------------------------
step flat_timing  make flat_timing

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------
step idle_power  make idle_power

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
