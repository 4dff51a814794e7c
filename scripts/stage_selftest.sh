#!/usr/bin/env bash
# the stage table's verdict must pass a clean table and reject each broken copy of it
set -euo pipefail
cd "$(dirname "$0")/.."
work=${STAGE_SELFTEST_WORK:-build/checks/selftest/stages}
rm -rf "$work"
mkdir -p "$work"
failed=0
header=$'stage\tthreads\tstart\tend\tseconds\tstatus\tcommand'

# rows from scripts/stage.sh itself: a passing stage, a failing one, and one that needs the failing one
table=$work/stages.tsv
printf '%s\n' "$header" > "$table"
scripts/stage.sh "$table" build 4 '' sh -c 'echo built; sleep 1' > "$work/run.log"
scripts/stage.sh "$table" route 4 build sh -c 'echo "no route"; exit 3' >> "$work/run.log"
scripts/stage.sh "$table" drc 9 'build route' true >> "$work/run.log"
SIGNOFF_DRY="0 check=1" SIGNOFF_FAIL=lint scripts/stage.sh "$table" check 2 build false >> "$work/run.log"
SIGNOFF_DRY=0 SIGNOFF_FAIL=lint scripts/stage.sh "$table" lint 1 '' true >> "$work/run.log"
expect_row() {
  local stage=$1 status=$2
  if ! awk -F '\t' -v stage="$stage" -v status="$status" '$1 == stage && $6 == status { found = 1 } END { exit !found }' "$table"; then
    echo "stage selftest: $stage has no row with status $status"
    failed=1
  fi
}
expect_row build 0
expect_row route 3
expect_row drc skipped
expect_row check 0
expect_row lint 1
grep -q "^no route" "$work/stages/route.log" || { echo "stage selftest: the route stage's log lacks its output"; failed=1; }

# a clean table: three stages, 4 + 9 threads at once
good=$work/good.tsv
printf '%s\n' "$header" \
  $'build\t4\t2026-01-01T00:00:00Z\t2026-01-01T00:10:00Z\t600\t0\tmake build' \
  $'drc\t9\t2026-01-01T00:10:00Z\t2026-01-01T00:30:00Z\t1200\t0\tsignoff run x --only drc' \
  $'checks\t4\t2026-01-01T00:10:00Z\t2026-01-01T00:20:00Z\t600\t0\tmake checks' > "$good"
if ! python3 scripts/stage_verdict.py "$good" 15 build drc checks > "$work/good.log" 2>&1; then
  echo "stage selftest: the clean table failed"
  cat "$work/good.log"
  failed=1
fi

# must fail, with the given words in the verdict
expect_fail() {
  local name=$1 words=$2
  shift 2
  if python3 scripts/stage_verdict.py "$@" > "$work/$name.log" 2>&1; then
    echo "stage selftest: $name passed"
    failed=1
  elif ! grep -q -- "$words" "$work/$name.log"; then
    echo "stage selftest: $name failed without '$words'"
    cat "$work/$name.log"
    failed=1
  else
    echo "stage selftest: $name rejected ($(grep -m 1 -- "$words" "$work/$name.log"))"
  fi
}
broken() {
  local name=$1
  shift
  "$@" "$good" > "$work/$name.tsv"
  cmp -s "$good" "$work/$name.tsv" && { echo "stage selftest: the edit for $name changed nothing"; exit 1; }
  echo "$work/$name.tsv"
}
expect_fail written "route ended with status 3" "$table" 15 build route drc check lint
expect_fail skipped "drc ended with status skipped" "$table" 15 build route drc check lint
expect_fail failed "drc ended with status 1" "$(broken failed sed 's/\t1200\t0\t/\t1200\t1\t/')" 15 build drc checks
expect_fail missing "checks has no row" "$(broken missing sed '/^checks/d')" 15 build drc checks
expect_fail twice "build has 2 rows" "$(broken twice sed '2p')" 15 build drc checks
expect_fail unknown "lvs is not a stage" "$(broken unknown sed 's/^checks/lvs/')" 15 build drc
expect_fail garbled "not understood" "$(broken garbled sed 's/\t600\t0\tmake checks/\tsix hundred\t0\tmake checks/')" 15 build drc checks
expect_fail seconds "not understood" "$(broken seconds sed 's/\t1200\t/\t1100\t/')" 15 build drc checks
expect_fail header "does not begin with the header" "$(broken header sed '1d')" 15 build drc checks
expect_fail threads "more than the 12 cores" "$good" 12 build drc checks
expect_fail absent "No such file" "$work/absent.tsv" 15 build

if [ "$failed" -ne 0 ]; then
  echo "stage selftest: FAIL"
  exit 1
fi
echo "stage selftest: PASS"
