#!/bin/bash
# ============================================================================
# signoff.sh
# Whole sign-off of both levels and the project's own checks
# ============================================================================
# The signoff command judges each level, and the project's scripts cover the
# targets that it does not measure. Every step runs, and the script fails if
# any of them fails or cannot run.
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

# Every make call must see six flow threads, because the count is part of
# each stage's stamp. Another count, from the environment or from an outer
# make, would have each check below rebuild the layouts beside the others.
export FLOW_THREADS=6
unset MAKEFLAGS MFLAGS

out=build/signoff_project
mkdir -p $out
rm -f $out/*.status $out/summary.txt

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
declare -A needs commands
steps=()

define() {
    steps+=("$1")
    needs[$1]=$2
    commands[$1]=$3
}

# Layouts and views
# The first build also takes the cluster through detailed placement, beside
# the slice's routing, since placement needs only the slice abstract.
define slice_build         ""             "make -j2 slice_gds slice_views cluster_detail FLOW_THREADS=6"
define cluster_build       slice_build    "make cluster_gds FLOW_THREADS=6"

# Sign-off by level
define slice_signoff       slice_build    "signoff run signoff/wdec_slice.toml -j 6"
define cluster_signoff     cluster_build  "signoff run signoff/wdec_cluster.toml -j 8"

# Floorplan, scan and cell shares
define slice_floorplan     slice_build    "env LEVEL=wdec_slice ODB=build/wdec_slice/final.odb \
    LIMITS=signoff/wdec_slice.limits.toml TOP_LAYER=M5 openroad -no_init -exit scripts/check_floorplan.tcl"
define cluster_floorplan   cluster_build  "env LEVEL=wdec_cluster ODB=build/wdec_cluster/final.odb \
    LIMITS=signoff/wdec_cluster.limits.toml TOP_LAYER=M7 openroad -no_init -exit scripts/check_floorplan.tcl"
define slice_cells         slice_build    "env ODB=build/wdec_slice/final.odb openroad -no_init -exit scripts/cell_shares.tcl"
define cluster_cells       cluster_build  "env ODB=build/wdec_cluster/final.odb openroad -no_init -exit scripts/cell_shares.tcl"
define slice_scan_shift    slice_build    "make slice_scan_shift"
define cluster_scan_shift  cluster_build  "make cluster_scan_shift"
define xcheck              ""             "scripts/xcheck.sh"
define bench               ""             "scripts/run_bench.sh $out/bench"

# Flat timing and clock targets
define flat_timing         cluster_build  "make flat_timing"

# Idle power
define idle_power          slice_build    "make idle_power"
define cluster_idle_power  cluster_build  "make cluster_idle_power"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
minutes() {
    printf '%d.%d' $(($1 / 60)) $(($1 % 60 * 10 / 60))
}

# One line of the table, failing when the step failed or left no result
result() {
    local name=$1 status seconds reason
    if [ ! -f "$out/$name.status" ]; then
        printf 'FAIL  %-20s %7s min  (no result, the step did not finish)\n' "$name" -
        return 1
    fi
    read -r status seconds reason < "$out/$name.status"
    if [ "$status" = 0 ]; then
        printf 'pass  %-20s %7s min\n' "$name" "$(minutes "$seconds")"
    else
        printf 'FAIL  %-20s %7s min  (%s)\n' "$name" "$(minutes "$seconds")" "${reason:-log: $out/$name.log}"
        return 1
    fi
}

# A step whose prerequisite failed is failed without being started, because
# its make call would otherwise rebuild that layout beside the other steps.
step() {
    local name=$1 begin=$SECONDS status=1 reason="" need report
    for need in ${needs[$name]}; do
        [ "$(cut -d' ' -f1 "$out/$need.status" 2>/dev/null)" = 0 ] || reason="not run, $need failed"
    done
    if [ -n "$reason" ]; then
        echo "$reason" > "$out/$name.log"
    else
        bash -c "${commands[$name]}" > "$out/$name.log" 2>&1
        status=$?
    fi
    echo "$status $((SECONDS - begin)) $reason" > "$out/$name.status"
    report=$(result "$name")
    [ "$status" = 0 ] || [ -n "$reason" ] || report+=$'\n'$(tail -8 "$out/$name.log" | sed 's/^/      /')
    echo "$report"
}

lane() {
    local name
    for name in "$@"; do
        step "$name"
    done
}

# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------
# About 14 threads run at once: the two flow stages of the first build (6
# each) beside xcheck and bench (2); then the cluster's flow stage (6), the
# slice sign-off (6) and the slice checks (2); then the cluster sign-off (8),
# cluster idle power (4), its scan shift (1) and the remaining checks (1).
# Two detailed routes (up to 24 GB each) never run at once, so that a
# sign-off run can go beside one.
lane xcheck bench &
rtl=$!
lane slice_build

pids=()
lane cluster_build &
pids+=($!)
lane slice_signoff &
pids+=($!)
wait $rtl
lane slice_floorplan slice_cells slice_scan_shift idle_power &
pids+=($!)
wait "${pids[@]}"

pids=()
lane cluster_signoff &
pids+=($!)
lane cluster_idle_power &
pids+=($!)
lane cluster_scan_shift &
pids+=($!)
lane cluster_floorplan cluster_cells flat_timing &
pids+=($!)
wait "${pids[@]}"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
passed=0
failed=0
for name in "${steps[@]}"; do
    if result "$name" >> $out/summary.txt; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
printf '      %-20s %7s min\n' total "$(minutes $SECONDS)" >> $out/summary.txt
echo "signoff: $passed passed, $failed failed" >> $out/summary.txt

echo
cat $out/summary.txt
[ "$failed" -eq 0 ]
