#!/bin/bash
# Four-state reset check in Icarus on the RTL, or on a netlist given as $1
set -euo pipefail
cd "$(dirname "$0")/.."

# XCHECK_PATCH names a deliberate fault to apply to a copy of the RTL
RTL=rtl
if [ -n "${XCHECK_PATCH:-}" ]; then
  rm -rf build/xcheck_fault
  mkdir -p build/xcheck_fault
  cp -r rtl build/xcheck_fault/rtl
  patch -s -d build/xcheck_fault -p1 < "$XCHECK_PATCH"
  RTL=build/xcheck_fault/rtl
fi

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
  DESIGN="$RTL/pkg/herkimer_pkg.sv $(ls $RTL/*.sv | tr '\n' ' ')"
fi

iverilog -g2012 -o $OUT/xcheck.vvp -s xcheck_reset_tb scripts/xcheck_reset_tb.v $DESIGN sim/*.sv $CELLS 2> $OUT/compile.log || { cat $OUT/compile.log; echo "XCHECK FAIL compile"; exit 1; }
vvp -n $OUT/xcheck.vvp > $OUT/run.log 2>&1 || true
grep -E "XCHECK" $OUT/run.log | tail -5
grep -q "XCHECK PASS" $OUT/run.log && ! grep -q "XCHECK FAIL\|XCHECK unknown" $OUT/run.log
