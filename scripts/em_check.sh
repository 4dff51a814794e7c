#!/usr/bin/env bash
# usage: scripts/em_check.sh LEVEL CONFIG DATABASE [JUDGED_MACROS]
# EM_IR_RUN names a finished signoff run of the level to read instead of a new one
set -uo pipefail
cd "$(dirname "$0")/.."

level=$1
config=$2
database=$3
judged=${4:-}
work=build/checks/em/$level
run=${EM_IR_RUN:-$work/signoff}
mkdir -p "$work"

if [ ! -f "$database" ]; then
  echo "em_check: $level has no database $database"
  echo "EM CHECK FAIL"
  exit 1
fi

# ir of the level, which writes the currents
# signoff exits with 1 when the drop is over its limit, and the currents are still judged here, so the ir
# check's own status is read from report.json.
if [ -z "${EM_IR_RUN:-}" ]; then
  start=$SECONDS
  timeout "${EM_TIMEOUT:-7200}" signoff run "$config" --only ir --out "$run" -j 2 > "$work/signoff.log" 2>&1
  echo "em_check: signoff ir of $level ended with $? after $((SECONDS - start)) s"
  grep -E "^(ERROR|FAIL|PASS|N/A) +ir|^ +(error|fail)|^SIGNOFF" "$work/signoff.log"
fi
if [ ! -f "$run/report.json" ]; then
  echo "em_check: no $run/report.json"
  echo "EM CHECK FAIL"
  exit 1
fi

# supply shapes of the database that the ir check read
DATABASE=$database GEOMETRY=$work/geometry.tsv NETS="VDD VSS" \
  openroad -exit -no_splash -no_init -threads 1 scripts/em_check_geometry.tcl > "$work/geometry.log" 2>&1
status=$?
if [ $status -ne 0 ] || grep -q "^Error\|\[ERROR" "$work/geometry.log"; then
  tail -5 "$work/geometry.log"
  echo "em_check: the supply shapes of $database could not be read"
  echo "EM CHECK FAIL"
  exit 1
fi

python3 scripts/em_check.py --ir-dir "$run/ir" --geometry "$work/geometry.tsv" \
  --lef "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef" --report "$run/report.json" \
  --database "$database" --judge-macro "$judged" --label "$level:" --out "$work"
