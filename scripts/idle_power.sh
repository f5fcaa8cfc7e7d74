#!/bin/bash
# ============================================================================
# idle_power.sh
# Idle against full-load standard-cell power, slice or cluster
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
started=$SECONDS

slice_odb=build/wdec_slice/final.odb
slice_spef=""
slice_lib=""
cluster_odb=build/wdec_cluster/final.odb
cluster_spef=""
out=""
placed=0
selftest=0
cluster=0
jobs=4
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
scope=power_bench/bench/dut/u_slice0
cluster_scope=power_bench/bench/dut

usage() {
    cat <<EOF
usage: scripts/idle_power.sh [--cluster] [--odb FILE] [--spef FILE] [--cluster-odb FILE]
                             [--cluster-spef FILE] [--slice-lib FILE] [--jobs N] [--out DIR]
                             [--placed] [--selftest]

  --cluster            every slice instance and the spine, all at gate level,
                       instead of slice 0 alone
  --odb FILE           slice database (default $slice_odb)
  --spef FILE          slice parasitics; without it a routed database is extracted
  --cluster-odb FILE   cluster database (default $cluster_odb)
  --cluster-spef FILE  cluster parasitics; without it a routed database is extracted
  --slice-lib FILE     slice typical timing model for the cluster
                       (default views/wdec_slice_typical.lib beside the slice database)
  --jobs N             power sessions at a time in the cluster mode (default $jobs)
  --out DIR            work folder (default build/idle_power, or build/cluster_idle_power)
  --placed             let an unrouted database take placement parasitic estimates
  --selftest           run the negative cases, which must each fail
EOF
}

fail() {
    echo "idle_power: FAIL, $*"
    exit 1
}

while [ $# -gt 0 ]; do
    case $1 in
        --odb|--spef|--out|--cluster-odb|--cluster-spef|--slice-lib|--jobs)
            [ $# -ge 2 ] || fail "$1 needs a value"
            case $1 in
                --odb)          slice_odb=$2 ;;
                --spef)         slice_spef=$2 ;;
                --out)          out=$2 ;;
                --cluster-odb)  cluster_odb=$2 ;;
                --cluster-spef) cluster_spef=$2 ;;
                --slice-lib)    slice_lib=$2 ;;
                --jobs)         jobs=$2 ;;
            esac
            shift 2 ;;
        --cluster)  cluster=1; shift ;;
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
[[ "$jobs" =~ ^[1-9][0-9]*$ ]] || fail "--jobs takes a count, not '$jobs'"
shown_odb=$slice_odb
slice_odb=$(realpath "$slice_odb")
[ -z "$slice_spef" ] || slice_spef=$(realpath "$slice_spef")
if [ $cluster -eq 1 ]; then
    [ -n "$out" ] || out=build/cluster_idle_power
    [ -n "$slice_lib" ] || slice_lib=$(dirname "$slice_odb")/views/wdec_slice_typical.lib
    [ -f "$cluster_odb" ] || fail "no cluster database $cluster_odb"
    [ -z "$cluster_spef" ] || [ -f "$cluster_spef" ] || fail "no SPEF file $cluster_spef"
    [ -f "$slice_lib" ] || fail "no slice timing model $slice_lib"
    shown_cluster_odb=$cluster_odb
    cluster_odb=$(realpath "$cluster_odb")
    [ -z "$cluster_spef" ] || cluster_spef=$(realpath "$cluster_spef")
    slice_lib=$(realpath "$slice_lib")
else
    [ -n "$out" ] || out=build/idle_power
fi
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

# Layout files and the power sessions run in each level's flow environment
power_env=(PLATFORM_DIR="$platform" LEVEL=wdec_slice BUILD_DIR="$(dirname "$slice_odb")" THREADS=1
           ODB="$slice_odb" SDC="$PWD/constraints/wdec_slice_func.sdc" CLOCK_PORT=clk)
