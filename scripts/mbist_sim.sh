#!/usr/bin/env bash
# usage: scripts/mbist_sim.sh TOP_NETLIST PART_NETLIST WORK [FAULTY_MACRO]
set -euo pipefail

top_netlist=$1
part_netlist=$2
work=$3
faulty_macro=${4:-}
cells=${SIM_CELLS:-build/sim/cells/sg13g2_stdcell.v}
udp=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
timeout=${SIM_TIMEOUT:-3600}

for file in "$top_netlist" "$part_netlist" "$cells"; do
  [ -f "$file" ] || { echo "mbist: FAIL, $file is missing"; exit 1; }
done
mkdir -p "$work"

# faulty macro
# A run-time copy of the kit's macro core holds one cell stuck at 0 in the
# one instance whose path names the chosen macro. A flat netlist names the
# macro u_bank1/u_check/u_macro, so the path is compared with dots.
core=$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v
plusargs=()
if [ -n "$faulty_macro" ]; then
  part=$((faulty_macro / 4))
  bank=$(((faulty_macro % 4) / 2))
  kind=$([ $((faulty_macro % 2)) -eq 1 ] && echo check || echo data)
  core=$work/RM_IHPSG13_1P_core_behavioral_bm_bist_stuck.v
  perl -0pe '
    s{(reg \[P_DATA_WIDTH-1:0\]\s+dr_r;)}{$1

reg stuck = 1\x27b0;
integer stuck_row = 0;
integer stuck_bit = 0;

initial begin : stuck_cell
  string path;
  string target;
  byte letter;
  bit same;
  path = \$sformatf("%m");
  if (\$value\$plusargs("stuck_macro=%s", target)) begin
    for (int i = 0; i + target.len() <= path.len(); i++) begin
      same = 1\x27b1;
      for (int j = 0; j < target.len(); j++) begin
        letter = path[i + j] == "/" ? "." : path[i + j];
        if (letter != target[j]) same = 1\x27b0;
      end
      if (same) stuck = 1\x27b1;
    end
    void\x27(\$value\$plusargs("stuck_row=%d", stuck_row));
    void\x27(\$value\$plusargs("stuck_bit=%d", stuck_bit));
    if (stuck) \$display("stuck cell: %m row %0d bit %0d at 0", stuck_row, stuck_bit);
  end
end
};
    s{(memory\[ADDR_MUX\] <= \(memory\[ADDR_MUX\] & ~BM_MUX\) \| \(DIN_MUX & BM_MUX\);)}{$1
		if (stuck && ADDR_MUX == stuck_row) memory[ADDR_MUX][stuck_bit] <= 1\x27b0;};
  ' "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$core"
  if ! grep -q "stuck_row) memory" "$core"; then
    echo "mbist: FAIL, the kit's macro core has changed and the stuck cell was not placed"
    exit 1
  fi
  plusargs=("+stuck_macro=u_part$part.u_bank$bank.u_$kind." +stuck_row=77 +stuck_bit=5)
fi

iverilog -g2012 -gno-assertions -DFUNCTIONAL -o "$work/mbist_sim.vvp" -s mbist_sim \
  scripts/mbist_sim.sv "$top_netlist" "$part_netlist" "$cells" "$udp" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_512x16_c2_bm_bist.v" "$core"

start=$(date +%s)
status=0
timeout "$timeout" vvp -n "$work/mbist_sim.vvp" "${plusargs[@]}" > "$work/mbist_sim.log" 2>&1 || status=$?
cat "$work/mbist_sim.log"
echo "mbist: simulation took $(($(date +%s) - start)) s"
if [ "$status" -eq 124 ]; then
  echo "mbist: FAIL, the simulation ran past $timeout s"
  exit 1
fi
grep -q "^mbist: PASS" "$work/mbist_sim.log"
