#!/bin/bash
# Four-state reset check in Icarus on the RTL, or on a netlist given as $1
set -euo pipefail
cd "$(dirname "$0")/.."
PLATFORM=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
OUT=build/xcheck
mkdir -p $OUT

# Kit cell models; Icarus warns about their specify blocks
CELLS=$(ls $PLATFORM/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
if [ $# -ge 1 ]; then
  # The kit ships regular-Vt models only, and the other flavours behave alike, so the netlist copy uses them
  sed -E 's/_ASAP7_75t_(L|SL|SRAM)\b/_ASAP7_75t_R/g' "$1" > $OUT/netlist_rvt.v
  DESIGN=$OUT/netlist_rvt.v
else
  DESIGN="rtl/pkg/herkimer_pkg.sv $(ls rtl/*.sv | tr '\n' ' ')"
fi

iverilog -g2012 -o $OUT/xcheck.vvp -s xcheck_reset_tb scripts/xcheck_reset_tb.v $DESIGN sim/*.sv $CELLS 2> $OUT/compile.log || { cat $OUT/compile.log; echo "XCHECK FAIL compile"; exit 1; }
vvp -n $OUT/xcheck.vvp > $OUT/run.log 2>&1 || true
grep -E "XCHECK" $OUT/run.log | tail -5
tail -1 $OUT/run.log | grep -q "XCHECK PASS"
