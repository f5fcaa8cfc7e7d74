#!/bin/bash
# ============================================================================
# credit_reset_selftest.sh
# Negative test of the bench's link-credit checks across a core reset
# ============================================================================
# The bench's receiver returns a credit on each of the first LINK_CREDITS
# edges of every core reset, which the cluster must ignore. A link control
# whose input credit register keeps its value through the reset takes the
# last of those credits as a 17th. Every bench run must then fail on a check
# at the cluster's ports: STATUS reading 17 link credits, or a link beat
# beyond the grant. The RTL's own assertions are left out of the build
# (--no-assert), as sign-off's mutants check reads the RTL without them, so
# that only the bench's checks can stop a run.
set -uo pipefail
out=${1:-build/credit_reset_selftest}
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "credit_reset_selftest: FAIL, $*"
  exit 1
}

for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
rm -rf "$out"
mkdir -p "$out/tree/rtl" || fail "cannot make $out"
out=$(cd "$out" && pwd)
tree=$out/tree

# ----------------------------------------------------------------------------
# Project copy with a bad link control
# ----------------------------------------------------------------------------
# Every file is linked except the link control. Its copy drops the reset of
# the input credit register.
for entry in design.json scripts tb tests; do
  ln -s "$root/$entry" "$tree/$entry"
done
for file in "$root"/rtl/*.sv; do
  [[ $(basename "$file") == wdec_link_control.sv ]] || ln -s "$file" "$tree/rtl/"
done

python3 - "$root/rtl/wdec_link_control.sv" "$tree/rtl/wdec_link_control.sv" <<'EOF' || fail "no bad link control written"
import sys

source, target = sys.argv[1:]
text = open(source).read()
reset = "      credit_in     <= 1'b0;\n"
if text.count(reset) != 1:
    sys.exit(f"{source}: the reset of credit_in was not found")
open(target, "w").write(text.replace(reset, "      ;\n"))
EOF

# ----------------------------------------------------------------------------
# Bench on the bad link control
# ----------------------------------------------------------------------------
(cd "$tree" && BENCH_VERILATOR_FLAGS=--no-assert scripts/run_bench.sh "$out/bench") > "$out/bench.log" 2>&1
status=$?
sed 's/^/  /' "$out/bench.log"
summary=$(grep "^bench: [0-9]* passed, [0-9]* failed$" "$out/bench.log")
[[ -n $summary ]] || fail "the bench did not run (see $out/bench/build.log)"
grep -q -- "--no-assert" "$out/bench/obj/"*__verFiles.dat 2>/dev/null \
  || fail "the bench was not built without the RTL's assertions"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# Every run must fail, and first on a link-credit check at the ports.
runs=$(cd "$root" && python3 scripts/design_files.py design.json plusargs | wc -l)
[[ $status -ne 0 ]] || fail "every run passed on the bad link control"
credit='STATUS: expected [0-9a-f]{8}, read [0-9a-f]{4}11[0-9a-f]{2}|STATUS during traffic: [0-9a-f]{4}11[0-9a-f]{2}|link beat beyond the grant: 17 beats|receiver holds 17 beats'
caught=0
failed=0
while read -r name; do
  failed=$((failed + 1))
  first=$(grep -m1 "BENCH FAIL\|%Error" "$out/bench/logs/$name.log")
  if [[ $first == *"BENCH FAIL"* ]] && grep -Eq "$credit" <<< "$first"; then
    caught=$((caught + 1))
  else
    echo "credit_reset_selftest: $name failed otherwise: ${first:-no error line}"
  fi
done < <(sed -n 's/^FAIL  \([^ ]*\) .*/\1/p' "$out/bench.log")
[[ $failed -eq $runs && $caught -eq $failed ]] \
  || fail "$caught of $runs runs stopped first on a link-credit check ($failed failed)"
echo "credit_reset_selftest: pass, all $caught runs stopped first on a link-credit check ($summary)"
