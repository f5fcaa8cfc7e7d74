#!/bin/bash
# ============================================================================
# scan_shift.sh
# Scan shift simulation through every chain
# ============================================================================
set -uo pipefail

usage() {
  echo "usage: scripts/scan_shift.sh [--selftest] [--out DIR] wdec_slice SLICE.odb|SLICE.v"
  echo "       scripts/scan_shift.sh [--selftest] [--out DIR] wdec_cluster CLUSTER.odb|CLUSTER.v SLICE.odb|SLICE.v"
  exit 2
}

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

selftest=0
out=""
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --selftest) selftest=1; shift ;;
    --out)      [[ $# -ge 2 ]] || usage; out=$2; shift 2 ;;
    *)          usage ;;
  esac
done
level=${1:-}
case $level in
  wdec_slice)   [[ $# -eq 2 ]] || usage ;;
  wdec_cluster) [[ $# -eq 3 ]] || usage ;;
  *)            usage ;;
esac
design=$2
slice=${3:-}
out=${out:-build/scan_shift/$level}
root=$(cd "$(dirname "$0")/.." && pwd)
time_limit=${SCAN_TIME_LIMIT:-3600}
broken_chain=1

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------
platform=${PLATFORM_DIR:-${FLOW_HOME:+$FLOW_HOME/platforms/asap7}}
[[ -n $platform && -d $platform/lib/NLDM ]] || fail "no ASAP7 platform, set FLOW_HOME or PLATFORM_DIR"
for tool in python3 yosys iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$design" ${slice:+"$slice"}; do
  [[ -f $file ]] || fail "no file $file"
done
models=("$root/tb/models/ICGx1_ASAP7_75t_L.v" "$root/tb/models/fakeram_256x64.sv" "$root/tb/models/fakeram7_128x64.sv")
for file in "${models[@]}" "$root/tb/scan_shift_tb.sv" "$root/scripts/scan_shift.py" "$root/scripts/scan_netlist.tcl"; do
  [[ -f $file ]] || fail "no file $file"
done
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out"/scan_cells.v "$out"/scan_stubs.v "$out"/scan_shift_dut.sv "$out"/scan_shift_config.svh \
  "$out"/scan_shift.vvp "$out"/${level}_broken.v "$out"/chain_*.txt "$out"/*.log
start=$SECONDS

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# A layout database is written out as Verilog first.
netlist_of() {
  local input=$1 name=$2
  case $input in
    *.odb)
      command -v openroad > /dev/null || fail "openroad not found"
      rm -f "$out/$name.v"
      SCAN_DATABASE=$input SCAN_NETLIST=$out/$name.v \
        openroad -no_init -exit -threads 1 "$root/scripts/scan_netlist.tcl" > "$out/${name}_netlist.log" 2>&1 \
        || fail "no netlist from $input (see $out/${name}_netlist.log)"
      [[ -s $out/$name.v ]] || fail "no netlist from $input (see $out/${name}_netlist.log)"
      grep "^scan_netlist:" "$out/${name}_netlist.log"
      netlist=$out/$name.v ;;
    *.v)
      netlist=$input ;;
    *)
      fail "$input is neither a database (.odb) nor a netlist (.v)" ;;
  esac
}

netlist_of "$design" "$level"
top_netlist=$netlist
netlists=("$top_netlist")
slice_arguments=()
if [[ -n $slice ]]; then
  netlist_of "$slice" wdec_slice
  netlists+=("$netlist")
  slice_arguments=(--slice "$netlist")
fi

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Functional models of every threshold voltage come from the platform's
# Liberty files, which leave out the clock gate.
libraries=()
for vt in LVT RVT SLVT; do
  for entry in AO:211120 INVBUF:220122 OA:211120 SEQ:220123 SIMPLE:211120; do
    library=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${entry%:*}_${vt}_TT_nldm_${entry#*:}.lib* 2> /dev/null | head -n 1)
    [[ -n $library ]] || fail "no Liberty file for ${entry%:*} $vt in $platform/lib/NLDM"
    libraries+=("$library")
  done
done
commands=""
for library in "${libraries[@]}"; do
  commands+="read_liberty -ignore_miss_func $library; "
done
yosys -q -p "$commands write_verilog -noattr $out/scan_cells.v" > "$out/cells.log" 2>&1 \
  || fail "Yosys could not write the cell models (see $out/cells.log)"

model_arguments=(--model "$out/scan_cells.v")
for model in "${models[@]}"; do
  model_arguments+=(--model "$model")
done

# ----------------------------------------------------------------------------
# Broken chain for the self-test
# ----------------------------------------------------------------------------
if [[ $selftest -eq 1 ]]; then
  python3 "$root/scripts/scan_shift.py" break --level "$level" --netlist "$top_netlist" \
    "${model_arguments[@]}" --chain $broken_chain --out "$out/${level}_broken.v" \
    || fail "self-test could not break chain $broken_chain"
  top_netlist=$out/${level}_broken.v
  netlists[0]=$top_netlist
fi

# ----------------------------------------------------------------------------
# Trace and testbench
# ----------------------------------------------------------------------------
python3 "$root/scripts/scan_shift.py" prepare --level "$level" --netlist "$top_netlist" \
  "${slice_arguments[@]}" "${model_arguments[@]}" --clock-gate "${models[0]}" --out "$out" \
  > "$out/trace.log" 2>&1
status=$?
cat "$out/trace.log"
[[ $status -eq 0 ]] || fail "netlist trace failed (see $out/trace.log)"
chains=$(sed -n 's/^localparam int CHAINS *= *\([0-9]*\);/\1/p' "$out/scan_shift_config.svh")
[[ -n $chains ]] || fail "no chain count in $out/scan_shift_config.svh"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -I "$out" \
  "$out/scan_cells.v" "${models[@]}" "$out/scan_stubs.v" "${netlists[@]}" \
  "$out/scan_shift_dut.sv" "$root/tb/scan_shift_tb.sv" > "$out/build.log" 2>&1 \
  || fail "Icarus build failed (see $out/build.log)"

timeout "$time_limit" vvp -n "$out/scan_shift.vvp" > "$out/run.log" 2>&1
status=$?
rm -f "$out/scan_shift.vvp"
grep "^SCAN" "$out/run.log"
echo "scan_shift: $level, $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
[[ $status -ne 124 ]] || fail "simulation stopped after $time_limit s"
[[ $status -eq 0 ]] || fail "vvp ended with status $status (see $out/run.log)"
reported=$(grep -c "^SCAN chain" "$out/run.log")
[[ $reported -eq $chains ]] || fail "$reported of $chains chains reported (see $out/run.log)"
verdict=$(grep "^SCAN \(PASS\|FAIL\)$" "$out/run.log" | tail -n 1)

# The self-test passes only when the broken chain fails and every other
# chain still shifts.
if [[ $selftest -eq 1 ]]; then
  grep -q "^SCAN chain *$broken_chain .* FAIL" "$out/run.log" \
    || fail "self-test: broken chain $broken_chain was not caught"
  others=$(grep "^SCAN chain" "$out/run.log" | grep -v "^SCAN chain *$broken_chain " | grep -vc " ok$")
  [[ $others -eq 0 ]] || fail "self-test: $others intact chains failed as well"
  [[ $verdict == "SCAN FAIL" ]] || fail "self-test: the broken netlist gave '${verdict:-no verdict}'"
  echo "scan_shift: self-test pass, broken chain $broken_chain was caught"
  exit 0
fi
[[ $verdict == "SCAN PASS" ]] || fail "${verdict:-no verdict} (see $out/run.log)"
echo "scan_shift: pass"
