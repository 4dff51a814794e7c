#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

# The ir check of signoff gives every instance the power that the workload measured, so its currents are at the
# workload's power. The project takes that workload as the peak, and the specification asks for 1.25 times it.
PEAK_SCALE = 1.25
LIMIT_SHARE = 0.60
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
BIN = 20.0
SLACK = 1e-3
VIA_REACH = 5.0


class CheckError(Exception):
    pass


def read_limits(lef):
    """Layers in stack order as (name, type), and the DCCURRENTDENSITY of each layer that states one."""
    order, limits, tables = [], {}, set()
    layer = None
    definitions = False
    for line in Path(lef).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "PROPERTYDEFINITIONS":
            definitions = True
        elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
            definitions = False
        elif definitions:
            continue
        elif words[0] == "LAYER" and layer is None and len(words) == 2:
            layer = words[1]
        elif layer and words[0] == "TYPE":
            order.append((layer, words[1].rstrip(";")))
        elif layer and words[0] == "DCCURRENTDENSITY":
            if len(words) >= 3 and words[1] == "AVERAGE" and re.fullmatch(r"[0-9.eE+-]+", words[2]):
                limits[layer] = float(words[2])
            else:
                tables.add(layer)
        elif layer and words[0] == "END" and len(words) >= 2 and words[1] == layer:
            layer = None
    if not order:
        raise CheckError(f"{lef}: no layer found")
    return order, limits, tables


def cut_between(order, lower, upper):
    names = [name for name, _ in order]
    if lower not in names or upper not in names:
        return None
    low, high = sorted((names.index(lower), names.index(upper)))
    cuts = [name for name, kind in order[low + 1:high] if kind == "CUT"]
    routing = [name for name, kind in order[low + 1:high] if kind == "ROUTING"]
    return cuts[0] if len(cuts) == 1 and not routing else None


