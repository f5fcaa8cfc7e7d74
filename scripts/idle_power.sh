#!/bin/bash
# ============================================================================
# idle_power.sh
# Idle against full-load standard-cell power of the slice
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
started=$SECONDS

slice_odb=build/wdec_slice/final.odb
slice_spef=""
out=build/idle_power
placed=0
selftest=0
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
scope=power_bench/bench/dut/u_slice0

usage() {
    cat <<EOF
usage: scripts/idle_power.sh [--odb FILE] [--spef FILE] [--out DIR] [--placed] [--selftest]

  --odb FILE   slice database (default $slice_odb)
  --spef FILE  slice parasitics; without it a routed database is extracted
  --out DIR    work folder (default $out)
  --placed     let an unrouted database take placement parasitic estimates
  --selftest   run the negative cases, which must each fail
EOF
}

fail() {
    echo "idle_power: FAIL, $*"
    exit 1
}

while [ $# -gt 0 ]; do
    case $1 in
        --odb|--spef|--out)
            [ $# -ge 2 ] || fail "$1 needs a value"
            case $1 in
                --odb)  slice_odb=$2 ;;
                --spef) slice_spef=$2 ;;
                --out)  out=$2 ;;
            esac
            shift 2 ;;
        --placed)   placed=1; shift ;;
        --selftest) selftest=1; shift ;;
        -h|--help)  usage; exit 0 ;;
        *)          usage; fail "unknown option $1" ;;
    esac
done

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
for tool in openroad yosys verilator tclsh awk sha256sum timeout python3; do
    command -v $tool > /dev/null || fail "no $tool on PATH"
done
[ -d "$platform" ] || fail "no ASAP7 platform at $platform"
[ -f "$slice_odb" ] || fail "no slice database $slice_odb"
[ -z "$slice_spef" ] || [ -f "$slice_spef" ] || fail "no SPEF file $slice_spef"
shown_odb=$slice_odb
slice_odb=$(realpath "$slice_odb")
[ -z "$slice_spef" ] || slice_spef=$(realpath "$slice_spef")
mkdir -p "$out/logs"
out=$(realpath "$out")

# Runs a step with a time limit and its own log, and stops on any failure
step() {
    local name=$1 limit=$2
    shift 2
    timeout "$limit" "$@" > "$out/logs/$name.log" 2>&1
    local status=$?
    [ $status -eq 124 ] && fail "$name timed out after $limit s (see $out/logs/$name.log)"
    [ $status -eq 0 ] || fail "$name ended with status $status (see $out/logs/$name.log)"
}

# Figure printed by the bench, in ps
figure_ps() {
    local value
    value=$(grep -m1 "^FIGURE $2 " "$1" | awk '{print $3}')
    [[ "$value" =~ ^[0-9]+(\.[0-9]+)?$ ]] || return 1
    awk -v ns="$value" 'BEGIN { printf "%d\n", ns * 1000 + 0.5 }'
}

# Layout files and the power sessions run in the slice flow's environment
power_env=(PLATFORM_DIR="$platform" LEVEL=wdec_slice BUILD_DIR="$(dirname "$slice_odb")" THREADS=1
           ODB="$slice_odb" SDC="$PWD/constraints/wdec_slice_func.sdc")

