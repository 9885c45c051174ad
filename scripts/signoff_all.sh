#!/usr/bin/env bash
# rebuilds every result from the checkout and runs the sign-off command and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
status=0
run() {
  echo "=== $*"
  "$@" || status=1
}

run make final THREADS="$threads"
run make views THREADS="$threads"
run make check-cells THREADS="$threads"
run make check-floorplan THREADS="$threads"
run make check-clock CLOCK_STAGE=final THREADS="$threads"
run make scan-shift SCAN_NETLIST=build/flow/final.v THREADS="$threads"
run make xprop THREADS="$threads"
run python3 -m pytest -q model/tests
run bash tests/unit/run.sh
run make model
# SIGNOFF_ARGS passes more options to the sign-off command, for example --record to write runs/signoff.csv
run signoff run signoff/sar_slice.toml -j "${SIGNOFF_JOBS:-6}" ${SIGNOFF_ARGS:-}

exit "$status"
