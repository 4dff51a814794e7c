#!/usr/bin/env python3
# usage: scripts/stage_verdict.py TABLE CORES STAGE...
# Every named stage must have one row in the table written by scripts/stage.sh, with status 0, and the
# stages that ran at the same time must have held no more threads than CORES.
import sys
from datetime import datetime, timezone

COLUMNS = ["stage", "threads", "start", "end", "seconds", "status", "command"]


def parse_time(text):
    return int(datetime.strptime(text, "%Y-%m-%dT%H:%M:%SZ").replace(tzinfo=timezone.utc).timestamp())


def clock(epoch):
    return datetime.fromtimestamp(epoch, timezone.utc).strftime("%H:%M:%S")


def main():
    if len(sys.argv) < 4:
        print("stage_verdict: usage: stage_verdict.py TABLE CORES STAGE...")
        return 2
    table, cores, expected = sys.argv[1], int(sys.argv[2]), sys.argv[3:]
    errors = []
    rows = []
    try:
        lines = open(table).read().splitlines()
    except OSError as error:
        print(f"stage_verdict: {error}")
        print("stages: FAIL")
        return 1
    if not lines or lines[0].split("\t") != COLUMNS:
        errors.append(f"{table} does not begin with the header {' '.join(COLUMNS)}")
        lines = lines[:1]

    # rows
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError(f"{len(fields)} fields")
            stage, threads, start, end, seconds, status, command = fields
            row = {"stage": stage, "threads": int(threads), "start": parse_time(start), "end": parse_time(end),
                   "seconds": int(seconds), "status": status, "command": command}
            if row["threads"] < 1 or row["end"] < row["start"] or row["seconds"] != row["end"] - row["start"]:
                raise ValueError("threads, times and seconds disagree")
            if status != "skipped" and not status.isdigit():
                raise ValueError(f"status {status}")
        except ValueError as error:
            errors.append(f"line {number} not understood ({error}): {line}")
            continue
        rows.append(row)

    # stages
    by_stage = {}
    for row in rows:
        by_stage.setdefault(row["stage"], []).append(row)
    for stage in expected:
        found = by_stage.get(stage, [])
        if not found:
            errors.append(f"{stage} has no row")
        elif len(found) > 1:
            errors.append(f"{stage} has {len(found)} rows")
        elif found[0]["status"] != "0":
            errors.append(f"{stage} ended with status {found[0]['status']}: {found[0]['command']}")
    for stage in by_stage:
        if stage not in expected:
            errors.append(f"{stage} is not a stage of this run")

    # threads held at once, each stage from its start to its end
    events = sorted([(row["start"], row["threads"]) for row in rows if row["end"] > row["start"]]
                    + [(row["end"], -row["threads"]) for row in rows if row["end"] > row["start"]])
    held = peak = 0
    peak_from = None
    for time, change in events:
        held += change
        if held > peak:
            peak, peak_from = held, time
    if peak > cores:
        errors.append(f"{peak} threads were held at once from {clock(peak_from)}, more than the {cores} cores")

    width = max([len(row["stage"]) for row in rows] + [5])
    print(f"{'stage':<{width}}  threads  start     end       seconds  status")
    for row in sorted(rows, key=lambda row: (row["start"], row["stage"])):
        print(f"{row['stage']:<{width}}  {row['threads']:>7}  {clock(row['start'])}  {clock(row['end'])}  "
              f"{row['seconds']:>7}  {row['status']}")
    if rows:
        first = min(row["start"] for row in rows)
        last = max(row["end"] for row in rows)
        print(f"wall time {last - first} s, from {clock(first)} to {clock(last)}; at most {peak} threads at once")
    for error in errors:
        print(f"stage_verdict: {error}")
    print("stages: FAIL" if errors else f"stages: PASS, {len(expected)} stages ended with status 0")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
