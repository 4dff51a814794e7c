#!/usr/bin/env bash
# usage: scripts/xprop_netlist.sh TOP_NETLIST PART_NETLIST WORK
set -euo pipefail

top_netlist=$1
part_netlist=$2
work=$3
cells=${SIM_CELLS:-build/sim/cells/sg13g2_stdcell.v}
udp=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for file in "$top_netlist" "$part_netlist" "$cells"; do
  [ -f "$file" ] || { echo "XPROP FAIL, $file is missing"; exit 1; }
done
mkdir -p "$work"

iverilog -g2012 -gno-assertions -DFUNCTIONAL -o "$work/xprop_netlist.vvp" -s xprop_netlist \
  scripts/xprop_netlist.sv "$top_netlist" "$part_netlist" "$cells" "$udp" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

start=$(date +%s)
status=0
timeout "${SIM_TIMEOUT:-1800}" vvp -n "$work/xprop_netlist.vvp" > "$work/xprop_netlist.log" 2>&1 || status=$?
cat "$work/xprop_netlist.log"
echo "xprop: simulation took $(($(date +%s) - start)) s"
if [ "$status" -eq 124 ]; then
  echo "XPROP FAIL, the simulation ran past ${SIM_TIMEOUT:-1800} s"
  exit 1
fi
grep -q "^XPROP PASS" "$work/xprop_netlist.log"