if [ $cluster -eq 1 ]; then
    cluster_env=(PLATFORM_DIR="$platform" LEVEL=wdec_cluster BUILD_DIR="$(dirname "$cluster_odb")" THREADS=1
                 ODB="$cluster_odb" SDC="$PWD/constraints/wdec_cluster_func.sdc" CLOCK_PORT=core_clk
                 SLICE_LIB_TYPICAL="$slice_lib")
fi

# Simulation netlist and parasitics of one layout. Extraction of a routed
# layout takes minutes, so the result is kept while the database, the given
# SPEF and the script stay the same.
prepare() {
    local level=$1 folder=$2 odb=$3 given=$4
    shift 4
    mkdir -p "$folder"
    local key parasitics
    key=$( (sha256sum "$odb" scripts/idle_power_prepare.tcl flow/scripts/views.tcl
            [ -z "$given" ] || sha256sum "$given"; echo "placed $placed") | sha256sum)
    [ "$(cat "$folder/key" 2>/dev/null)" = "$key" ] && return 0
    rm -f "$folder/key"
    if [ -n "$given" ]; then
        parasitics=given
    elif [ $placed -eq 1 ]; then
        parasitics=routed_or_placement
    else
        parasitics=extract
    fi
    step "prepare_$level" 3600 env "$@" NETLIST="$folder/$level.v" \
        SPEF_OUT="$folder/$level.spef" PARASITICS=$parasitics \
        openroad -no_init -exit scripts/idle_power_prepare.tcl
    grep -q "^prepare: parasitics " "$out/logs/prepare_$level.log" ||
        fail "prepare gave no parasitics line (see $out/logs/prepare_$level.log)"
    grep "^prepare: parasitics " "$out/logs/prepare_$level.log" | tail -1 | awk '{print $3}' > "$folder/parasitics"
    echo "$key" > "$folder/key"
}

# Parasitics file that a prepared layout takes, empty for placement estimates
parasitics_file() {
    local folder=$1 level=$2 given=$3
    case $(cat "$folder/parasitics" 2>/dev/null) in
        extracted) echo "$folder/$level.spef" ;;
        given)     echo "$given" ;;
        placement) echo "" ;;
        *)         return 1 ;;
    esac
}

