#!/usr/bin/env bash
# usage: scripts/xprop_netlist_selftest.sh TOP_NETLIST PART_NETLIST WORK [FLOP]
set -euo pipefail

top_netlist=$1
part_netlist=$2
work=$3
flop=${4:-u_cmd_port.skid_valid}
mkdir -p "$work"
[ -f "$top_netlist" ] || { echo "xprop selftest: FAIL, $top_netlist is missing"; exit 1; }

# The copy ties the reset pin of the one flop whose name holds FLOP high. The
# command port's skid register holds its own value, so without its reset it
# stays unknown and vec_cmd_ready with it. The check must name vec_cmd_ready,
# so that an unknown output of the intact netlist cannot pass the selftest.
FLOP=$flop perl -0pe '
  s{(sg13g2_s?dfrbp\w*\s+\\?(\S+)\s*\((?:(?!;).)*?\.RESET_B\()\s*([^()]+?)\s*(\))}{
    my ($head, $name, $net, $tail) = ($1, $2, $3, $4);
    if (index($name, $ENV{FLOP}) >= 0 && $net ne "1\x27b1") {
      print STDERR "cut $name RESET_B from $net\n";
      "${head}1\x27b1$tail";
    } else {
      "$head$net$tail";
    }
  }gse;
' "$top_netlist" > "$work/vlsu_top_cut.v" 2> "$work/cut.log"
cat "$work/cut.log"
if [ "$(grep -c "^cut " "$work/cut.log")" -ne 1 ]; then
  echo "xprop selftest: FAIL, $(grep -c "^cut " "$work/cut.log") reset pins matched $flop, expected one"
  exit 1
fi

if scripts/xprop_netlist.sh "$work/vlsu_top_cut.v" "$part_netlist" "$work" > "$work/check.log" 2>&1; then
  echo "xprop selftest: FAIL, the check passed a netlist with a cut reset"
  exit 1
fi
grep "^xprop: \|^XPROP FAIL" "$work/check.log" || true
if ! grep -q "^xprop: vec_cmd_ready is" "$work/check.log"; then
  echo "xprop selftest: FAIL, vec_cmd_ready was not reported unknown"
  exit 1
fi
echo "xprop selftest: PASS, the unknown vec_cmd_ready behind the cut reset was found"
