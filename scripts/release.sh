#!/usr/bin/env bash
set -uo pipefail
if [ $# -ne 2 ]; then
  echo "usage: scripts/release.sh COMMIT WORK"
  echo "  clones COMMIT into WORK/checkout with build/ pointing at WORK/build (WORK must not exist yet), runs"
  echo "  make signoff (scripts/signoff_all.sh) there and then the sign-off command's release bars; each step's log, exit status"
  echo "  and wall time land in WORK"
  exit 2
fi
commit=$1
work=$2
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

step signoff_all make signoff
tail -1 "$work/signoff_all.log"
cp build/signoff/sar_slice/report.json "$work/report_run.json" 2>/dev/null
step release signoff run signoff/sar_slice.toml --release -j "${SIGNOFF_JOBS:-6}"
tail -1 "$work/release.log"
exit 0
