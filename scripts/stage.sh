#!/usr/bin/env bash
# usage: scripts/stage.sh TABLE STAGE THREADS NEEDS COMMAND...
# The status of COMMAND goes to TABLE, and the script fails only when it cannot write the row, so that make
# goes on with the other stages. scripts/stage_verdict.py judges the table once every stage has ended.
set -uo pipefail
table=$1
stage=$2
threads=$3
needs=$4
shift 4
[ -f "$table" ] || { echo "stage $stage: the table $table is missing"; exit 2; }
log_dir=$(dirname "$table")/stages
log=$log_dir/$stage.log
mkdir -p "$log_dir" || exit 2

# one row: stage, threads, start, end, seconds, status, command
record() {
  local command=$*
  {
    flock 9 &&
    printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$stage" "$threads" "$(date -u -d "@$start" +%FT%TZ)" \
      "$(date -u -d "@$end" +%FT%TZ)" $((end - start)) "$status" "${command//$'\t'/ }" >&9
  } 9>> "$table"
}

# stages that must have ended with status 0
for need in $needs; do
  if ! awk -F '\t' -v need="$need" '$1 == need && $6 == "0" { found = 1 } END { exit !found }' "$table"; then
    start=$(date +%s)
    end=$start
    status=skipped
    record "not run, since $need did not end with status 0" || exit 2
    echo "stage $stage: skipped, since $need did not end with status 0"
    exit 0
  fi
done

# A dry run sleeps in place of the command: SIGNOFF_DRY holds the seconds, and STAGE=SECONDS words set
# single stages. The stages named in SIGNOFF_FAIL then fail.
if [ -n "${SIGNOFF_DRY:-}" ]; then
  seconds=
  for word in $SIGNOFF_DRY; do
    case $word in
      *=*) ;;
      *) seconds=${seconds:-$word} ;;
    esac
  done
  for word in $SIGNOFF_DRY; do
    [ "${word%%=*}" = "$stage" ] && seconds=${word#*=}
  done
  [ -n "$seconds" ] || { echo "stage $stage: SIGNOFF_DRY gives it no time"; exit 2; }
  dry_status=0
  for failing in ${SIGNOFF_FAIL:-}; do
    [ "$failing" = "$stage" ] && dry_status=1
  done
  set -- sh -c "sleep $seconds; exit $dry_status"
fi

# Each stage's make runs its targets one at a time, outside the job slots of the make that starts the
# stages, so that a stage keeps to its own threads.
MAKEFLAGS=$(sed -E 's/(^| )-j *[0-9]*//g; s/(^| )--jobserver-(auth|fds)=[^ ]*//g' <<< "${MAKEFLAGS:-}")
unset MFLAGS

echo "stage $stage: started with threads $threads: $*"
interrupted=0
trap 'interrupted=1' INT TERM HUP
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
end=$(date +%s)
record "$@" || exit 2
echo "stage $stage: status $status after $((end - start)) s, log in $log"
[ "$status" -eq 0 ] || tail -n 20 "$log"
[ "$interrupted" -eq 0 ] || exit 130
exit 0
