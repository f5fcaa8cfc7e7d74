#!/bin/bash
# ============================================================================
# xcheck.sh
# Four-state Icarus simulation of the cluster from reset
# ============================================================================
set -uo pipefail
out=${1:-build/xcheck}
mkdir -p "$out"

if ! rtl=$(python3 scripts/design_files.py design.json files); then
  echo "xcheck: FAIL, no RTL file list"
  exit 1
fi

if ! iverilog -g2012 -o "$out/wdec_xcheck_tb.vvp" -s wdec_xcheck_tb \
     tb/models/*.sv tb/models/*.v $rtl tb/wdec_xcheck_tb.sv > "$out/build.log" 2>&1; then
  echo "xcheck: FAIL, Icarus build failed (see $out/build.log)"
  exit 1
fi

timeout 600 vvp -n "$out/wdec_xcheck_tb.vvp" > "$out/run.log" 2>&1
status=$?
grep "^XCHECK" "$out/run.log" | tail -n 4

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# A design assertion that fires in the run is a failure as well.
verdict=$(grep "^XCHECK \(PASS\|FAIL\)" "$out/run.log" | tail -n 1)
if [ "$status" -ne 0 ]; then
  echo "xcheck: FAIL, vvp ended with status $status (see $out/run.log)"
  exit 1
elif [ "$verdict" != "XCHECK PASS" ]; then
  echo "xcheck: FAIL, ${verdict:-no verdict} (see $out/run.log)"
  exit 1
elif grep -q "^\(ERROR\|FATAL\)" "$out/run.log"; then
  echo "xcheck: FAIL, design assertion fired (see $out/run.log)"
  exit 1
fi
echo "xcheck: pass"
