#!/bin/bash
set -e
for arg in "$@"; do
  if [[ $arg != +* ]]; then
    echo "usage: tb/run_bench.sh [+plusarg...], for example tb/run_bench.sh +test=workload"
    exit 2
  fi
done
cd "$(dirname "$0")/.."

build=build/bench/obj
mkdir -p "$build"

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --top-module sar_slice_tb \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  --Mdir "$build" tb/models/*.sv $rtl tb/sar_slice_tb.sv \
  > "$build/verilator.log" 2>&1 || { tail -40 "$build/verilator.log"; exit 1; }
make -C "$build" -f Vsar_slice_tb.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 \
  > "$build/make.log" 2>&1 || { tail -40 "$build/make.log"; exit 1; }

period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])" 2>/dev/null || echo 0.943)
"$build/Vsar_slice_tb" "$@" +period_ns="$period"