class Shapes:
    """Boxes of one kind, binned by layer and place."""

    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, layer, box, payload):
        for i in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
            for j in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
                self.bins[layer, i, j].append((box, payload))

    def near(self, layer, x, y, reach):
        """The boxes within reach of the point, nearest first."""
        found = {}
        for i in range(int((x - reach) // BIN), int((x + reach) // BIN) + 1):
            for j in range(int((y - reach) // BIN), int((y + reach) // BIN) + 1):
                for box, payload in self.bins.get((layer, i, j), ()):
                    distance = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
                    if distance <= reach:
                        found[box] = (distance, payload)
        return [payload for distance, payload in sorted(found.values(), key=lambda entry: entry[0])]

    def at(self, layer, x, y):
        return [(box, payload) for box, payload in self.bins.get((layer, int(x // BIN), int(y // BIN)), ())
                if box[0] - SLACK <= x <= box[2] + SLACK and box[1] - SLACK <= y <= box[3] + SLACK]


def read_geometry(path, nets, judged):
    own = {net: Shapes() for net in nets}
    vias = {net: Shapes() for net in nets}
    foreign = {net: Shapes() for net in nets}
    counts = {net: defaultdict(int) for net in nets}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                kind, net, layer = fields[:3]
                box = tuple(float(value) for value in fields[3:7])
                if kind == "via":
                    cuts, bottom, top = int(fields[7]), fields[8], fields[9]
            except (ValueError, IndexError):
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
            if net not in own:
                continue
            counts[net][kind] += 1
            if kind in ("wire", "pin", "viametal"):
                own[net].add(layer, box, kind)
            elif kind == "via":
                vias[net].add(layer, box, (box, cuts))
            elif kind == "macro" and len(fields) > 7 and fields[7] in judged:
                own[net].add(layer, box, f"{fields[7]} pin")
            elif kind in ("macro", "cell"):
                foreign[net].add(layer, box, kind)
            else:
                raise CheckError(f"{path}:{number}: unknown shape kind {kind}")
    return own, vias, foreign, counts


def width_across(boxes, x0, y0, x1, y1):
    """The metal across the segment. Every box here holds the whole segment, so their spans across it overlap and
    join into one; a via pad inside a strap then never narrows the strap."""
    if y0 == y1 and x0 != x1:
        return max(box[3] for box in boxes) - min(box[1] for box in boxes)
    if x0 == x1 and y0 != y1:
        return max(box[2] for box in boxes) - min(box[0] for box in boxes)
    return max(min(box[2] - box[0], box[3] - box[1]) for box in boxes)


def check_net(net, ir_dir, order, limits, tables, own, vias, foreign):
    current_file = ir_dir / f"{net}.current.csv"
    voltage_file = ir_dir / f"{net}.voltage.csv"
    for path in (current_file, voltage_file):
        if not path.is_file():
            raise CheckError(f"missing {path}")
    with open(voltage_file) as stream:
        header = next(csv.reader(stream), [])
        if missing := [column for column in VOLTAGE_COLUMNS if column not in header]:
            raise CheckError(f"{voltage_file}: no column {', '.join(missing)}")
        pins = sum(1 for _ in stream)
    if not pins:
        raise CheckError(f"{voltage_file}: no pin")

    results, via_current = [], defaultdict(float)
    nearby = defaultdict(int)
    skipped = defaultdict(lambda: [0, 0.0])
    errors = []
    with open(current_file) as stream:
        reader = csv.reader(stream)
        header = next(reader, [])
        if missing := [column for column in CURRENT_COLUMNS if column not in header]:
            raise CheckError(f"{current_file}: no column {', '.join(missing)}")
        index = [header.index(column) for column in CURRENT_COLUMNS]
        for number, row in enumerate(reader, 2):
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = (row[i] for i in index)
                x0, y0, x1, y1, amperes = (float(value) for value in (x0, y0, x1, y1, amperes))
                if not all(math.isfinite(value) for value in (x0, y0, x1, y1, amperes)):
                    raise ValueError
            except (ValueError, IndexError):
                raise CheckError(f"{current_file}:{number}: cannot read '{','.join(row)}'")
            amperes = abs(amperes) * PEAK_SCALE
            place = f"({x0:g}, {y0:g})-({x1:g}, {y1:g})"

            # wires
            if layer0 == layer1:
                if layer0 in tables:
                    raise CheckError(f"{layer0}: the LEF gives a table of limits, which this check does not read")
                if layer0 not in limits:
                    raise CheckError(f"{current_file}:{number}: {layer0} has no DCCURRENTDENSITY in the LEF")
                first, second = own[net].at(layer0, x0, y0), own[net].at(layer0, x1, y1)
                common = [(box, label) for box, label in first if any(box == other for other, _ in second)]
                if common:
                    width = width_across([box for box, _ in common], x0, y0, x1, y1)
                    density = amperes * 1e3 / width
                    kind = "wire" if any(label in ("wire", "pin", "viametal") for _, label in common) else common[0][1]
                    results.append((density / limits[layer0], net, layer0, kind, place, amperes, width, density))
                    continue
                owner = foreign[net].at(layer0, x0, y0) or foreign[net].at(layer0, x1, y1)
                if owner:
                    kind = f"{owner[0][1]} pin metal"
                else:
                    errors.append(f"{layer0} segment {place} lies on no supply shape of {net}")
                    continue
                skipped[layer0, kind][0] += 1
                skipped[layer0, kind][1] = max(skipped[layer0, kind][1], amperes)
                continue

            # vias
            cut = cut_between(order, layer0, layer1)
            if cut is None:
                raise CheckError(f"{current_file}:{number}: no single cut layer joins {layer0} and {layer1}")
            if cut in tables:
                raise CheckError(f"{cut}: the LEF gives a table of limits, which this check does not read")
            if cut not in limits:
                raise CheckError(f"{current_file}:{number}: {cut} has no DCCURRENTDENSITY in the LEF")
            first = [payload for _, payload in vias[net].at(cut, x0, y0)]
            second = [payload for _, payload in vias[net].at(cut, x1, y1)]
            matched = [via for via in first if via in second] or first or second
            if not matched:
                # The solver may put a via's nodes just beside its cuts, at the nodes of the wires that it joins.
                matched = sorted(vias[net].near(cut, x0, y0, VIA_REACH) + vias[net].near(cut, x1, y1, VIA_REACH),
                                 key=lambda via: math.dist(((via[0][0] + via[0][2]) / 2, (via[0][1] + via[0][3]) / 2),
                                                           ((x0 + x1) / 2, (y0 + y1) / 2)))[:1]
                nearby[net] += bool(matched)
            if not matched:
                errors.append(f"{cut} between {layer0} and {layer1} at {place} matches no via of {net}")
                continue
            # A via array that the solver joins at several nodes carries the sum of those currents.
            via = matched[0]
            via_current[cut, via] += amperes

    for (cut, (box, cuts)), amperes in via_current.items():
        per_cut = amperes * 1e3 / cuts
        place = f"({box[0]:g}, {box[1]:g})-({box[2]:g}, {box[3]:g})"
        results.append((per_cut / limits[cut], net, cut, "via", place, amperes, cuts, per_cut))
    if errors:
        raise CheckError(f"{len(errors)} segments of {net} cannot be measured, first: " + "; ".join(errors[:3]))
    if not results:
        raise CheckError(f"{current_file}: no segment")
    return results, skipped, pins, nearby[net]


def signoff_state(report, database):
    data = json.loads(Path(report).read_text())
    if database:
        read = data.get("inputs", {}).get(database)
        if read is None:
            raise CheckError(f"{report}: the run did not read {database}")
        if read != hashlib.sha256(Path(database).read_bytes()).hexdigest():
            raise CheckError(f"{database} has changed since the run of {report}")
    ir = data.get("checks", {}).get("ir")
    if ir is None:
        raise CheckError(f"{report}: the ir check did not run")
    if ir.get("status") not in ("pass", "fail"):
        texts = [item.get("text", "") for item in ir.get("items", []) if item.get("status") == "error"]
        raise CheckError(f"{report}: the ir check ended with {ir.get('status')}: {'; '.join(texts)}")
    return ir.get("status"), {key: value for key, value in data.get("figures", {}).items()
                              if key.startswith(("ir_", "power_mw"))}


def main():
    parser = argparse.ArgumentParser(description="current density of the supply grid against the technology LEF")
    parser.add_argument("--ir-dir", required=True, help="folder with NET.current.csv and NET.voltage.csv")
    parser.add_argument("--geometry", required=True, help="supply shapes from em_check_geometry.tcl")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--nets", default="VDD VSS")
    parser.add_argument("--report", help="signoff's report.json of the run that wrote the ir folder")
    parser.add_argument("--database", help="the layout of the geometry, which the run must have read as it is now")
    parser.add_argument("--judge-macro", default="", help="masters whose supply pins are judged as straps")
    parser.add_argument("--label", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines, failures = [], []
    nets = args.nets.split()
    results, skipped, pins, nearby = [], {}, {}, {}
    try:
        state = signoff_state(args.report, args.database) if args.report else None
        for path in (args.geometry, args.lef):
            if not Path(path).is_file():
                raise CheckError(f"missing {path}")
        order, limits, tables = read_limits(args.lef)
        own, vias, foreign, counts = read_geometry(args.geometry, nets, args.judge_macro.split())
        for net in nets:
            if not counts[net]["wire"] or not counts[net]["via"]:
                raise CheckError(f"{args.geometry}: no wire or no via of {net}")
        for net in nets:
            found, skipped[net], pins[net], nearby[net] = check_net(net, Path(args.ir_dir), order, limits, tables, own, vias, foreign)
            results += found
    except (CheckError, OSError, json.JSONDecodeError) as error:
        failures.append(str(error))

    if not failures:
        lines.append(f"{args.label} currents of {args.ir_dir} times {PEAK_SCALE}, against {LIMIT_SHARE:.0%} of "
                     f"the DCCURRENTDENSITY of {args.lef}".strip())
        if state:
            figures = ", ".join(f"{key} {value:g}" for key, value in state[1].items())
            lines.append(f"signoff ir check: {state[0]}{', ' + figures if figures else ''}")
        lines.append("")

        # worst per net and layer
        worst = {}
        for result in results:
            key = (result[1], result[2], result[3])
            count, top = worst.get(key, (0, None))
            worst[key] = (count + 1, result if top is None or result[0] > top[0] else top)
        rows = []
        names = [name for name, _ in order]
        for (net, layer, kind), (count, top) in sorted(worst.items(), key=lambda item: (item[0][0], names.index(item[0][1]))):
            unit = "mA/cut" if kind == "via" else "mA/um"
            rows.append([net, layer, kind, str(count), f"{top[7]:.4f} {unit}", f"{limits[layer]:g}", f"{100 * top[0]:.1f}%", top[4]])
        lines += table(["net", "layer", "kind", "count", "worst density", "LEF limit", "of limit", "at"], rows)
        lines.append("")

        # ten worst segments and vias
        rows = []
        for ratio, net, layer, kind, place, amperes, size, density in sorted(results, reverse=True)[:10]:
            size_text = f"{size} cuts" if kind == "via" else f"{size:g} um"
            rows.append([net, layer, kind, place, f"{amperes * 1e3:.4f}", size_text, f"{density:.4f}", f"{100 * ratio:.1f}%"])
        lines += table(["net", "layer", "kind", "at", f"mA at {PEAK_SCALE}x", "width", "density", "of limit"], rows)
        lines.append("")

        for net in nets:
            for (layer, kind), (count, amperes) in sorted(skipped[net].items()):
                lines.append(f"{net}: {count} segments on {kind} ({layer}) left out, at most {amperes * 1e3:.4f} mA")
            if nearby[net]:
                lines.append(f"{net}: {nearby[net]} vias found beside their nodes, within {VIA_REACH:g} um")
            shapes = ", ".join(f"{count} {kind}" for kind, count in sorted(counts[net].items()))
            lines.append(f"{net}: {pins[net]} pins in {net}.voltage.csv, supply shapes {shapes}")
        lines.append("")
        over = [result for result in results if result[0] > LIMIT_SHARE]
        if over:
            failures.append(f"{len(over)} segments and vias above {LIMIT_SHARE:.0%} of the LEF limit, worst "
                            f"{100 * max(over)[0]:.1f}% on {max(over)[2]} {max(over)[4]} ({max(over)[1]})")

    for text in failures:
        lines.append(f"fail: {text}")
    lines.append("EM CHECK FAIL" if failures else "EM CHECK PASS")
    text = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if failures else 0


def table(header, rows):
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]


if __name__ == "__main__":
    sys.exit(main())
