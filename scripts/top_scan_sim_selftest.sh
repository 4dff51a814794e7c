#!/usr/bin/env bash
# usage: scripts/top_scan_sim_selftest.sh TOP_NETLIST PART_NETLIST TOP_DATABASE PART_DATABASE WORK
set -euo pipefail

work=$5
chain=5
mkdir -p "$work"

# the shift must fail on the cut chain and on no other
if scripts/top_scan_sim.sh "$@" "$chain" > "$work/run.log" 2>&1; then
  echo "top scan selftest: FAIL, the shift passed with chain $chain cut"
  exit 1
fi
grep "^cut \|^chain [0-9]*: [0-9]* flops\|^top scan shift" "$work/run.log" || true
if ! grep -q "^cut " "$work/run.log"; then
  echo "top scan selftest: FAIL, the chain was not cut"
  exit 1
fi
wrong=$(awk '/^chain [0-9]+: [0-9]+ flops, [0-9]+ bits compared/ && ($8 > 0 || $10 > 0) { print $2 }' "$work/run.log" | tr -d : | tr '\n' ' ')
if [ "$wrong" != "$chain " ]; then
  echo "top scan selftest: FAIL, wrong bits on chains ${wrong:-none}, expected on chain $chain only"
  exit 1
fi
echo "top scan selftest: PASS, the cut in chain $chain was found"
