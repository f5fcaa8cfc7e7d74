#!/bin/bash
# ============================================================================
# tail_check_selftest.sh
# Negative test of the bench's tail-read check
# ============================================================================
set -uo pipefail
out=${1:-build/tail_check_selftest}
root=$(cd "$(dirname "$0")/.." && pwd)
message="bitstream buffer: tail read met a streaming read"

fail() {
  echo "tail_check_selftest: FAIL, $*"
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
# Project copy with a bad bitstream buffer
# ----------------------------------------------------------------------------
# Every file is linked except the buffer. Its copy holds the tail reads back
# to step 4, where they meet the streaming reads of set 0.
for entry in design.json scripts tb tests; do
  ln -s "$root/$entry" "$tree/$entry"
done
for file in "$root"/rtl/*.sv; do
  [[ $(basename "$file") == wdec_bitbuf.sv ]] || ln -s "$file" "$tree/rtl/"
done

python3 - "$root/rtl/wdec_bitbuf.sv" "$tree/rtl/wdec_bitbuf.sv" <<'EOF' || fail "no bad buffer written"
import sys

source, target = sys.argv[1:]
text = open(source).read()
issued = "  assign tail_read    = running & ~step[8] & (tail_count != 2'd2) & ~stream_read;\n"
late = "  assign tail_read    = running & ~step[8] & (step[7:2] != 6'd0) & (tail_count != 2'd2) & ~stream_read;\n"
if text.count(issued) != 1:
    sys.exit(f"{source}: the tail read assignment was not found")
open(target, "w").write(text.replace(issued, late))
EOF

# ----------------------------------------------------------------------------
# Bench on the bad buffer
# ----------------------------------------------------------------------------
(cd "$tree" && scripts/run_bench.sh "$out/bench") > "$out/bench.log" 2>&1
status=$?
sed 's/^/  /' "$out/bench.log"
summary=$(grep "^bench: [0-9]* passed, [0-9]* failed$" "$out/bench.log")
[[ -n $summary ]] || fail "the bench did not run (see $out/bench/build.log)"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# Every run that fails must stop first on the tail-read check.
[[ $status -ne 0 ]] || fail "every run passed on the bad buffer"
caught=0
failed=0
while read -r name; do
  failed=$((failed + 1))
  first=$(grep -m1 "%Error" "$out/bench/logs/$name.log")
  if [[ $first == *"$message"* ]]; then
    caught=$((caught + 1))
  else
    echo "tail_check_selftest: $name failed otherwise: ${first:-no error line}"
  fi
done < <(sed -n 's/^FAIL  \([^ ]*\) .*/\1/p' "$out/bench.log")
[[ $failed -gt 0 && $caught -eq $failed ]] || fail "$caught of $failed failed runs stopped on the tail-read check"
echo "tail_check_selftest: pass, $caught runs stopped on the tail-read check ($summary)"
