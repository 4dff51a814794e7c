#!/usr/bin/env bash
# usage: scripts/top_scan_sim.sh TOP_NETLIST PART_NETLIST TOP_DATABASE PART_DATABASE WORK [CUT_CHAIN]
set -euo pipefail

top_netlist=$1
part_netlist=$2
top_database=$3
part_database=$4
work=$5
cut_chain=${6:-}
cells=${SIM_CELLS:-build/sim/cells/sg13g2_stdcell.v}
udp=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for file in "$top_netlist" "$part_netlist" "$top_database" "$part_database" "$cells"; do
  [ -f "$file" ] || { echo "top scan shift: FAIL, $file is missing"; exit 1; }
done
mkdir -p "$work"

# chain lengths
# The partition's own trace gives the length of each partition chain, and the
# top's trace adds the top flops and partition chains that each top chain
# passes.
DATABASE=$part_database CHAINS=$work/part_chains.txt \
  openroad -exit -no_splash -no_init -threads 2 scripts/scan_shift_sim.tcl > "$work/part_chains.log" 2>&1 \
  || { tail -5 "$work/part_chains.log"; echo "top scan shift: FAIL, the partition chains could not be traced"; exit 1; }
DATABASE=$top_database PART_CHAINS=$work/part_chains.txt CHAINS=$work/chains.txt FLOPS=$work/chain_flops.txt \
  openroad -exit -no_splash -no_init -threads 2 scripts/top_scan_sim.tcl > "$work/chains.log" 2>&1 \
  || { tail -5 "$work/chains.log"; echo "top scan shift: FAIL, the top chains could not be traced"; exit 1; }
grep "^chain\|^chains" "$work/part_chains.log" "$work/chains.log"
if [ "$(wc -l < "$work/chains.txt")" -ne 8 ]; then
  echo "top scan shift: FAIL, $(wc -l < "$work/chains.txt") top chains found, expected 8"
  exit 1
fi

# cut chain
# The scan input of the middle top flop of CUT_CHAIN is tied low in a copy
# of the top's netlist.
if [ -n "$cut_chain" ]; then
  flop=$(awk -v chain="$cut_chain" '$1 == chain { names[n++] = $2 } END { if (n) print names[int(n / 2)] }' "$work/chain_flops.txt" | sed 's/\\\([][]\)/\1/g')
  [ -n "$flop" ] || { echo "top scan shift: chain $cut_chain has no top flop to cut"; exit 1; }
  FLOP=$flop perl -0pe '
    s{((?<=\s)\\?\Q$ENV{FLOP}\E\s+\((?:(?!;).)*?\.SCD\()\s*([^()]+?)\s*(\))}{print STDERR "cut $ENV{FLOP} SCD from $2\n"; "${1}1\x27b0$3"}gse;
  ' "$top_netlist" > "$work/vlsu_top_cut.v" 2> "$work/cut.log"
  cat "$work/cut.log"
  if [ "$(grep -c "^cut " "$work/cut.log")" -ne 1 ]; then
    echo "top scan shift: the scan input of $flop was not found once in $top_netlist"
    exit 1
  fi
  top_netlist=$work/vlsu_top_cut.v
fi

iverilog -g2012 -DFUNCTIONAL -o "$work/top_scan_sim.vvp" -s top_scan_sim \
  scripts/top_scan_sim.sv "$top_netlist" "$part_netlist" "$cells" "$udp" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

lengths=$(awk '{printf "+length%d=%d ", $1, $2}' "$work/chains.txt")
start=$(date +%s)
status=0
timeout "${SIM_TIMEOUT:-3600}" vvp -n "$work/top_scan_sim.vvp" $lengths > "$work/top_scan_sim.log" 2>&1 || status=$?
cat "$work/top_scan_sim.log"
echo "top scan shift: simulation took $(($(date +%s) - start)) s"
if [ "$status" -eq 124 ]; then
  echo "top scan shift: FAIL, the simulation ran past ${SIM_TIMEOUT:-3600} s"
  exit 1
fi
grep -q "^top scan shift: PASS" "$work/top_scan_sim.log"