# ============================================================================
# Activity and power of the two runs
# ============================================================================
measure() {

    # ------------------------------------------------------------------------
    # Netlist and parasitics
    # ------------------------------------------------------------------------
    # Extraction of a routed slice takes minutes, so it is kept while the
    # database, the given SPEF and the script stay the same.
    local prepare=$out/prepare
    mkdir -p "$prepare"
    local key
    key=$( (sha256sum "$slice_odb" scripts/idle_power_prepare.tcl flow/scripts/views.tcl
            [ -z "$slice_spef" ] || sha256sum "$slice_spef"; echo "placed $placed") | sha256sum)
    if [ "$(cat "$prepare/key" 2>/dev/null)" != "$key" ]; then
        rm -f "$prepare/key"
        if [ -n "$slice_spef" ]; then
            parasitics=given
        elif [ $placed -eq 1 ]; then
            parasitics=routed_or_placement
        else
            parasitics=extract
        fi
        step prepare 1800 env "${power_env[@]}" NETLIST="$prepare/wdec_slice.v" \
            SPEF_OUT="$prepare/wdec_slice.spef" PARASITICS=$parasitics \
            openroad -no_init -exit scripts/idle_power_prepare.tcl
        grep -q "^prepare: parasitics " "$out/logs/prepare.log" ||
            fail "prepare gave no parasitics line (see $out/logs/prepare.log)"
        grep "^prepare: parasitics " "$out/logs/prepare.log" | tail -1 | awk '{print $3}' > "$prepare/parasitics"
        echo "$key" > "$prepare/key"
    fi
    parasitics=$(cat "$prepare/parasitics")
    case $parasitics in
        extracted) spef=$prepare/wdec_slice.spef ;;
        given)     spef=$slice_spef ;;
        placement) spef="" ;;
        *)         fail "unknown parasitics '$parasitics' in $prepare/parasitics" ;;
    esac

    # ------------------------------------------------------------------------
    # Cell models
    # ------------------------------------------------------------------------
    # Yosys writes a functional model of every typical-corner cell. It leaves
    # out the clock gate, whose model is the project's own.
    local sim=$out/sim
    mkdir -p "$sim"
    local libraries=() vt group
    for vt in LVT RVT SLVT; do
        for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                     OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib \
                     SIMPLE_${vt}_TT_nldm_211120.lib.gz; do
            libraries+=("$platform/lib/NLDM/asap7sc7p5t_$group")
        done
    done
    local script=""
    for library in "${libraries[@]}"; do
        [ -f "$library" ] || fail "no Liberty file $library"
        script+="read_liberty -ignore_miss_func $library; "
    done
    step models 600 yosys -q -p "$script write_verilog -noattr $sim/asap7_cells.v"

    # ------------------------------------------------------------------------
    # Gate-level testbench
    # ------------------------------------------------------------------------
    # The slice netlist takes the place of the slice RTL in all eight slices.
    # The build takes about ten minutes and is kept while its inputs stay
    # the same.
    local rtl
    rtl=$(python3 scripts/design_files.py design.json files | tr ' ' '\n' | grep -v '^rtl/wdec_slice.sv$')
    [ -n "$rtl" ] || fail "no RTL file list from design.json"
    local sources=(tb/power_slice.vlt tb/models/*.sv tb/models/*.v "$sim/asap7_cells.v"
                   "$prepare/wdec_slice.v" $rtl tb/wdec_cluster_tb.sv tb/power_bench.sv)
    local flags=(--binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style
                 --timescale 1ns/1ps --x-initial unique --x-assign unique
                 --trace-vcd --top-module power_bench
                 -fno-dfg -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0")
    key=$( (sha256sum "${sources[@]}"; verilator --version; echo "${flags[*]}") | sha256sum)
    if [ "$(cat "$sim/key" 2>/dev/null)" != "$key" ] || [ ! -x "$sim/obj/power_bench" ]; then
        rm -rf "$sim/key" "$sim/obj"
        step build 3600 verilator "${flags[@]}" -Mdir "$sim/obj" -o power_bench "${sources[@]}"
        echo "$key" > "$sim/key"
    fi

    # ------------------------------------------------------------------------
    # Runs
    # ------------------------------------------------------------------------
    local test pids=()
    for test in workload idle; do
        rm -rf "${out:?}/$test"
        mkdir -p "$out/$test"
        ln -s "$PWD/tests" "$out/$test/tests"
        (cd "$out/$test" && timeout 900 "$sim/obj/power_bench" +test=$test +period_ns=0.909 \
            +verilator+rand+reset+2 > sim.log 2>&1; echo $? > sim.status) &
        pids+=($!)
    done
    wait "${pids[@]}"
    for test in workload idle; do
        local log=$out/$test/sim.log
        case $(cat "$out/$test/sim.status") in
            0)   ;;
            124) fail "gate-level $test run timed out (see $log)" ;;
            *)   fail "gate-level $test run ended with status $(cat "$out/$test/sim.status") (see $log)" ;;
        esac
        [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log" ||
            fail "gate-level $test run did not pass the bench (see $log)"
        [ -s "$out/$test/activity.vcd" ] || fail "no activity file from the $test run"
    done

    # ------------------------------------------------------------------------
    # Windows
    # ------------------------------------------------------------------------
    # The workload's steady window, and a window of the same length from the
    # start of the idle run's quiet stretch.
    local load_from load_to idle_from idle_end length
    load_from=$(figure_ps "$out/workload/sim.log" steady_start_ns) || fail "no steady_start_ns in the workload run"
    load_to=$(figure_ps "$out/workload/sim.log" steady_end_ns) || fail "no steady_end_ns in the workload run"
    idle_from=$(figure_ps "$out/idle/sim.log" idle_start_ns) || fail "no idle_start_ns in the idle run"
    idle_end=$(figure_ps "$out/idle/sim.log" idle_end_ns) || fail "no idle_end_ns in the idle run"
    length=$((load_to - load_from))
    [ $length -gt 0 ] || fail "empty workload window $load_from to $load_to ps"
    [ $((idle_from + length)) -le $idle_end ] ||
        fail "the idle stretch ($idle_from to $idle_end ps) is shorter than the workload window ($length ps)"
    echo "workload $load_from $load_to" > "$out/windows"
    echo "idle $idle_from $((idle_from + length))" >> "$out/windows"

    pids=()
    while read -r test from to; do
        (awk -v from="$from" -v to="$to" "$crop" "$out/$test/activity.vcd" > "$out/$test/window.vcd" \
            2> "$out/$test/crop.log"; echo $? > "$out/$test/crop.status") &
        pids+=($!)
    done < "$out/windows"
    wait "${pids[@]}"
    for test in workload idle; do
        [ "$(cat "$out/$test/crop.status")" = 0 ] ||
            fail "cutting the $test window failed: $(cat "$out/$test/crop.log")"
        rm -f "$out/$test/activity.vcd"
    done

    # ------------------------------------------------------------------------
    # Power
    # ------------------------------------------------------------------------
    power workload "$out/workload/window.vcd" "$scope" "$out/workload/reports" &
    pids=($!)
    power idle "$out/idle/window.vcd" "$scope" "$out/idle/reports" &
    pids+=($!)
    local pid status=0
    for pid in "${pids[@]}"; do
        wait "$pid" || status=1
    done
    [ $status -eq 0 ] || exit 1
}

# One power session on one activity window
power() {
    local name=$1 vcd=$2 vcd_scope=$3 reports=$4
    rm -rf "$reports"
    mkdir -p "$reports"
    step "power_$name" 1800 env "${power_env[@]}" PARASITICS=$([ -n "$spef" ] && echo spef || echo placement) \
        SPEF="$spef" VCD="$vcd" SCOPE="$vcd_scope" REPORTS="$reports" \
        openroad -no_init -exit scripts/idle_power.tcl
}

# ----------------------------------------------------------------------------
# Window cut
# ----------------------------------------------------------------------------
# Verilator's VCD cannot be switched off at a time, so the whole run is
# dumped and cut here: the values held at the window start, then every change
# up to its end. Times are in the dump's own unit, which must be 1 ps.
crop='
BEGIN { header = 1 }
header {
    print
    if ($1 == "$timescale" && $2 != "1ps") { print "timescale " $2 ", not 1ps" > "/dev/stderr"; exit 4 }
    if ($1 == "$enddefinitions") header = 0
    next
}
/^#/ {
    now = substr($1, 2) + 0
    if (!inside && now > from) {
        print "#" from
        for (code in value) print value[code]
        inside = 1
    }
    if (inside) {
        if (now > to) { print "#" to; reached = 1; exit }
        print
    }
    next
}
/^\$/ { next }
inside { print; next }
{
    kind = substr($0, 1, 1)
    if (kind == "b" || kind == "r") value[$2] = $0
    else if (kind != "") value[substr($0, 2)] = $0
}
END {
    if (header) { print "no VCD header" > "/dev/stderr"; exit 4 }
    if (!reached) { print "the dump ends before " to " ps" > "/dev/stderr"; exit 3 }
}'

# ============================================================================
# Negative cases
# ============================================================================
# Each case must fail for its own reason. The control case must pass, so that
# a judge that fails everything is seen.
fabricate() {
    local folder=$1 vcd=$2 pins=$3 sequential=$4 combinational=$5 clock=$6 macro=$7
    mkdir -p "$folder"
    printf "vcd         %s\nunannotated %s\n" "$vcd" $((pins - vcd)) > "$folder/annotation.txt"
    printf "pins  %s\nports 0\n" "$pins" > "$folder/pins.txt"
    python3 - "$folder/power.json" "$sequential" "$combinational" "$clock" "$macro" <<'EOF'
import json, sys
path, *values = sys.argv[1:]
groups = dict(zip(["Sequential", "Combinational", "Clock", "Macro"], map(float, values)))
if groups["Macro"] < 0:
    del groups["Macro"]
groups["Pad"] = 0.0
groups["Total"] = sum(groups.values())
report = {name: {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": value}
          for name, value in groups.items()}
json.dump(report, open(path, "w"), indent=2)
EOF
}

expect() {
    local name=$1 pattern=$2 idle=$3 workload=$4 result status
    result=$(tclsh scripts/idle_power_ratio.tcl "$idle" "$workload" 2>&1)
    status=$?
    if [ "$pattern" = pass ]; then
        if [ $status -eq 0 ]; then
            echo "selftest  $name: passed as it must"
            return 0
        fi
    elif [ $status -ne 0 ] && echo "$result" | grep -q "$pattern"; then
        echo "selftest  $name: failed as it must: $(echo "$result" | tail -1)"
        return 0
    fi
    echo "selftest  $name: WRONG OUTCOME (status $status)"
    echo "$result" | sed 's/^/    /'
    return 1
}

run_selftest() {
    local cases=$out/selftest wrong=0
    rm -rf "$cases"
    mkdir -p "$cases"

    # fabricated reports, power in W
    fabricate "$cases/control/idle"       1000 1000 1.0e-3 0.5e-3 0.0    2.0e-3
    fabricate "$cases/control/workload"   1000 1000 10e-3  20e-3  0.5e-3 4.0e-3
    fabricate "$cases/over/idle"          1000 1000 4.0e-3 1.0e-3 0.0    2.0e-3
    fabricate "$cases/over/workload"      1000 1000 10e-3  20e-3  0.5e-3 4.0e-3
    fabricate "$cases/share/idle"         100  1000 1.0e-3 0.5e-3 0.0    2.0e-3
    fabricate "$cases/share/workload"     1000 1000 10e-3  20e-3  0.5e-3 4.0e-3
    fabricate "$cases/no_macro/idle"      1000 1000 1.0e-3 0.5e-3 0.0    -1
    fabricate "$cases/no_macro/workload"  1000 1000 10e-3  20e-3  0.5e-3 4.0e-3
    mkdir -p "$cases/missing/idle"
    expect "control report at 4.9%"        pass                     "$cases/control/idle"  "$cases/control/workload"  || wrong=1
    expect "fabricated report at 16.4%"    "above 15%"              "$cases/over/idle"     "$cases/over/workload"     || wrong=1
    expect "10% of pins annotated"         "annotated 10.0%"        "$cases/share/idle"    "$cases/share/workload"    || wrong=1
    expect "report without the SRAM group" "no Macro group"         "$cases/no_macro/idle" "$cases/no_macro/workload" || wrong=1
    expect "missing report"                "no report"              "$cases/missing/idle"  "$cases/control/workload"  || wrong=1

    # real activity, swapped between the runs or read under a wrong scope
    if [ ! -s "$out/idle/window.vcd" ] || [ ! -s "$out/workload/window.vcd" ] || [ ! -f "$out/prepare/parasitics" ]; then
        echo "selftest: no activity windows in $out yet, measuring first"
        (measure) || fail "the measurement for the negative cases failed"
    fi
    parasitics=$(cat "$out/prepare/parasitics")
    case $parasitics in
        extracted) spef=$out/prepare/wdec_slice.spef ;;
        given)     spef=$slice_spef ;;
        *)         spef="" ;;
    esac
    power swapped_idle     "$out/workload/window.vcd" "$scope"                    "$cases/swapped/idle" &
    local first=$!
    power swapped_workload "$out/idle/window.vcd"     "$scope"                    "$cases/swapped/workload" &
    local second=$!
    wait $first || wrong=1
    wait $second || wrong=1
    power wrong_scope      "$out/idle/window.vcd"     "power_bench/bench/dut/u_slice9" "$cases/scope/idle" || wrong=1
    expect "activity files swapped"        "above 15%"              "$cases/swapped/idle"  "$cases/swapped/workload"  || wrong=1
    expect "activity under a wrong scope"  "VCD annotation\|annotated" "$cases/scope/idle" "$out/workload/reports"   || wrong=1

    echo "selftest run time $((SECONDS - started)) s"
    [ $wrong -eq 0 ] || fail "a negative case did not fail as it must"
    echo "idle_power: selftest pass"
}

if [ $selftest -eq 1 ]; then
    run_selftest
    exit 0
fi

# ============================================================================
# Verdict
# ============================================================================
measure
echo "database    $shown_odb"
case $parasitics in
    extracted) echo "parasitics  extracted from the routed database with the platform's rcx rules" ;;
    given)     echo "parasitics  $slice_spef" ;;
    placement) echo "parasitics  PLACEMENT ESTIMATE, the database is not routed: a development figure only" ;;
esac
echo "corner      typical cells (TT, 0.7 V, 25 C), activity of slice 0 in the cluster testbench"
while read -r test from to; do
    awk -v test="$test" -v from="$from" -v to="$to" \
        'BEGIN { printf "window      %-9s %9.1f to %9.1f ns\n", test, from / 1000, to / 1000 }'
done < "$out/windows"
tclsh scripts/idle_power_ratio.tcl "$out/idle/reports" "$out/workload/reports" | tee "$out/summary.txt"
status=${PIPESTATUS[0]}
echo "run time    $((SECONDS - started)) s"
exit "$status"
