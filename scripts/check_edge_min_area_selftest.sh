#!/usr/bin/env bash
# The edge min-area check must reject a copy of the top's GDS with one lone
# 0.20 x 0.57 um Metal4 wire (0.114 um2) placed 3 um inside the south edge
# of the first partition, in the top cell.
set -euo pipefail

gds=${1:-build/vlsu_top/final.gds}
work=${2:-build/vlsu_top/edge_area_selftest}
mkdir -p "$work"
: "${PYTHON_EXE:?PYTHON_EXE names the Python with the klayout module}"

"$PYTHON_EXE" - "$gds" "$work/bad.gds" <<'PY'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
part = layout.cell("vlsu_part")
boxes = sorted((inst.dbbox() for inst in top.each_inst() if inst.cell_index == part.cell_index()), key=lambda b: b.left)
edge = boxes[0]
# in the channel east of the first partition, 3 um above its south edge
x = edge.right + 10.0
y = edge.bottom + 3.0
top.shapes(layout.layer(50, 0)).insert(db.DBox(x, y, x + 0.20, y + 0.57))
layout.write(sys.argv[2])
print(f"added Metal4 0.20 x 0.57 um at ({x:.2f}, {y:.2f})")
PY

if "$PYTHON_EXE" scripts/check_edge_min_area.py "$work/bad.gds" > "$work/check.log" 2>&1; then
  echo "edge min-area selftest: FAIL (the lone wire passed)"
  exit 1
fi
grep -q "^FAIL Metal4 area 0.1140" "$work/check.log" \
  || { echo "edge min-area selftest: FAIL (no marker for the lone wire)"; tail -5 "$work/check.log"; exit 1; }
echo "edge min-area selftest: PASS (the lone wire was rejected)"
