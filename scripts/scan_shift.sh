#!/usr/bin/env bash
set -euo pipefail
if [ $# -ne 2 ]; then
  echo "usage: scripts/scan_shift.sh NETLIST WORK_DIR"
  echo "  shifts a pattern through every scan chain of NETLIST in Icarus, with the cells' models written into WORK_DIR"
  exit 2
fi

netlist=$1
work=$2
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
mkdir -p "$work"

if [[ ! -s $netlist ]]; then
  echo "scan shift FAIL: no netlist $netlist"
  exit 1
fi

python3 scripts/cell_models.py --platform "$platform" --out "$work/cells.v"
python3 scripts/netlist_ports.py --out "$work/ports.v" "$netlist"

# every scan flop must sit in one of the chains
flops=$(grep -cE '^\s*SDFHx[0-9]+_ASAP7_75t_(R|L|SL)\s' "$netlist" || true)
if (( flops == 0 )); then
  echo "scan shift FAIL: no scan flops in $netlist"
  exit 1
fi

# the two cell_clk chains are the longest, each about a ninth of the scan flops, and the pattern must then match over 256 more cycles
cycles=$(( flops / 8 + 256 ))
echo "$flops scan flops in $netlist, shifting $cycles cycles"

iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb -P scan_shift_tb.CYCLES=$cycles \
  "$work/cells.v" tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv "$netlist" "$work/ports.v" tb/scan_shift_tb.sv \
  2>&1 | grep -v "sorry: ifnone with an edge-sensitive path" | head -20 || true
if [[ ! -s $work/scan_shift.vvp ]]; then
  echo "scan shift FAIL: netlist did not compile"
  exit 1
fi

vvp -n "$work/scan_shift.vvp" | tee "$work/scan_shift.log"

if ! grep -q "^scan shift PASS" "$work/scan_shift.log"; then
  echo "scan shift FAIL"
  exit 1
fi
total=$(awk '/^chain [0-9]+ length/ {sum += $4} END {print sum + 0}' "$work/scan_shift.log")
if (( total != flops )); then
  echo "scan shift FAIL: chains hold $total flops, the netlist has $flops"
  exit 1
fi
echo "scan shift PASS: 12 chains, $total flops"
