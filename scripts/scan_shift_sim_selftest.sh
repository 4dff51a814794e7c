#!/usr/bin/env bash
set -euo pipefail

netlist=${1:-build/vlsu_part/final.v}
database=${2:-build/vlsu_part/final.odb}
work=${3:-build/vlsu_part/scan_sim_selftest}
mkdir -p "$work"

# one flop's scan input tied low, which cuts its chain there
perl -0pe 's/\.SCD\((?!1.b)[^)]*\)/.SCD(1\x27b0)/ and $done = 1; END { exit !$done }' "$netlist" > "$work/cut.v" \
  || { echo "scan selftest: no scan input found in $netlist"; exit 1; }
cmp -s "$netlist" "$work/cut.v" && { echo "scan selftest: the copy is unchanged"; exit 1; }

if scripts/scan_shift_sim.sh "$work/cut.v" "$database" "$work/sim" > "$work/sim.log" 2>&1; then
  echo "scan selftest: FAIL (the cut chain passed)"
  exit 1
fi
grep -q "^scan shift: FAIL" "$work/sim/scan_shift_sim.log" \
  || { echo "scan selftest: FAIL (the run ended without a verdict)"; tail -5 "$work/sim.log"; exit 1; }
echo "scan selftest: PASS (the cut chain was rejected)"
