#!/usr/bin/env bash
set -uo pipefail
if [ $# -ne 0 ]; then
  echo "usage: scripts/signoff_all.sh (no arguments; THREADS, SIGNOFF_JOBS and SIGNOFF_ARGS from the environment)"
  echo "  rebuilds every result from the checkout, writes the views, and runs the sign-off command beside the own checks"
  exit 2
fi
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
status=0
run() {
  echo "=== $*"
  "$@" || status=1
}

run make final THREADS="$threads"
run make views THREADS="$threads"
run make digests THREADS="$threads"

# the own checks read the final files and rebuild no stage, so they run beside the sign-off command, each into a log
checks=build/own_checks
rm -rf "$checks"
mkdir -p "$checks"
names=()
check() {
  local name=$1
  shift
  names+=("$name")
  ( "$@" > "$checks/$name.log" 2>&1; echo $? > "$checks/$name.status" ) &
}
check cells make check-cells THREADS="$threads"
check floorplan make check-floorplan THREADS="$threads"
check clock make check-clock CLOCK_STAGE=final THREADS="$threads"
check scan_shift make scan-shift SCAN_NETLIST=build/flow/final.v THREADS="$threads"
check xprop make xprop THREADS="$threads"
check xprop_final make xprop XPROP_NETLIST=build/flow/final.v THREADS="$threads"
check model_tests python3 -m pytest -q model/tests
check unit bash tests/unit/run.sh
check murphi make model
check model_readback make model-readback THREADS="$threads"

# SIGNOFF_ARGS passes more options to the sign-off command, for example --record to write runs/signoff.csv
run signoff run signoff/sar_slice.toml -j "${SIGNOFF_JOBS:-6}" ${SIGNOFF_ARGS:-}
wait

for name in "${names[@]}"; do
  echo "=== own check $name"
  cat "$checks/$name.log"
  code=$(cat "$checks/$name.status" 2>/dev/null || echo missing)
  echo "--- own check $name: exit $code"
  if [ "$code" != 0 ]; then
    status=1
  fi
done

exit "$status"
