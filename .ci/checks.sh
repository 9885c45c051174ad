#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

status=0
step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    echo "--- $name: pass"
  else
    echo "--- $name: FAIL"
    status=1
  fi
}

verdict() {
  # signoff exits 0 on PARTIAL and OPEN, 1 on FAIL and 2 on an unreadable configuration
  local out=$1
  shift
  signoff run signoff/sar_slice.toml --out "$out" "$@"
}

step "signoff lock, design, bench, coverage, mutants" verdict build/signoff/ci-function --only lock,design,bench,coverage,mutants
step "reference model" python3 -m pytest -q model/tests
step "unit testbenches" bash tests/unit/run.sh
step "flow through global placement and legalisation" make legal THREADS=4
step "signoff early" verdict build/signoff/ci-early --early build/flow/repair_design.odb
step "floorplan and scan targets" make check-floorplan-ci THREADS=4
step "cell list" make check-cells-ci THREADS=4

if [ "$status" -eq 0 ]; then
  echo "ci: all checks passed"
fi
exit "$status"
