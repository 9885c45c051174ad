#!/usr/bin/env bash
set -euo pipefail
if [ $# -ne 0 ]; then
  echo "usage: tests/unit/run.sh (no arguments): builds each unit testbench tests/unit/*_tb.sv with Verilator and runs it once"
  exit 2
fi
cd "$(dirname "$0")/../.."

out=build/unit
mkdir -p "$out"
rtl="$(python3 scripts/design_files.py rtl)"
failed=0
passed=0

for bench in tests/unit/*_tb.sv; do
  top=$(basename "$bench" .sv)
  log="$out/$top.log"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
      -Mdir "$out/$top" $rtl tb/models/*.sv "$bench" > "$out/$top.build.log" 2>&1; then
    echo "FAIL $top (build, see $out/$top.build.log)"
    failed=$((failed + 1))
    continue
  fi
  if timeout 300 "$out/$top/V$top" > "$log" 2>&1 && grep -q "^PASS" "$log"; then
    echo "PASS $top"
    passed=$((passed + 1))
  else
    echo "FAIL $top (see $log)"
    tail -5 "$log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
