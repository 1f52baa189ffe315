#!/usr/bin/env bash
set -euo pipefail

netlist=${CHECK_NETLIST:?CHECK_NETLIST must name the stitched netlist}
chains=${CHECK_CHAINS:?CHECK_CHAINS must name the chain description}
models=${CHECK_MODELS:?CHECK_MODELS must name the cell models with a clock-to-Q delay}
build=${CHECK_BUILD:?CHECK_BUILD must name a build folder}
top=${CHECK_TOP:-marialite_ts}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

for file in "$netlist" "$chains" "$models"; do
  if [ ! -f "$file" ]; then
    echo "SCAN SHIFT FAIL: $file does not exist"
    exit 1
  fi
done
mkdir -p "$build"
echo "netlist: $netlist (top $top)"
echo "cell models: $models"

# compile
# Icarus reports every edge-sensitive ifnone path of the kit's models as
# unsupported. Those lines are dropped from the log, everything else is kept.
sram=$kit/sg13g2_sram/verilog
if ! iverilog -g2012 -DFUNCTIONAL -DSCAN_TOP="$top" -o "$build/scan_shift.vvp" -s scan_shift_tb \
  scripts/scan_shift.sv "$netlist" "$models" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  2> "$build/compile.log"; then
  grep -v "sorry: ifnone with an edge-sensitive path" "$build/compile.log" || true
  echo "SCAN SHIFT FAIL: the netlist does not compile"
  exit 1
fi
grep -v "sorry: ifnone with an edge-sensitive path" "$build/compile.log" || true

# run
status=0
vvp -n "$build/scan_shift.vvp" "+chains=$chains" > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"
if [ "$status" -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$build/run.log"; then
  exit 1
fi