# ============================================================================
# Activity and power of the two runs
# ============================================================================
measure() {

    # ------------------------------------------------------------------------
    # Netlists and parasitics
    # ------------------------------------------------------------------------
    local prepare=$out/prepare prepare_cluster=$out/prepare_cluster
    if [ $cluster -eq 1 ]; then
        prepare wdec_cluster "$prepare_cluster" "$cluster_odb" "$cluster_spef" "${cluster_env[@]}" &
        local cluster_pid=$!
        (prepare wdec_slice "$prepare" "$slice_odb" "$slice_spef" "${power_env[@]}") || exit 1
        wait $cluster_pid || exit 1
        parasitics_cluster=$(cat "$prepare_cluster/parasitics")
        spef_cluster=$(parasitics_file "$prepare_cluster" wdec_cluster "$cluster_spef") ||
            fail "unknown parasitics '$parasitics_cluster' in $prepare_cluster/parasitics"
    else
        prepare wdec_slice "$prepare" "$slice_odb" "$slice_spef" "${power_env[@]}"
    fi
    parasitics=$(cat "$prepare/parasitics")
    spef=$(parasitics_file "$prepare" wdec_slice "$slice_spef") ||
        fail "unknown parasitics '$parasitics' in $prepare/parasitics"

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

    # The slice's tree uses other clock gate sizes and flavours (ICGx2 SLVT,
    # and the flavour swaps of the routed repair), each given the project
    # model's behaviour under its own name.
    local netlists=("$prepare/wdec_slice.v")
    [ $cluster -eq 1 ] && netlists+=("$prepare_cluster/wdec_cluster.v")
    local gates
    gates=$(grep -ho '^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' "${netlists[@]}" | tr -d ' ' | sort -u |
            grep -vx ICGx1_ASAP7_75t_L)
    : > "$sim/clock_gates.v"
    for gate in $gates; do
        sed "s/^module ICGx1_ASAP7_75t_L /module $gate /" tb/models/ICGx1_ASAP7_75t_L.v >> "$sim/clock_gates.v"
    done
    grep -c "^module ICG" "$sim/clock_gates.v" > /dev/null || [ -z "$gates" ] ||
        fail "no clock gate model written for $gates"

    # ------------------------------------------------------------------------
    # Gate-level testbench
    # ------------------------------------------------------------------------
    # The slice netlist takes the place of the slice RTL in all eight slices.
    # In the cluster mode the cluster netlist takes the place of the spine and
    # top RTL too, and every cell pin below the cluster is traced. The build
    # is kept while its inputs stay the same.
    local sources build_jobs=2
    if [ $cluster -eq 1 ]; then
        printf '%s\n' '`verilator_config' 'tracing_off -scope "power_bench.*"' \
            'tracing_on  -scope "power_bench.bench.dut*"' > "$sim/power_cluster.vlt"
        sources=("$sim/power_cluster.vlt" tb/models/*.sv tb/models/*.v "$sim/asap7_cells.v" "$sim/clock_gates.v"
                 "$prepare/wdec_slice.v" "$prepare_cluster/wdec_cluster.v" tb/wdec_cluster_tb.sv tb/power_bench.sv)
        build_jobs=$jobs
    else
        local rtl
        rtl=$(python3 scripts/design_files.py design.json files | tr ' ' '\n' | grep -v '^rtl/wdec_slice.sv$')
        [ -n "$rtl" ] || fail "no RTL file list from design.json"
        sources=(tb/power_slice.vlt tb/models/*.sv tb/models/*.v "$sim/asap7_cells.v" "$sim/clock_gates.v"
                 "$prepare/wdec_slice.v" $rtl tb/wdec_cluster_tb.sv tb/power_bench.sv)
    fi
    local key
    local flags=(--binary --timing -j $build_jobs --threads 1 -Wno-fatal -Wno-lint -Wno-style
                 --timescale 1ns/1ps --x-initial unique --x-assign unique
                 --trace-vcd --top-module power_bench
                 -fno-dfg -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0")
    key=$( (sha256sum "${sources[@]}"; verilator --version; echo "${flags[*]}") | sha256sum)
    if [ "$(cat "$sim/key" 2>/dev/null)" != "$key" ] || [ ! -x "$sim/obj/power_bench" ]; then
        rm -rf "$sim/key" "$sim/obj"
        if [ $cluster -eq 1 ]; then
            # The cluster's front end holds about 11 GB until it ends. With
            # --binary it starts the C++ compile while still holding it, so
            # the two run one after the other here.
            step build 3600 verilator --cc --exe --main "${flags[@]:1}" -Mdir "$sim/obj" -o power_bench "${sources[@]}"
            step compile 3600 make -C "$sim/obj" -f Vpower_bench.mk -j $build_jobs OPT_FAST=-O0 OPT_SLOW=-O0
        else
            step build 3600 verilator "${flags[@]}" -Mdir "$sim/obj" -o power_bench "${sources[@]}"
        fi
        echo "$key" > "$sim/key"
    fi

    # ------------------------------------------------------------------------
    # Runs
    # ------------------------------------------------------------------------
    local test pids=() limit=$((cluster ? 1800 : 900))
    for test in workload idle; do
        rm -rf "${out:?}/$test"
        mkdir -p "$out/$test"
        ln -s "$PWD/tests" "$out/$test/tests"
        (cd "$out/$test" && timeout $limit "$sim/obj/power_bench" +test=$test +period_ns=0.909 \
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

    if [ $cluster -eq 1 ]; then
        cluster_power
        return
    fi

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

# ============================================================================
# Cluster windows and power
# ============================================================================
# Each run's dump is cut to its window and split into one file per slice
# instance and one for the spine, so that each power session reads its own
# part. The spine's file keeps the slice ports, because they are pins of the
# slice instances in the cluster database.
cluster_power() {
    local slices ports
    slices=$(awk '$1 == "wdec_slice" { print $2 }' "$out/prepare_cluster/wdec_cluster.v" | tr '\n' ' ')
    [ -n "$slices" ] || fail "no wdec_slice instance in $out/prepare_cluster/wdec_cluster.v"
    ports=$(sed -n '/^module wdec_slice (/,/);/p' "$out/prepare/wdec_slice.v" |
            sed 's/^module wdec_slice (//; s/[,);]/ /g' | tr -s ' \n' '  ')
    [ -n "$ports" ] || fail "no port list in $out/prepare/wdec_slice.v"
    echo "$slices" > "$out/slices"

    local test from to pids=()
    while read -r test from to; do
        rm -rf "${out:?}/$test/parts"
        mkdir -p "$out/$test/parts"
        (awk -v from="$from" -v to="$to" -v folder="$out/$test/parts" -v slices="$slices" -v ports="$ports" \
            "$split" "$out/$test/activity.vcd" 2> "$out/$test/crop.log"; echo $? > "$out/$test/crop.status") &
        pids+=($!)
    done < "$out/windows"
    wait "${pids[@]}"
    local part
    for test in workload idle; do
        [ "$(cat "$out/$test/crop.status")" = 0 ] ||
            fail "cutting the $test window failed: $(cat "$out/$test/crop.log")"
        rm -f "$out/$test/activity.vcd"
    done

    local running=0 status=0
    for test in workload idle; do
        rm -rf "${out:?}/$test/reports"
        for part in spine $slices; do
            if [ $part = spine ]; then
                power "${test}_spine" "$out/$test/parts/spine.vcd" "$cluster_scope" \
                    "$out/$test/reports/spine" wdec_cluster &
            else
                power "${test}_$part" "$out/$test/parts/$part.vcd" "$cluster_scope/$part" \
                    "$out/$test/reports/$part" &
            fi
            running=$((running + 1))
            if [ $running -ge $jobs ]; then
                wait -n || status=1
                running=$((running - 1))
            fi
        done
    done
    while [ $running -gt 0 ]; do
        wait -n || status=1
        running=$((running - 1))
    done
    [ $status -eq 0 ] || exit 1
}

# One power session on one activity window, of a slice or of the cluster
power() {
    local name=$1 vcd=$2 vcd_scope=$3 reports=$4 level=${5:-wdec_slice}
    local environment=("${power_env[@]}") parasitics_given=$spef
    if [ "$level" = wdec_cluster ]; then
        environment=("${cluster_env[@]}")
        parasitics_given=$spef_cluster
    fi
    rm -rf "$reports"
    mkdir -p "$reports"
    step "power_$name" 1800 env "${environment[@]}" \
        PARASITICS=$([ -n "$parasitics_given" ] && echo spef || echo placement) \
        SPEF="$parasitics_given" VCD="$vcd" SCOPE="$vcd_scope" REPORTS="$reports" \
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

# ----------------------------------------------------------------------------
# Window cut and split by part
# ----------------------------------------------------------------------------
# The same cut as above, writing one file per part into folder: spine.vcd
# and one per slice instance. A variable below a slice instance goes to that
# slice, and a port of the instance to the spine as well. Everything else
# below the cluster goes to the spine. A scope is written into a part's file
# only when the part has a variable in it, and one code may serve several
# parts, because the simulator gives a net and the port on it one code.
split='
function emit(part,   level, close_level) {
    for (level = 1; level <= depth; level++)
        if (level > opened[part] || opened_id[part, level] != scope_id[level]) break
    for (close_level = opened[part]; close_level >= level; close_level--) print "$upscope $end" > file[part]
    for (; level <= depth; level++) {
        print scope_line[level] > file[part]
        opened_id[part, level] = scope_id[level]
    }
    opened[part] = depth
    print > file[part]
    variables[part]++
    if (!(code in first)) {
        first[code] = file[part]
    } else if (first[code] != file[part] && !((code, part) in member)) {
        member[code, part] = 1
        more[code] = more[code] " " part
    }
}
function write_all(text,   part) {
    for (part = 0; part <= slice_count; part++) print text > file[part]
}
BEGIN {
    header = 1
    slice_count = split(slices, slice_name, " ")
    for (part = 1; part <= slice_count; part++) slice_part[slice_name[part]] = part
    port_count = split(ports, port_name, " ")
    for (part = 1; part <= port_count; part++) is_port[port_name[part]] = 1
    file[0] = folder "/spine.vcd"
    for (part = 1; part <= slice_count; part++) file[part] = folder "/" slice_name[part] ".vcd"
}
header {
    if ($1 == "$timescale" && $2 != "1ps") { print "timescale " $2 ", not 1ps" > "/dev/stderr"; exit 4 }
    if ($1 == "$scope") {
        depth++
        scope_name[depth] = $3
        scope_line[depth] = $0
        scope_id[depth] = ++scopes
    } else if ($1 == "$upscope") {
        depth--
    } else if ($1 == "$var") {
        code = $4
        if (depth >= 4 && (scope_name[4] in slice_part)) {
            emit(slice_part[scope_name[4]])
            if (depth == 4 && ($5 in is_port)) emit(0)
        } else if (depth >= 3) {
            emit(0)
        }
    } else if ($1 == "$enddefinitions") {
        for (part = 0; part <= slice_count; part++)
            for (level = opened[part]; level >= 1; level--) print "$upscope $end" > file[part]
        write_all($0)
        header = 0
    } else {
        write_all($0)
    }
    next
}
/^#/ {
    now = substr($1, 2) + 0
    if (!inside && now > from) {
        write_all("#" from)
        for (code in value) {
            print value[code] > first[code]
            if (code in more) {
                count = split(more[code], list, " ")
                for (part = 1; part <= count; part++) print value[code] > file[list[part]]
            }
        }
        inside = 1
    }
    if (inside) {
        if (now > to) { write_all("#" to); reached = 1; exit }
        write_all($0)
    }
    next
}
/^\$/ { next }
{
    kind = substr($0, 1, 1)
    if (kind == "b" || kind == "r") code = $2
    else if (kind != "") code = substr($0, 2)
    else next
    if (!(code in first)) next
    if (!inside) { value[code] = $0; next }
    print > first[code]
    if (code in more) {
        count = split(more[code], list, " ")
        for (part = 1; part <= count; part++) print > file[list[part]]
    }
}
END {
    if (header) { print "no VCD header" > "/dev/stderr"; exit 4 }
    if (!reached) { print "the dump ends before " to " ps" > "/dev/stderr"; exit 3 }
    for (part = 0; part <= slice_count; part++)
        if (!variables[part]) { print "no variable for " file[part] > "/dev/stderr"; exit 5 }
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

# The verdict on report folders: IDLE WORKLOAD, or --cluster IDLE WORKLOAD
expect() {
    local name=$1 pattern=$2 result status
    shift 2
    result=$(tclsh scripts/idle_power_ratio.tcl "$@" 2>&1)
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

# A power session that must stop, with the pattern in its log
expect_stop() {
    local name=$1 pattern=$2 log=$3
    shift 3
    if ("$@") > /dev/null 2>&1; then
        echo "selftest  $name: WRONG OUTCOME (the session passed)"
        return 1
    fi
    if grep -q "$pattern" "$log"; then
        echo "selftest  $name: failed as it must: $(grep -m1 "$pattern" "$log")"
        return 0
    fi
    echo "selftest  $name: WRONG OUTCOME (stopped for another reason, see $log)"
    return 1
}

# First half of a SPEF file by nets, standing for the parasitics of another
# layout that names only some of the nets
half_spef() {
    local nets
    nets=$(grep -c '^\*D_NET' "$1")
    [ "$nets" -gt 1 ] || return 1
    awk -v keep=$((nets / 2)) '/^\*D_NET/ && ++count > keep { exit } { print }' "$1" > "$2"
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

    # parasitics of another layout
    if [ -n "$spef" ] && half_spef "$spef" "$cases/half.spef"; then
        expect_stop "parasitics of another layout" "does not match" "$out/logs/power_half_spef.log" \
            eval 'spef=$cases/half.spef; power half_spef "$out/idle/window.vcd" "$scope" "$cases/half_spef"' || wrong=1
    else
        echo "selftest  parasitics of another layout: WRONG OUTCOME (no SPEF file to cut, the case cannot run)"
        wrong=1
    fi

    echo "selftest run time $((SECONDS - started)) s"
    [ $wrong -eq 0 ] || fail "a negative case did not fail as it must"
    echo "idle_power: selftest pass"
}

# ----------------------------------------------------------------------------
# Cluster cases
# ----------------------------------------------------------------------------
# Eight slice folders and a spine folder per run, as cluster_power writes
# them. Each slice idles at 4.9% of its full load in every case.
fabricate_cluster() {
    local folder=$1 test slice
    for test in idle workload; do
        mkdir -p "$folder/$test/spine"
        printf 'u_slice%d\n' 0 1 2 3 4 5 6 7 > "$folder/$test/spine/slices.txt"
        for slice in 0 1 2 3 4 5 6 7; do
            if [ $test = idle ]; then
                fabricate "$folder/idle/u_slice$slice"     1000 1000 1.0e-3 0.5e-3 0.0    2.0e-3
            else
                fabricate "$folder/workload/u_slice$slice" 1000 1000 10e-3  20e-3  0.5e-3 4.0e-3
            fi
        done
    done
    fabricate "$folder/idle/spine"     1000 1000 0.2e-3 0.1e-3 0.1e-3 0.0
    fabricate "$folder/workload/spine" 1000 1000 4.0e-3 3.0e-3 1.0e-3 0.0
}

run_cluster_selftest() {
    local cases=$out/selftest wrong=0
    rm -rf "$cases"
    mkdir -p "$cases"

    # fabricated reports, power in W
    fabricate_cluster "$cases/control"
    fabricate_cluster "$cases/spine_over"
    fabricate "$cases/spine_over/idle/spine"     1000 1000 20e-3 15e-3 5.0e-3 0.0
    fabricate "$cases/spine_over/workload/spine" 1000 1000 20e-3 15e-3 5.0e-3 0.0
    fabricate_cluster "$cases/missing"
    rm -rf "$cases/missing/idle/u_slice5"
    fabricate_cluster "$cases/extra"
    fabricate "$cases/extra/idle/u_slice8"     1000 1000 1.0e-3 0.5e-3 0.0    2.0e-3
    fabricate "$cases/extra/workload/u_slice8" 1000 1000 10e-3  20e-3  0.5e-3 4.0e-3
    fabricate_cluster "$cases/no_list"
    rm -f "$cases/no_list/idle/spine/slices.txt"
    expect "control cluster at 4.9%"          pass        --cluster "$cases/control/idle"    "$cases/control/workload"    || wrong=1
    expect "slices at 4.9%, spine at 100%"    "above 15%" --cluster "$cases/spine_over/idle" "$cases/spine_over/workload" || wrong=1
    expect "one slice without a report"       "no report" --cluster "$cases/missing/idle"    "$cases/missing/workload"    || wrong=1
    expect "a slice that the cluster lacks"   "neither the spine nor a slice" \
                                                          --cluster "$cases/extra/idle"      "$cases/extra/workload"      || wrong=1
    expect "no list of slice instances"       "no report" --cluster "$cases/no_list/idle"    "$cases/no_list/workload"    || wrong=1

    # real reports swapped between the runs, the spine's activity read under
    # a slice's scope, and the cluster's parasitics cut in half
    if [ ! -f "$out/idle/reports/spine/power.json" ] || [ ! -f "$out/workload/reports/spine/power.json" ] ||
       [ ! -s "$out/idle/parts/spine.vcd" ] || [ ! -f "$out/prepare_cluster/parasitics" ]; then
        echo "selftest: no cluster reports in $out yet, measuring first"
        (measure) || fail "the measurement for the negative cases failed"
    fi
    spef=$(parasitics_file "$out/prepare" wdec_slice "$slice_spef") || fail "no prepared slice in $out/prepare"
    spef_cluster=$(parasitics_file "$out/prepare_cluster" wdec_cluster "$cluster_spef") ||
        fail "no prepared cluster in $out/prepare_cluster"
    expect "reports swapped between the runs" "above 15%" --cluster "$out/workload/reports" "$out/idle/reports" || wrong=1

    mkdir -p "$cases/scope"
    cp -r "$out/idle/reports" "$cases/scope/idle"
    power wrong_scope "$out/idle/parts/spine.vcd" "$cluster_scope/u_slice0" "$cases/scope/idle/spine" wdec_cluster || wrong=1
    cp "$out/idle/reports/spine/slices.txt" "$cases/scope/idle/spine/"
    expect "spine activity under a slice's scope" "annotated" --cluster "$cases/scope/idle" "$out/workload/reports" || wrong=1

    if [ -n "$spef_cluster" ] && half_spef "$spef_cluster" "$cases/half.spef"; then
        expect_stop "cluster parasitics of another layout" "does not match" "$out/logs/power_half_spef.log" \
            eval 'spef_cluster=$cases/half.spef
                  power half_spef "$out/idle/parts/spine.vcd" "$cluster_scope" "$cases/half_spef" wdec_cluster' || wrong=1
    else
        echo "selftest  cluster parasitics of another layout: WRONG OUTCOME (no SPEF file to cut, the case cannot run)"
        wrong=1
    fi

    echo "selftest run time $((SECONDS - started)) s"
    [ $wrong -eq 0 ] || fail "a negative case did not fail as it must"
    echo "idle_power: cluster selftest pass"
}

if [ $selftest -eq 1 ]; then
    if [ $cluster -eq 1 ]; then
        run_cluster_selftest
    else
        run_selftest
    fi
    exit 0
fi

# ============================================================================
# Verdict
# ============================================================================
measure
if [ $cluster -eq 1 ]; then
    echo "databases   slice $shown_odb, cluster $shown_cluster_odb"
    echo "slice model $slice_lib"
    for level in slice cluster; do
        state=$parasitics given=$slice_spef
        [ $level = cluster ] && state=$parasitics_cluster given=$cluster_spef
        case $state in
            extracted) echo "parasitics  $level extracted from the routed database with the platform's rcx rules" ;;
            given)     echo "parasitics  $level $given" ;;
            placement) echo "parasitics  $level PLACEMENT ESTIMATE, the database is not routed: a development figure only" ;;
        esac
    done
    echo "corner      typical cells (TT, 0.7 V, 25 C)"
    echo "activity    every slice instance ($(cat "$out/slices"| wc -w)) and the spine, all at gate level in the cluster testbench"
    while read -r test from to; do
        awk -v test="$test" -v from="$from" -v to="$to" \
            'BEGIN { printf "window      %-9s %9.1f to %9.1f ns\n", test, from / 1000, to / 1000 }'
    done < "$out/windows"
    tclsh scripts/idle_power_ratio.tcl --cluster "$out/idle/reports" "$out/workload/reports" | tee "$out/summary.txt"
    status=${PIPESTATUS[0]}
    echo "run time    $((SECONDS - started)) s"
    exit "$status"
fi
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
