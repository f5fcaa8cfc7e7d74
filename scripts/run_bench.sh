#!/bin/bash
# ============================================================================
# run_bench.sh
# Build the cluster testbench and run every bench entry
# ============================================================================
set -euo pipefail
out=${1:-build/bench}
mkdir -p "$out/logs"

rtl=$(python3 scripts/design_files.py design.json files)
bench=$(python3 scripts/design_files.py design.json bench)

# The read-slot check is bound inside every slice, which the bench that
# sign-off runs must not do, so it is listed here and not in design.json.
checks=tb/wdec_bitbuf_checks.sv
# BENCH_VERILATOR_FLAGS adds Verilator options (--no-assert for a negative
# test that must fail on the bench's own checks and not on the RTL's).
verilator --binary --timing ${BENCH_VERILATOR_FLAGS:-} -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module wdec_cluster_tb -Mdir "$out/obj" -o wdec_cluster_tb \
  tb/models/*.sv tb/models/*.v $rtl $bench $checks > "$out/build.log" 2>&1

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
passed=0
failed=0
while read -r run; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/logs/$name.log"
  if timeout 120 "$out/obj/wdec_cluster_tb" $run +period_ns=0.909 > "$log" 2>&1 \
     && [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] \
     && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  (see $log)"
  fi
done < <(python3 scripts/design_files.py design.json plusargs)

grep -h "^FIGURE" "$out/logs/test=workload.log" || true
echo "bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
