#!/usr/bin/env bash
# the supply current check must pass the small grid in tests/cases/em_check and reject each broken copy of it
set -euo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/em_check
work=build/checks/selftest/em_check
lef=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
rm -rf "$work"
mkdir -p "$work"
failed=0

run() {
  local name=$1 folder=$2
  shift 2
  python3 scripts/em_check.py --ir-dir "$folder" --geometry "$folder/geometry.tsv" --lef "$lef" \
    --report "$folder/report.json" --label "$name" --out "$work/$name" "$@" > "$work/$name.log" 2>&1
}

# a copy of the case with one file changed by a command
variant() {
  local name=$1 file=$2
  shift 2
  mkdir -p "$work/$name/case"
  cp "$cases"/* "$work/$name/case/"
  "$@" "$cases/$file" > "$work/$name/case/$file"
  if cmp -s "$cases/$file" "$work/$name/case/$file"; then
    echo "em_check selftest: the edit for $name changed nothing"
    exit 1
  fi
}

expect_fail() {
  local name=$1 words=$2
  shift 2
  if run "$name" "$work/$name/case" "$@"; then
    echo "em_check selftest: $name passed"
    failed=1
  elif ! grep -q -- "$words" "$work/$name.log"; then
    echo "em_check selftest: $name failed without '$words'"
    tail -3 "$work/$name.log"
    failed=1
  else
    echo "em_check selftest: $name rejected ($(grep -m1 -- "$words" "$work/$name.log" | sed 's/^fail: //'))"
  fi
}

# The clean case has a rail at 59.7% of the limit after the 1.25 scale, which a second scale would push to 74.6%.
if run clean "$cases" && grep -q "^EM CHECK PASS" "$work/clean.log" && grep -q "Metal1 .* 59.7%" "$work/clean.log"; then
  echo "em_check selftest: clean case passed, its worst rail at 59.7% of the limit"
else
  echo "em_check selftest: clean case failed"
  cat "$work/clean.log"
  failed=1
fi

variant over VDD.current.csv sed 's/^Metal1,10.0000,10.0000,Metal1,30.0000,10.0000,1.000e-04/Metal1,10.0000,10.0000,Metal1,30.0000,10.0000,3.000e-04/'
expect_fail over "above 60% of the LEF limit"

variant column VDD.current.csv sed '1s/,Current$/,Amperes/'
expect_fail column "no column Current"

variant no_limit VSS.current.csv sed '$a GatPoly,1.0000,1.0000,GatPoly,2.0000,1.0000,1.000e-06'
expect_fail no_limit "GatPoly has no DCCURRENTDENSITY"

variant garbled VDD.current.csv sed '3s/,30.0000,/,3O.0000,/'
expect_fail garbled "cannot read"

variant stray VDD.current.csv sed '$a Metal5,300.0000,300.0000,Metal5,310.0000,300.0000,1.000e-05'
expect_fail stray "lies on no supply shape"

variant ir_error report.json sed 's/"status": "pass"/"status": "error"/'
expect_fail ir_error "the ir check ended with error"

# a layout that changed after the ir run
variant stale report.json sed 's|^{|{"inputs": {"'"$work"'/stale/case/geometry.tsv": "'"$(printf '0%.0s' {1..64})"'"}, |'
expect_fail stale "has changed since the run" --database "$work/stale/case/geometry.tsv"

mkdir -p "$work/missing/case"
cp "$cases"/* "$work/missing/case/"
rm "$work/missing/case/VSS.voltage.csv"
expect_fail missing "missing $work/missing/case/VSS.voltage.csv"

if [ "$failed" -ne 0 ]; then
  echo "em_check selftest: FAIL"
  exit 1
fi
echo "em_check selftest: PASS (the clean case passed and every broken copy was rejected)"
