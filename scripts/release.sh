#!/usr/bin/env bash
set -uo pipefail
if [ $# -ne 2 ] && [ $# -ne 3 ]; then
  echo "usage: scripts/release.sh COMMIT WORK [START_FLOW]"
  echo "  clones COMMIT into WORK/checkout with build/ pointing at WORK/build (WORK must not exist yet), runs"
  echo "  make signoff there and then the sign-off command's release bars; each step's log, exit status and wall"
  echo "  time land in WORK"
  echo "  START_FLOW: the flow folder of an earlier build from the same sources, copied into WORK/build/flow, so"
  echo "  that make signoff rebuilds only the stages whose inputs differ in content"
  exit 2
fi
commit=$1
work=$2
start_flow=${3:-}
if [ -n "$start_flow" ] && [ ! -s "$start_flow/final.odb" ]; then
  echo "release: $start_flow holds no final.odb"
  exit 2
fi
origin=$(git -C "$(dirname "$0")/.." rev-parse --show-toplevel)

if [ -e "$work" ]; then
  echo "release: $work exists already"
  exit 2
fi
mkdir -p "$work/build" || exit 2
git clone -q "$origin" "$work/checkout" || exit 2
cd "$work/checkout" || exit 2
git checkout -q "$commit" || exit 2
ln -s "$work/build" build
git rev-parse HEAD > "$work/commit"

step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  echo "$name exit $status, $(( ($(date +%s) - start) / 60 )) min" | tee -a "$work/steps"
  return $status
}

if [ -n "$start_flow" ]; then
  step start_copy cp -a "$start_flow" build/flow
fi
step signoff_all make signoff
tail -1 "$work/signoff_all.log"
cp build/signoff/sar_slice/report.json "$work/report_run.json" 2>/dev/null
step release signoff run signoff/sar_slice.toml --release -j "${SIGNOFF_JOBS:-6}"
tail -1 "$work/release.log"
exit 0
