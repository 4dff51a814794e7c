#!/usr/bin/env bash
# usage: scripts/mbist_sim_fault.sh TOP_NETLIST PART_NETLIST WORK [FAULTY_MACRO]
set -euo pipefail

top_netlist=$1
part_netlist=$2
work=$3
macro=${4:-11}
mkdir -p "$work"

# the run must end with done and exactly the faulty macro's fail bit set
if scripts/mbist_sim.sh "$top_netlist" "$part_netlist" "$work" "$macro" > "$work/run.log" 2>&1; then
  echo "mbist fault: FAIL, the BIST passed with a stuck cell in macro $macro"
  exit 1
fi
grep "^stuck cell\|^mbist: \|FAIL$" "$work/run.log" || true
expected=$(printf "%04x" $((1 << macro)))
if [ "$(grep -c "^stuck cell: " "$work/run.log")" -ne 1 ]; then
  echo "mbist fault: FAIL, the stuck cell was not placed in exactly one macro"
  exit 1
fi
if ! grep -q "^mbist: MBIST_STATUS .*(done 1, running 0, fail $expected)" "$work/run.log"; then
  echo "mbist fault: FAIL, MBIST_STATUS does not show done with fail bits $expected"
  exit 1
fi
grep -q "^macro $(printf "%2d" "$macro") .* FAIL$" "$work/run.log"
echo "mbist fault: PASS, the BIST reported the stuck cell in macro $macro"
