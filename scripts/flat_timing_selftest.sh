#!/usr/bin/env bash
# the flat timing check must pass the small case in tests/cases/flat_timing and reject each broken copy of it
set -euo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/flat_timing
work=build/checks/selftest/flat_timing
rm -rf "$work"
mkdir -p "$work"
failed=0

run() {
  local name=$1 top=$2 part=$3 top_spef=$4 part_spef=$5 sdc=$6
  shift 6
  python3 scripts/flat_timing.py --top-netlist "$top" --part-netlist "$part" --top-spef "$top_spef" \
    --part-spef "$part_spef" --sdc-dir "$sdc" --modes func --instances "u_part0 u_part1" \
    --threads 1 --timeout 120 --out "$work/$name" "$@" > "$work/$name.log" 2>&1
}

good=("$cases/vlsu_top.v" "$cases/vlsu_part.v" "$cases/vlsu_top.spef" "$cases/vlsu_part.spef" "$cases")

# must fail, with the given words in the summary
expect_fail() {
  local name=$1 words=$2
  shift 2
  if run "$name" "$@"; then
    echo "flat_timing selftest: $name passed"
    failed=1
  elif ! grep -q -- "$words" "$work/$name.log"; then
    echo "flat_timing selftest: $name failed without '$words'"
    tail -5 "$work/$name.log"
    failed=1
  else
    echo "flat_timing selftest: $name rejected ($(grep -m1 -- "$words" "$work/$name.log" | sed 's/^fail: //'))"
  fi
}

# broken copy of one file, refused when the edit did not apply
broken() {
  local source=$1 target=$2 edit=$3
  mkdir -p "$(dirname "$target")"
  sed "$edit" "$source" > "$target"
  if cmp -s "$source" "$target"; then
    echo "flat_timing selftest: '$edit' changed nothing in $source"
    exit 1
  fi
}

# the clean case
if run clean "${good[@]}" && grep -q "^FLAT TIMING PASS" "$work/clean.log"; then
  echo "flat_timing selftest: clean case passed"
else
  echo "flat_timing selftest: clean case failed"
  cat "$work/clean.log"
  failed=1
fi

# setup: a 0.8 ns clock
broken "$cases/func.sdc" "$work/tight/func.sdc" 's/-period 8.68/-period 0.8/'
expect_fail tight "setup worst" "${good[@]:0:4}" "$work/tight"

# hold: 3 ns of hold uncertainty
broken "$cases/func.sdc" "$work/hold/func.sdc" 's/-hold 0.05/-hold 3.0/'
expect_fail hold "hold worst" "${good[@]:0:4}" "$work/hold"

# a partition SPEF that is not there
expect_fail missing_spef "missing $work/none.spef" "${good[@]:0:3}" "$work/none.spef" "$cases"

# an SDC line that matches nothing
mkdir -p "$work/unmatched"
{ cat "$cases/func.sdc"; echo 'set_false_path -to [get_pins u_part0/no_such_reg/D]'; } > "$work/unmatched/func.sdc"
expect_fail unmatched "func.sdc: Warning" "${good[@]:0:4}" "$work/unmatched"

# a cell that no Liberty file has
broken "$cases/vlsu_part.v" "$work/unlinked/vlsu_part.v" 's/sg13g2_buf_1 /sg13g2_buf_99 /'
expect_fail unlinked "without a Liberty view" "$cases/vlsu_top.v" "$work/unlinked/vlsu_part.v" "${good[@]:2:3}"

# a partition net without parasitics
broken "$cases/vlsu_part.spef" "$work/unannotated/vlsu_part.spef" '/^\*D_NET held /,/^\*END/d'
expect_fail unannotated "without full parasitics" "${good[@]:0:3}" "$work/unannotated/vlsu_part.spef" "$cases" \
  --max-unannotated 0

# a partition missing from the top netlist
broken "$cases/vlsu_top.v" "$work/lost/vlsu_top.v" '/u_part1 /d'
expect_fail lost "instance u_part1 is not in the top netlist" "$work/lost/vlsu_top.v" "${good[@]:1:4}"

if [ "$failed" -ne 0 ]; then
  echo "flat_timing selftest: FAIL"
  exit 1
fi
echo "flat_timing selftest: PASS (the clean case passed and every broken copy was rejected)"
