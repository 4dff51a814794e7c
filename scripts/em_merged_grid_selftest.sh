#!/usr/bin/env bash
# the merged supply grid check must pass the design as it is and reject each broken copy of its inputs
set -uo pipefail
cd "$(dirname "$0")/.."

top_database=${EM_MERGED_TOP_DATABASE:-build/vlsu_top/final.odb}
part_database=${EM_MERGED_PART_DATABASE:-build/vlsu_part/final.odb}
top_ir=${EM_MERGED_TOP_IR:-build/signoff/vlsu_top/ir}
part_ir=${EM_MERGED_PART_IR:-build/signoff/vlsu_part/ir}
work=build/checks/em_merged_selftest
lef=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
rm -rf "$work"
mkdir -p "$work"
failed=0

run() {
  local name=$1
  shift
  python3 scripts/em_merged_grid.py --top-database "$top_database" --part-database "$part_database" \
    --lef "$lef" --out "$work/$name" "$@" > "$work/$name.log" 2>&1
}

# an ir folder of links with one file replaced by an edited copy
ir_variant() {
  local name=$1 folder=$2 file=$3
  shift 3
  mkdir -p "$work/$name/ir"
  for path in "$folder"/*; do
    ln -s "$(realpath "$path")" "$work/$name/ir/$(basename "$path")"
  done
  rm "$work/$name/ir/$file"
  "$@" "$folder/$file" > "$work/$name/ir/$file"
  if cmp -s "$folder/$file" "$work/$name/ir/$file"; then
    echo "em_merged_grid selftest: the edit for $name changed nothing"
    exit 1
  fi
}

expect_fail() {
  local name=$1 words=$2
  shift 2
  if run "$name" "$@"; then
    echo "em_merged_grid selftest: $name passed"
    failed=1
  elif ! grep -q -- "$words" "$work/$name.log"; then
    echo "em_merged_grid selftest: $name failed without '$words'"
    tail -3 "$work/$name.log"
    failed=1
  else
    echo "em_merged_grid selftest: $name rejected ($(grep -m1 -- "$words" "$work/$name.log" | sed 's/^fail: //'))"
  fi
}

if run clean --top-ir "$top_ir" --part-ir "$part_ir" && grep -q "^EM MERGED GRID PASS" "$work/clean.log"; then
  echo "em_merged_grid selftest: the design as it is passed"
else
  echo "em_merged_grid selftest: the design as it is failed, so no broken copy can be told from it"
  tail -5 "$work/clean.log"
  echo "em_merged_grid selftest: FAIL"
  exit 1
fi
shapes=(--top-shapes "$work/clean/top" --part-shapes "$work/clean/part")

# The VDD TopMetal2 strap beside the taps carries about 24 mA over 10 um, at 15% of the LEF limit. Narrowed
# to 1 um it must fail.
mkdir -p "$work/narrow"
cp "$work/clean/part.tsv" "$work/clean/part.blocks" "$work/clean/top.blocks" "$work/narrow/"
awk 'BEGIN { FS = OFS = "\t" } $1 == "wire" && $2 == "VDD" && $3 == "TopMetal2" && $5 == "2143.9000" \
  { $5 = "2148.4000"; $7 = "2149.4000" } { print }' "$work/clean/top.tsv" > "$work/narrow/top.tsv"
if cmp -s "$work/clean/top.tsv" "$work/narrow/top.tsv"; then
  echo "em_merged_grid selftest: the edit for narrow changed nothing"
  exit 1
fi
expect_fail narrow "above 60% of the LEF limit, worst .* on TopMetal2" --top-ir "$top_ir" --part-ir "$part_ir" \
  --top-shapes "$work/narrow/top" --part-shapes "$work/narrow/part" --nets VDD

ir_variant missing "$part_ir" VSS.voltage.csv sed '$d'
rm "$work/missing/ir/VSS.voltage.csv"
expect_fail missing "missing $work/missing/ir/VSS.voltage.csv" --top-ir "$top_ir" --part-ir "$work/missing/ir" "${shapes[@]}"

ir_variant garbled "$top_ir" VDD.voltage.csv sed '3s/,\([0-9]*\)\.\([0-9]*\),/,\1.\2x,/'
expect_fail garbled "cannot read" --top-ir "$work/garbled/ir" --part-ir "$part_ir" "${shapes[@]}" --nets VDD

ir_variant stray "$part_ir" VDD.voltage.csv sed '$a stray_load,VDD,Metal1,-300.0000,-300.0000,1.200000'
expect_fail stray "lies on no Metal1 shape" --top-ir "$top_ir" --part-ir "$work/stray/ir" "${shapes[@]}" --nets VDD

ir_variant tap "$top_ir" VDD.tcl sed '/^set ::so::sources/s/"2143900" "\([0-9]*\)" "2153900"/"2543900" "\1" "2553900"/'
expect_fail tap "meets no TopMetal2 shape" --top-ir "$work/tap/ir" --part-ir "$part_ir" "${shapes[@]}" --nets VDD

ir_variant power "$top_ir" VDD.tcl sed '/^set ::so::watts/s/"u_part1" "[^"]*"/"u_part1" "0.01"/'
expect_fail power "the top's run gives u_part1" --top-ir "$work/power/ir" --part-ir "$part_ir" "${shapes[@]}" --nets VDD

expect_fail stalled "did not converge" --top-ir "$top_ir" --part-ir "$part_ir" "${shapes[@]}" --nets VDD \
  --max-iterations 20

if [ "$failed" -ne 0 ]; then
  echo "em_merged_grid selftest: FAIL"
  exit 1
fi
echo "em_merged_grid selftest: PASS (the design passed and every broken copy was rejected)"
