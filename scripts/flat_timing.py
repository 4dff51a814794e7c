#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

SCRIPT = Path(__file__).with_name("flat_timing.tcl")


def partition_instances(rtl, module):
    text = re.sub(r"//.*", "", Path(rtl).read_text())
    names = re.findall(rf"^\s*{module}\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", text, re.M | re.S)
    if not names:
        sys.exit(f"flat_timing: {rtl} places no {module}")
    return names


def read_result(path):
    found = {"problem": [], "crossing": [], "reference": [], "boundary": []}
    if not path.exists():
        return found
    for line in path.read_text().splitlines():
        key, _, rest = line.partition(" ")
        if key in ("problem", "crossing", "reference", "boundary"):
            found[key].append(rest)
        else:
            found[key] = rest
    return found


def main():
    parser = argparse.ArgumentParser(description="setup and hold of the top and its partitions, linked flat")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--part-spef", required=True)
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--rtl", default="rtl/vlsu_top.sv")
    parser.add_argument("--instances", default="", help="partition instances; default: those of --rtl")
    parser.add_argument("--top-module", default="vlsu_top")
    parser.add_argument("--part-module", default="vlsu_part")
    parser.add_argument("--modes", default="func shift mbist")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--no-parasitics", action="store_true", help="development only, never a sign-off result")
    parser.add_argument("--max-unannotated", type=int, default=10)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    instances = args.instances.split() or partition_instances(args.rtl, args.part_module)
    modes = args.modes.split()
    corners = args.corners.split()

    # inputs
    needed = [args.top_netlist, args.part_netlist] + [f"{args.sdc_dir}/{mode}.sdc" for mode in modes]
    # A parasitics path may hold {corner}, which each corner's session fills in.
    if not args.no_parasitics:
        needed += [path.replace("{corner}", corner) for corner in corners for path in (args.top_spef, args.part_spef)]
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"flat_timing: missing {path}")
        print("FLAT TIMING FAIL: inputs missing")
        return 1

    environment = dict(os.environ)
    environment.update({
        "TOP_NETLIST": args.top_netlist, "PART_NETLIST": args.part_netlist,
        "TOP_SPEF": args.top_spef, "PART_SPEF": args.part_spef, "SDC_DIR": args.sdc_dir,
        "TOP_MODULE": args.top_module, "PART_MODULE": args.part_module, "INSTANCES": " ".join(instances),
        "NO_PARASITICS": "1" if args.no_parasitics else "0", "MAX_UNANNOTATED": str(args.max_unannotated),
    })

    # one corner and one mode a session
    rows = []
    crossings = []
    boundaries = []
    failures = []
    wall = {}
    libraries = {}
    references = {}
    for corner in corners:
        start = time.monotonic()
        for mode in modes:
            result = out / f"{mode}_{corner}.result"
            log = out / f"{mode}_{corner}.log"
            result.unlink(missing_ok=True)
            environment.update({"MODE": mode, "CORNER": corner, "RESULT": str(result),
                                "TOP_SPEF": args.top_spef.replace("{corner}", corner),
                                "PART_SPEF": args.part_spef.replace("{corner}", corner)})
            command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(SCRIPT)]
            try:
                with open(log, "w") as stream:
                    code = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                          timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                code = "time-out"
            found = read_result(result)
            libraries.setdefault(corner, found.get("libraries", "none read"))
            references[mode, corner] = ", ".join(found["reference"]) or "none (ideal clocks)"
            label = f"{mode} {corner}"
            for text in found["problem"]:
                failures.append(f"{label}: {text}")
            if "done" not in found:
                errors = [line for line in log.read_text().splitlines() if line.startswith("Error")]
                reason = errors[-1] if errors and code != "time-out" else f"exit {code}"
                failures.append(f"{label}: session ended early ({reason}), see {log}")
            elif code != 0 and not found["problem"]:
                failures.append(f"{label}: sta exited with {code}, see {log}")
            setup = found.get("setup", "- - -").split()
            hold = found.get("hold", "- - -").split()
            rows.append([mode, corner] + setup + hold)
            for check, values in (("setup", setup), ("hold", hold)):
                if values[0] != "-" and (float(values[0]) < 0 or int(values[2]) > 0):
                    failures.append(f"{label}: {check} worst {values[0]} ns, {values[2]} violations")
            for text in found["crossing"]:
                group, check, worst, count = text.split()
                crossings.append([mode, corner, group, check, worst, count])
                if worst != "none" and float(worst) < 0:
                    failures.append(f"{label}: {group} {check} worst {worst} ns")
            for text in found["boundary"]:
                fields = text.split()
                if len(fields) == 2 and fields[1] == "none":
                    continue
                if len(fields) != 9:
                    failures.append(f"{label}: unreadable boundary line: {text}")
                    continue
                instance, slack, launch, at_pin, arrival, required, origin, pin, end = fields
                launch, at_pin, arrival, required = map(float, (launch, at_pin, arrival, required))
                boundaries.append([mode, corner, instance, slack, f"{launch:.3f}", f"{at_pin - launch:.3f}",
                                   f"{arrival - at_pin:.3f}", f"{required:.3f}", origin, end])
            if "done" in found:
                groups = {(text.split()[0], text.split()[1]) for text in found["crossing"] if text.split()[3] != "0"}
                for group in ("into_partition", "out_of_partition"):
                    for check in ("setup", "hold"):
                        if (group, check) not in groups:
                            failures.append(f"{label}: no {check} path {group.replace('_', ' ')}")
        wall[corner] = time.monotonic() - start

    # summary
    lines = []
    parasitics = "none, development only" if args.no_parasitics else f"{args.top_spef}, {args.part_spef} ({{corner}} for each corner)"
    lines.append(f"netlists {args.top_netlist}, {args.part_netlist} ({', '.join(instances)})")
    lines.append(f"parasitics {parasitics}")
    lines.append("")
    header = ["mode", "corner", "setup_wns", "setup_tns", "setup_viol", "hold_wns", "hold_tns", "hold_viol"]
    lines += table(header, rows)
    lines.append("")
    lines += table(["mode", "corner", "group", "check", "worst", "endpoints"], crossings)
    lines.append("")
    lines.append("worst setup path out of each partition: arrival at its start point (launch clock and clock to")
    lines.append("output), the time within the partition up to its last cell, the time from there to the endpoint,")
    lines.append("and the required time (ns)")
    lines += table(["mode", "corner", "partition", "slack", "start", "inside", "outside", "required", "from",
                    "to"], boundaries)
    lines.append("")
    for (mode, corner), text in references.items():
        lines.append(f"port budget reference, {mode} {corner}: {text}")
    lines.append("")
    for corner, seconds in wall.items():
        lines.append(f"{corner}: {seconds:.1f} s wall time for {len(modes)} modes, libraries {libraries[corner]}")
    lines.append("")
    for text in failures:
        lines.append(f"fail: {text}")
    if failures:
        lines.append("FLAT TIMING FAIL")
    elif args.no_parasitics:
        lines.append("FLAT TIMING DEVELOPMENT RUN: no parasitics read, so this is no result")
    else:
        lines.append("FLAT TIMING PASS")
    text = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if failures else 0


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    return ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]


if __name__ == "__main__":
    sys.exit(main())
