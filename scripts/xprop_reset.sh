#!/usr/bin/env bash
set -euo pipefail
if [ $# -lt 2 ]; then
  echo "usage: scripts/xprop_reset.sh NETLIST WORK_DIR [PLUSARG...]"
  echo "  simulates NETLIST from unknown register states through reset in Icarus and checks that no output stays unknown"
  exit 2
fi

netlist=$1
work=$2
shift 2
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
mkdir -p "$work"

if [[ ! -s $netlist ]]; then
  echo "xprop reset FAIL: no netlist $netlist"
  exit 1
fi

python3 scripts/cell_models.py --platform "$platform" --out "$work/cells.v"
python3 scripts/netlist_ports.py --out "$work/ports.v" "$netlist"

rm -f "$work/xprop.vvp"
iverilog -g2012 -o "$work/xprop.vvp" -s xprop_reset_tb \
  "$work/cells.v" tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv "$netlist" "$work/ports.v" tb/xprop_reset_tb.sv \
  2>&1 | grep -v "sorry: ifnone with an edge-sensitive path" | head -20 || true
if [[ ! -s $work/xprop.vvp ]]; then
  echo "xprop reset FAIL: netlist did not compile"
  exit 1
fi

vvp -n "$work/xprop.vvp" "$@" | tee "$work/xprop.log" | tail -40

if ! grep -q "^xprop reset PASS" "$work/xprop.log"; then
  echo "xprop reset FAIL"
  exit 1
fi
